# Iocaste-NCT 1 GHz core grade limits: the block targets with cor_clk at 1 GHz
kind = "block"
kit = "asap7"

# Ceiling on synthesized logic cells: twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR drop is judged at the slow corner, with the macros charged as specified
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0

# Crossings and asynchronous inputs: one link clock period at most
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "lnk_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cor_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# Link data from the PCS: valid 400 ps after lnk_clk
[[timing.port]]
name = "pcs_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.400]

# Trace port to the trace controller
[[timing.port]]
name = "trc_ready"
modes = ["func", "capture"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["trc_valid", "trc_data*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.470]

# APB, scan and test ports, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one event retired per core cycle while events wait and the trace port is ready
[[goal]]
figure = "bench_retire_per_kcycle"
min = 1000

# A completion entry reaches the trace port within 9 core cycles of leaving the event FIFO
[[goal]]
figure = "bench_cqe_to_trace_cycles"
max = 9

# Outline at RTL freeze: the 452.84 x 114.48 um die that the 4:1 strip at 52% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 51842

# Full rate at 1 GHz: no event dropped at the FIFO while the link side writes one every lnk_clk cycle and the trace port is ready
[[goal]]
figure = "bench_fullrate_drops"
max = 0
