include = "signoff/mdm.limits.toml"
design = "design.json"

# the flow's output folder, which make passes as FLOW_OUT
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains stitched after it; functional mode holds scan_en low"

[power]
# bump feed: one point a rail in every 50 um square, on the nearest M9 strap, as flow/ir_floorplan.tcl
# writes them to build/flow/reports/sources_VDD.csv and sources_VSS.csv; they follow the outline
sources.VDD = [
  ["M9", 25.160, 25.000], ["M9", 25.160, 75.000], ["M9", 25.160, 125.000], ["M9", 25.160, 171.000],
  ["M9", 73.160, 25.000], ["M9", 73.160, 75.000], ["M9", 73.160, 125.000], ["M9", 73.160, 171.000],
  ["M9", 125.160, 25.000], ["M9", 125.160, 75.000], ["M9", 125.160, 125.000], ["M9", 125.160, 171.000],
  ["M9", 173.160, 25.000], ["M9", 173.160, 75.000], ["M9", 173.160, 125.000], ["M9", 173.160, 171.000],
  ["M9", 225.160, 25.000], ["M9", 225.160, 75.000], ["M9", 225.160, 125.000], ["M9", 225.160, 171.000],
  ["M9", 273.160, 25.000], ["M9", 273.160, 75.000], ["M9", 273.160, 125.000], ["M9", 273.160, 171.000],
  ["M9", 301.160, 25.000], ["M9", 301.160, 75.000], ["M9", 301.160, 125.000], ["M9", 301.160, 171.000],
]
sources.VSS = [
  ["M9", 23.160, 25.000], ["M9", 23.160, 75.000], ["M9", 23.160, 125.000], ["M9", 23.160, 171.000],
  ["M9", 75.160, 25.000], ["M9", 75.160, 75.000], ["M9", 75.160, 125.000], ["M9", 75.160, 171.000],
  ["M9", 123.160, 25.000], ["M9", 123.160, 75.000], ["M9", 123.160, 125.000], ["M9", 123.160, 171.000],
  ["M9", 175.160, 25.000], ["M9", 175.160, 75.000], ["M9", 175.160, 125.000], ["M9", 175.160, 171.000],
  ["M9", 223.160, 25.000], ["M9", 223.160, 75.000], ["M9", 223.160, 125.000], ["M9", 223.160, 171.000],
  ["M9", 275.160, 25.000], ["M9", 275.160, 75.000], ["M9", 275.160, 125.000], ["M9", 275.160, 171.000],
  ["M9", 303.160, 25.000], ["M9", 303.160, 75.000], ["M9", 303.160, 125.000], ["M9", 303.160, 171.000],
]
