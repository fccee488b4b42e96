set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}
set out $::env(FLOW_OUT)

# the corners as flow/setup.tcl reads them, but with a run-time copy of the register libraries. with scan_en held at 1,
# the clock gates' conditional arc passes no rising edge in OpenSTA, which leaves every register behind a gate untimed
# in shift mode, so the copy drops that condition as sign-off does
file mkdir $out/liberty
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version
      if {$group eq "SEQ"} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set file $out/liberty/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty -corner $corner $file
    }
  }
  foreach name $macro_names {
    read_liberty -corner $corner $platform/lib/NLDM/$name.lib
  }
}
