# Sign-off of the 1066.7 MHz part built by the whole flow from rtl/ (make signoff, make release)
include = "signoff/tpe_common.toml"

# Every mask layer is new, but the part keeps the slot of the block of record: its ports, pins, pin
# order and outline are those of the base of release 1.2, which every later release of the part
# kept, rebuilt from its commit and held to its recorded digests by make frozen-base
[frozen]
start = "build/base_1_2/src/build/tpe/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for the slot of the block of record of release 1.5, which keeps the ports, pins, pin order and outline of the base of release 1.2"
