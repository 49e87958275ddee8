# Sign-off of the tpe hard macro. The limits come from the specification
# (tpe.limits.toml); what follows names the implementation's files.
include = "signoff/tpe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tpe/1_synth.v"
def = "build/tpe/final.def"
gds = "build/tpe/final.gds"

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
