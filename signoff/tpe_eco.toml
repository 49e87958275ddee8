# Sign-off of a metal-only ECO on the released base: the main configuration, with the changed block's
# build folder given on the command line (-D build=build/eco/tpe) and its layout held to the base's.
include = "signoff/tpe.toml"

# The released base, as the release build leaves it
[vars]
base = "build/tpe"

[frozen]
start = "$base/final.def"
# No exception: a used spare keeps its master and place, and only its pins' nets change, which the
# base layers do not hold
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]

# A new status bit from the core reaches the APB domain through a two-flop synchroniser built of
# spare flops, which keep their spare names in the changed block
[[crossing]]
scheme = "synchroniser"
from = ["spare_*"]
reason = "a level from a spare flop in clk, read in pclk only through a two-flop synchroniser of spare flops"
