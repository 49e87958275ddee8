# Sign-off of the 1200 MHz speed grade built by the whole flow from rtl/ (make signoff, make release)
include = "signoff/tpe_1200_common.toml"

# The grade drops into the slot of the 1066.7 MHz part: its ports, pins, pin order and outline are those
# of the block of record, which the 1066.7 MHz part of the same release keeps and which is built first
# in build/tpe
[frozen]
start = "build/tpe/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for the slot of the 1066.7 MHz part"
