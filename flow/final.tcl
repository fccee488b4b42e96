source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/6_macro_clocks.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# nets named like an instance
# the SPEF reader takes the nodes of a net named like an instance for pins of the instance (STA-1652), which left 545
# clock nets of r13 without all their parasitics. the tree stage renames its own; any such net left from the
# later stages gets a suffix here, before extraction
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename [$net getName]_net
  incr renamed
}
puts "nets renamed apart from instances: $renamed"

# plain fill in every row gap, since decap cells added after routing can break spacing to the wires
set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

# share of the row area that cells cover, which must be all of it
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "rows covered by cells: %.3f%%" [expr {100.0 * $cell_area / $row_area}]]

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v

# timing on extracted parasitics, one set for both corners as the kit has one
source flow/cut_resistance.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
# the port budgets take their reference register when the constraints are read, so the routed parasitics come
# first, as in sign-off, and again after the constraints' loads
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
set stage final
source flow/report_stage.tcl
