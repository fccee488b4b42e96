# the technology LEF gives the cuts no resistance, so extraction would leave vias out. they take the platform's
# estimation values (setRC.tcl, V9 as V8)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
