# Sign-off of the 1066.7 MHz part of the tpe hard macro, the entries that its full flow (tpe.toml)
# and any metal-only change of it share. The limits come from the specification (tpe.limits.toml);
# what follows names the implementation's files. It has no [frozen] table, since each configuration
# that includes it holds its layout to a different start.
include = "signoff/tpe.limits.toml"
design = "design.json"
patience = 3

# The build folder
[vars]
build = "build/tpe"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The SRAM runs in every simulation from our model of the kit macro, which
# stores a written word instead of OR-ing it into the old one.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Shift mode keeps the functional port budgets, so that no port is left
# unconstrained while the scan paths are timed.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "prm_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "tok_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The chains are timed in functional mode too, against their own clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Clock domain crossings between clk and pclk (tpe_cdc): four-phase request
# and acknowledge levels through two-flop synchronizers, and data held in the
# sending domain from the request until the acknowledge returns.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_request_q", "u_cdc.cfg_acknowledge_q", "u_cdc.status_request_q", "u_cdc.status_acknowledge_q"]
reason = "handshake levels of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold_shift_q", "u_cdc.cfg_hold_eps_q", "u_cdc.status_hold_flags_q", "u_cdc.status_hold_rows_q"]
reason = "held from the request until the acknowledge returns; taken when the synchronized request or acknowledge arrives"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "each reset pin feeds a two-flop synchronizer in each domain"

# The drain reads only bit 0 of the parameter input's pass count, which toggles at every pass since
# the count runs over an even number of passes (48 at N = 4). Synthesis keeps that bit alone, so the
# RTL's pass_q (pos_pass at the top) has nothing to pair with in bits 1 to 5, and the rtl check
# reported the next state of pos_pass as different. The equivalence check with registers unpaired
# proves the final netlist equal to the RTL (make equivalence EQUIV_NETLIST=build/tpe/final.v).
[[retimed]]
registers = ["pos_pass", "u_param_in.pass_q"]
reason = "synthesis keeps bit 0 of the pass count alone, the only bit read; the equivalence check with registers unpaired proves the final netlist"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored"

# Outline set at RTL freeze: core 5:1 from 53% starting utilization, 313 rows. The die area
# goal (at most 36,810 um2) is in the limits; these goals hold the sizes themselves.
# (specification, section "RTL freeze")
[[goal]]
figure = "core_width_um"
min = 422.54
max = 422.56

[[goal]]
figure = "core_height_um"
min = 84.50
max = 84.52

[[goal]]
figure = "die_width_um"
min = 424.70
max = 424.72

[[goal]]
figure = "die_height_um"
min = 86.66
max = 86.68

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 4.99
max = 5.01

# Targets of release 1.1, on the outline, pins and constraints of release 1.0
[[goal]]
figure = "placed_cells"
max = 50000

# Release 1.6: at most the figure measured on release 1.5 (52.62 mW; the goal of releases 1.2 to 1.5
# was 53.7 mW), on the same workload run and window, so that the hold cells recovered are not paid
# for elsewhere (specification, section "Next all-layer tape-out, release 1.6")
[[goal]]
figure = "power_mw"
max = 52.62

# Room for the chip's flat timing: setup in func at SS, hold in every mode and corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Planted faults: own checks
[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_slice_register.py build/tpe/final.def build/tpe/slices.tsv"
command = "make measure-slices"
says = "1 over, 0 not FIXED, 0 missing: FAIL"
needs = ["build/tpe/final.def"]

[[fault]]
name = "inverters_and_scan_flops_slvt"
build = "python3 tests/faults/swap_masters.py build/tpe/final.def INVx1_ASAP7_75t_L=INVx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_SL"
command = "make measure-slvt"
says = "limit 32 %: FAIL"
needs = ["build/tpe/final.def"]

[[fault]]
name = "small_cells_upsized"
build = "python3 tests/faults/swap_masters.py build/tpe/final.def BUFx2_ASAP7_75t_L=BUFx16f_ASAP7_75t_L BUFx4_ASAP7_75t_L=BUFx16f_ASAP7_75t_L INVx1_ASAP7_75t_L=BUFx16f_ASAP7_75t_L"
command = "make measure-utilisation"
says = "limit 60 %: FAIL"
needs = ["build/tpe/final.def"]

[[fault]]
name = "register_off_clock_tree"
build = "python3 tests/faults/reclock_register.py build/tpe/final.def"
command = "make measure-clock CLOCK_CORNERS=slow"
says = "clock tree: FAIL"
needs = ["build/tpe/final.def", "build/tpe/final_slow.spef"]

[[fault]]
name = "line_bank_turned"
build = "python3 tests/faults/turn_sram.py build/tpe/3_4_place_dp.def"
command = "make check-floorplan-built"
says = "frame 0 bank 0 is N, FN (mirrored, pins east) wanted"
needs = ["build/tpe/3_4_place_dp.def"]

[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py build/tpe/final.v"
command = "make scan-flush NETLIST=build/tpe/final.v"
says = "scan flush FAIL"
needs = ["build/tpe/final.v"]

[[fault]]
name = "tok_tvalid_buffer_open"
build = "python3 tests/faults/open_output_buffer.py build/tpe/final.v tok_tvalid"
command = "make four-state NETLIST=build/tpe/final.v"
says = "tok_tvalid: FAIL"
needs = ["build/tpe/final.v"]

# Planted faults: bench assertion
[[fault]]
name = "norm_on_drain_window"
patch = "tests/faults/norm_on_drain_window.patch"
command = "make drain-access"
says = "drain SRAM 1: result write, normalization read in one cycle"
