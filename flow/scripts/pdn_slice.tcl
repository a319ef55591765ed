# Slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6.
# As the partition grid, with the straps at 4.32 um instead of 5.4 um: at
# 5.4 um the stack register file u_stack_ram0 saw 7.08 mV (1.011%) of static
# drop against the 1% limit, in the slice's first sign-off run.

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run on M4 and join the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}
