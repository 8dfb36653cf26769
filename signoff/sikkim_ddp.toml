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

# Stream taken for back-to-back PDUs of every size in +test=pdu_sizes: at least the port's 200 Gb/s
[[goal]]
figure = "bench_pdu_sizes_worst_gbps"
min = 200.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched at placement"

# Scan outputs in the functional mode
# The functional constraints give scan_out its chain's clock and 100 ps outside, because scan_en gates it low in
# that mode, and before the gates go in at global routing it is timed from its chain's last flop as any output.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# Constant outputs
[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "a burst holds at most 16 beats, so AWLEN runs from 0 to 15 and its upper four bits are tied low"

[[allow]]
what = "constant_output"
names = ["cmd_rsp_data[3]", "cmd_rsp_data[29]", "cmd_rsp_data[30]", "cmd_rsp_data[31]"]
reason = "response kinds run from 1 to 6 and the largest reason is 8, so bit 3 of the kind and the top three bits of the reason are always zero"

[[allow]]
what = "constant_output"
names = [
  "rsy_req_data[37]", "rsy_req_data[38]", "rsy_req_data[39]", "rsy_req_data[40]", "rsy_req_data[41]", "rsy_req_data[42]", "rsy_req_data[43]", "rsy_req_data[44]",
  "rsy_req_data[45]", "rsy_req_data[46]", "rsy_req_data[47]", "rsy_req_data[48]", "rsy_req_data[49]", "rsy_req_data[50]", "rsy_req_data[51]", "rsy_req_data[52]",
  "rsy_req_data[53]", "rsy_req_data[54]", "rsy_req_data[55]", "rsy_req_data[56]", "rsy_req_data[57]", "rsy_req_data[58]", "rsy_req_data[59]", "rsy_req_data[60]",
  "rsy_req_data[61]", "rsy_req_data[62]", "rsy_req_data[63]",
]
reason = "bits 63:37 of a resync request are zero, since the request carries only a sequence number and a queue"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["rsy_cfm_data[38]", "rsy_cfm_data[39]"]
reason = "bits 39:38 of a resync confirmation are zero, and the engine reads only the sequence number, queue and reject bit"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the scan port is declared for integration and held low in functional operation, but no logic uses it, because shift is controlled by scan_en alone"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "the core reset asserts asynchronously and is released through the two stages of ddp_reset_sync, in shift as in functional mode, since no scan path bypasses the synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "shift"]
reason = "the ring reset asserts asynchronously and is released through the two stages of ddp_reset_sync, in shift as in functional mode, since no scan path bypasses the synchronizer"

# Ring access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.access_request"]
reason = "the ring node's request is taken into the core through ddp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_acknowledge", "u_regs.core_ready"]
reason = "the core's acknowledge and ready are taken into the ring node through ddp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.access_address", "u_ring_stop.access_write", "u_ring_stop.access_data"]
to = ["u_regs.address", "u_regs.write", "u_regs.data"]
reason = "the request words are loaded before the request rises and held until the acknowledge is seen, and the core copies them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_answer"]
to = ["u_ring_stop.response_data"]
reason = "the answer is loaded with the acknowledge and held until the request falls, and the ring node selects it by the synchronized acknowledge"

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
