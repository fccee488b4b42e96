# pins_by_name on names that get_full_name wrote: a macro bus bit, a macro scalar pin and a register pin whose
# instance name holds brackets. a name that is in no netlist must stop the lookup
source flow/setup.tcl
source flow/pin_names.tcl
read_verilog tests/cases/pin_names/netlist.v
link_design pin_names

set failures 0
set names {}
foreach pattern {{u_miss/u_fill_1/u_macro/wd_in[139]} u_miss/u_fill_1/u_macro/clk {u_response/g_line\[1\].line_data\[408\]/D}} {
  set pin [get_pins $pattern]
  if {[llength $pin] != 1} {
    puts "FAIL: no pin for the pattern $pattern"
    incr failures
    continue
  }
  lappend names [get_full_name $pin]
}
# the names go through a file, as between the two sessions of the flow
set file [file join $::env(PIN_NAMES_OUT) names.txt]
set channel [open $file w]
puts $channel [join $names \n]
close $channel
set channel [open $file]
set read_names [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
close $channel

if {[catch {pins_by_name $read_names "pin names:"} found]} {
  puts "FAIL: $found"
  incr failures
} else {
  foreach name $read_names {
    if {[get_full_name [dict get $found $name]] ne $name} {
      puts "FAIL: $name found as [get_full_name [dict get $found $name]]"
      incr failures
    } else {
      puts "found $name"
    }
  }
}
set missing {u_miss/u_fill_1/u_macro/wd_in[256]}
if {[catch {pins_by_name [list {*}$read_names $missing] "pin names:"} message]} {
  puts "stopped as it should: $message"
} else {
  puts "FAIL: $missing was found"
  incr failures
}
if {[llength $names] != 3} {
  incr failures
}
puts [expr {$failures == 0 ? "PIN NAMES PASSED" : "PIN NAMES FAILED: $failures"}]
