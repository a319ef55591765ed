# Top power grid: M1 and M2 rails with M5 and M6 straps in the strips, M7
# straps over everything joining the partitions' M6 pins, M8 and M9 mesh

# supplies, partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strips and the mesh above
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
# M8 and M9 carry no signals, so their straps are as wide as the kit
# allows (2 um). With M8 at 1.6 um on a 25 um pitch and M9 at 1.6 um on
# 50 um, the drop from the bumps to the slices' supply pins read 4.4%
# against the top's 2%, nearly all of it along M8 (0.4 ohm a square, up to
# 9.9 mA a strap) and M9. For a uniformly loaded strap fed at both ends the
# drop is j p L^2 R / 8 w; at the slice's 2.6 uA/um2, M8 at 2 um on 7.8 um
# and M9 at 2 um on 25 um (a bump on every other strap) bring the two to
# about 1.3 and 1.9 mV, four times less than before, while M7 at 10.8 um
# adds 0.4 mV. Straps of 1 um and wider need 1 um of spacing.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 7.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 25.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rtu_slice rtu_node_cache} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
