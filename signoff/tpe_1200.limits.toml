# Tubelet embedding engine, 1200 MHz speed grade: the specification's limits for the flat hard macro

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.8333

# Scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Core clock, shared with the NPU fabric: LPDDR5X-9600 data rate over eight
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Pixel stream
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Parameter stream
[[timing.port]]
name = "prm_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Token stream
[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan chain ports in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Drive and load of every other port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0

# Sustained workload: cycles per 14-token patch row, stripe load included
[[goal]]
figure = "bench_row_cycles"
max = 66000

# Outline set at RTL freeze: a 5:1 core from the 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 36810
