# Sign-off of the 1200 MHz grade of record: the grade base of release 1.4 with the change of rtl/
# since then, made in metal and vias alone. The layout is held to the base's.
include = "signoff/tpe_1200_common.toml"

# The base, rebuilt from its commit by make GRADE=1200 eco-base-build
[vars]
base = "build/base_1200/src/build/tpe_1200"

# The base's outline, pins and pin order are those of the block of record, which the grade's
# sign-off of release 1.4 held, so holding them to the base holds them to the block of record too
[frozen]
start = "$base/final.def"
# No exception: a used spare keeps its master and place, and only its pins' nets change, which the
# base layers do not hold
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
