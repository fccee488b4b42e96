# worst hold slack from the rx lane inputs to their capture flops, and the clock arrival at those flops. run as
# RX_DB=... RX_SPEF=... RX_CORNER=SS|TT|FF openroad -no_init -exit -threads 1 rx_hold.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(RX_CORNER)
read_db $::env(RX_DB)
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}
  }
}
foreach name {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(RX_SPEF)] && $::env(RX_SPEF) ne ""} {
  read_spef $::env(RX_SPEF)
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set worst ""
set hold_cells 0
foreach end [find_timing_paths -from [get_ports rx_lane*] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
  set slack [expr {[$end slack] * 1e12}]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name [$end pin]]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach term [[$iterm getNet] getBTerms] {
        if {[string match rx_lane* [$term getName]]} {
          incr hold_cells
        }
      }
    }
  }
}
set arrivals {}
foreach pin [get_pins -hierarchical {u_receive/g_lane*/*/CLK}] {
  if {[regexp {odd_beat} [get_full_name $pin]]} {
    lappend arrivals [get_property $pin arrival_min_rise]
  } elseif {[regexp {fall_capture} [get_full_name $pin]]} {
    lappend arrivals [expr {[get_property $pin arrival_min_fall] - 500.0}]
  }
}
puts [format "RX %s %s (%s): capture hold worst %.1f ps at %s; hold buffers on the rx lane ports %d; capture clock min arrival %.1f to %.1f ps" \
  $corner [file tail $::env(RX_DB)] $parasitics $worst $worst_pin $hold_cells [lindex [lsort -real $arrivals] 0] [lindex [lsort -real $arrivals] end]]
