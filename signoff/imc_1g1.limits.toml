kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeram_32x46 = 1.2

# Power, and the IR drop at that power, at the rated load: the workload run's measurement window,
# not its start-up and configuration
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Speed grade: core_clk at 1.1 GHz, setup uncertainty 3% of its period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["dfe_clk"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.81]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
output_ns = [0.0, 1.02]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_term_rate_msps"
min = 983.04

# The same outline as the 1.0 GHz block, the chip's slot for it: W 183.06 um, H 122.04 um bounding box
# on the row and site grid; it never grows
[[goal]]
figure = "die_area_um2"
max = 22341.0
