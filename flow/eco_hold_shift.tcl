source flow/setup_shift.tcl

# shift-mode hold at FF on the ECO route's extraction. shift hold is repaired before the ECO route, and the later
# stages judge the functional mode alone (r26: one rx lane 5 scan link at -3.2 ps), so this session lists the scan
# data pins within the margin, and the last repair pass in the functional mode gives each a delay cell. it writes
# no database
set hold_margin 5.0

read_db $out/6_3_eco.odb
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_3_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_3_eco.spef
}

set names {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_margin] {
  set name [get_full_name [$path_end pin]]
  if {[string first / $name] < 0} continue
  lappend names $name
}
set channel [open $out/6_3_eco_shift_hold.txt w]
foreach name $names {
  puts $channel $name
}
close $channel
puts "eco hold shift: [llength $names] scan data pins under $hold_margin ps of hold at FF"
