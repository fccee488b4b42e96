source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 to M7 joining them, and M8 and M9 for power only
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0

# the bank array draws about 3.3 W/mm2, so M8 and M9 are a dense mesh sized for it across the whole block
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 1.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 1.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# likewise between M8 and M9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over their M4 supply pins
# M6 is the only east-west layer across a macro, so its straps there are thinner and sparser and take the core ones'
# place. M8 and M9 carry the macro current
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -cells {fakeram_256x64 fakeram7_64x256}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.16 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# the tag and table macros draw 5 to 8 mW in their Liberty models, on a third of a bank's area, and the drop at their
# centres was 4% with the sparse M6 straps, so they keep the core's M6 straps
define_pdn_grid -name dense_macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -cells {fakeram7_128x64 fakeregfile_64x64}
add_pdn_stripe -grid dense_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid dense_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}
add_pdn_connect -grid dense_macros -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $out/3_pdn.odb
