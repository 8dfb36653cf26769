# sikkim_ddp sign-off configuration
include = "signoff/sikkim_ddp.limits.toml"
design = "design.json"
# Give every tool three times its usual time, because the routed block holds about 180,000 cells.
patience = 3

[vars]
results = "build/flow/results/asap7/sikkim_ddp/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The memories' Liberty without power, made by scripts/macro_libs.sh, because the specification gives their power as fixed figures.
[[macro]]
name = "fakeram7_2048x39"
lib = { typical = "build/flow/macro_libs/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/flow/macro_libs/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_32x46"
lib = { typical = "build/flow/macro_libs/fakeregfile_32x46.lib" }
# The kit's model of this register file does not parse, so the project has its own.
model = ["tb/models/fakeregfile_32x46.sv"]

[routing]
top_supply_layer = "M9"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched at placement"

# Feed points under the package bumps, which stand in two columns at x = W/2 +- 25 um and rows at
# y = 25 + 50k um, alternate with VDD at the south-west one and land on 20 um pads. Each point lies on
# an M9 strap under a pad, as scripts/bump_sources.tcl prints it from the floorplan of the outline frozen
# at 29d4cc2 (149.094 x 516.240 um).
[power]
workload = "test=peak"
sources.VDD = [
  ["M9", 42.580, 25.000], ["M9", 47.980, 25.000], ["M9", 53.380, 25.000], ["M9", 58.780, 25.000],
  ["M9", 42.580, 125.000], ["M9", 47.980, 125.000], ["M9", 53.380, 125.000], ["M9", 58.780, 125.000],
  ["M9", 42.580, 225.000], ["M9", 47.980, 225.000], ["M9", 53.380, 225.000], ["M9", 58.780, 225.000],
  ["M9", 42.580, 325.000], ["M9", 47.980, 325.000], ["M9", 53.380, 325.000], ["M9", 58.780, 325.000],
  ["M9", 42.580, 425.000], ["M9", 47.980, 425.000], ["M9", 53.380, 425.000], ["M9", 58.780, 425.000],
  ["M9", 42.580, 515.084], ["M9", 47.980, 515.084], ["M9", 53.380, 515.084], ["M9", 58.780, 515.084],
  ["M9", 91.180, 75.000], ["M9", 96.580, 75.000], ["M9", 101.980, 75.000], ["M9", 107.380, 75.000],
  ["M9", 91.180, 175.000], ["M9", 96.580, 175.000], ["M9", 101.980, 175.000], ["M9", 107.380, 175.000],
  ["M9", 91.180, 275.000], ["M9", 96.580, 275.000], ["M9", 101.980, 275.000], ["M9", 107.380, 275.000],
  ["M9", 91.180, 375.000], ["M9", 96.580, 375.000], ["M9", 101.980, 375.000], ["M9", 107.380, 375.000],
  ["M9", 91.180, 475.000], ["M9", 96.580, 475.000], ["M9", 101.980, 475.000], ["M9", 107.380, 475.000],
]
sources.VSS = [
  ["M9", 39.880, 75.000], ["M9", 45.280, 75.000], ["M9", 50.680, 75.000], ["M9", 56.080, 75.000],
  ["M9", 39.880, 175.000], ["M9", 45.280, 175.000], ["M9", 50.680, 175.000], ["M9", 56.080, 175.000],
  ["M9", 39.880, 275.000], ["M9", 45.280, 275.000], ["M9", 50.680, 275.000], ["M9", 56.080, 275.000],
  ["M9", 39.880, 375.000], ["M9", 45.280, 375.000], ["M9", 50.680, 375.000], ["M9", 56.080, 375.000],
  ["M9", 39.880, 475.000], ["M9", 45.280, 475.000], ["M9", 50.680, 475.000], ["M9", 56.080, 475.000],
  ["M9", 93.880, 25.000], ["M9", 99.280, 25.000], ["M9", 104.680, 25.000], ["M9", 93.880, 125.000],
  ["M9", 99.280, 125.000], ["M9", 104.680, 125.000], ["M9", 93.880, 225.000], ["M9", 99.280, 225.000],
  ["M9", 104.680, 225.000], ["M9", 93.880, 325.000], ["M9", 99.280, 325.000], ["M9", 104.680, 325.000],
  ["M9", 93.880, 425.000], ["M9", 99.280, 425.000], ["M9", 104.680, 425.000], ["M9", 93.880, 515.440],
  ["M9", 99.280, 515.440], ["M9", 104.680, 515.440],
]
