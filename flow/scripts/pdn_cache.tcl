# Node-cache power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6.
# The M5 straps stand 3.24 um apart, the M6 straps 5.4 um. With both at
# 5.4 um the cache read 1.396% of static drop (9.77 mV at the tag SRAM
# u_bank0_tag, whose M4 supply pins meet only two or three M5 straps)
# against the 1% limit. The drop falls about in proportion to the M5 pitch
# (the rails' run to the next strap and the count of straps on each
# SRAM), so 3.24 um gives about 0.84%. M6, little used by signals, keeps
# its pitch.

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.24 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run on M4 and join the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}
