# Sign-off of the 1066.7 MHz block of record: the block of record of release 1.3 (the base of 1.2 with
# the change of 1.3) with the change of rtl/ since then, made in metal and vias alone. The main
# configuration, with the layout held to the base's.
include = "signoff/tpe.toml"

# The base, rebuilt from its commit by make eco-base-build
[vars]
base = "build/base/src/build/tpe"

[frozen]
start = "$base/final.def"
# No exception: a used spare keeps its master and place, and only its pins' nets change, which the
# base layers do not hold
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]

# STATUS[4] crosses in the status transfer like STATUS[3:0]: the spare flop that holds it in clk
# (u_cdc.status_hold_flags_q[4], from the change of 1.3) keeps its spare name in the changed block
[[crossing]]
scheme = "qualified"
from = ["spare_c11_flop_1"]
reason = "u_cdc.status_hold_flags_q[4], held from the status request until the acknowledge returns, like the other held flags"
