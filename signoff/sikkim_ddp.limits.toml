# sikkim_ddp: NVMe/TCP direct data placement engine, one per 200 Gb/s port.
# Limits from the specification. The outline and the bump feed points join at RTL freeze.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 standard cells; this bar is twice that,
# because synthesis settings alone move the count by half.
cells = 100000

[limits]
# 3% static drop per rail at 1.25 times peak-workload power.
# Static drop is linear in current, so 3% / 1.25 = 2.4% at the workload's own power.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7. M8 and M9 carry power only.
top_layer = "M7"

[power]
# Peak workload: minimum-size data PDUs on all 32 queues, both digests on,
# every beat split at an SGE end.
workload = "test=peak"
# Power is taken over the peak traffic alone: the run prints the time of its first header
# beat and of its last AW as these figures, with no setup, drain or idle time between them.
from_ns = "peak_traffic_start_ns"
to_ns = "peak_traffic_end_ns"
# Targets are stated at the slow corner (0.63 V, 100 C).
corner = "SS"
# Specified power of each SRAM macro, which its model does not carry.
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_32x46 = 2.0
# Supply feed points: the package's 50 um bump array of alternating VDD and VSS,
# two columns over the frozen outline, each bump's pad reaching the M9 straps under it (layer, x um, y um).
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

# Clocks. The first entry that matches binds, so scan shift comes first.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, counted from the mean clock arrival at the port registers.
# Scan shift: every port, including the functional ones, against the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Stream from the TCP offload engine, which abuts the west edge.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Host write (AXI4) and command ports on the east edge.
[[timing.port]]
name = ["axi_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Resync request and confirmation: the firmware queue sits across the die.
[[timing.port]]
name = "rsy_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Register ring, on its own 200 MHz clock.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Clock, reset and scan pins in functional mode: drive and load only.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Stream throughput of the sustained workload, at the core clock.
[[goal]]
figure = "bench_stream_gbps"
min = 200.0

# Header beat in to first write address out, worst case over all runs.
[[goal]]
figure = "bench_max_header_latency_cycles"
max = 14

# Outline fixed at RTL freeze: 3.5:1 at 48% starting utilization gives a die of
# 149.094 x 516.240 um (core 146.934 x 514.080 um).
[[goal]]
figure = "die_area_um2"
max = 76969

[[goal]]
figure = "core_aspect_ratio"
value = "core_height_um / core_width_um"
min = 3.45
max = 3.55
