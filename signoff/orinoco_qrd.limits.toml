# orinoco_qrd: limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 50,000 cells, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"

# SRAM power for the IR-drop analysis
[power]
macro_mw.fakeram7_64x256 = 3.5

# core_clk at 1.0625 GHz in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# channel stream, west
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# R stream, east
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register ring, south
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan, south
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# clocks and resets
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained rate of the workload run
[[goal]]
figure = "bench_cycles_per_tone"
max = 14

# outline fixed at RTL freeze: 54% utilization at 1.3:1 of the frozen scan netlist
# (11,213 um2) and six SRAMs (9,337 um2), core 222.43 x 171.18 um on the site grid,
# die with 1.08 um margins
[[goal]]
figure = "die_area_um2"
max = 38950
