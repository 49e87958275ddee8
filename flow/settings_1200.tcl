# Layout settings of the 1200 MHz grade: those of the 1066.7 MHz part, with the changes below

source flow/settings.tcl

# Floorplan
# The grade drops into the slot of the 1066.7 MHz part, so it takes the outline, SRAM places, regions
# and pins of the base of release 1.2 instead of sizing them from its own netlist
set fp_frozen_plan flow/plan_release_1_2.json

# Clock tree
# Hold is fixed at its cause before any hold cell: the pixel capture registers are clocked ahead of
# the mean arrival, and scan links between leaves go to a sibling leaf first.
set cts_raised_leaf_registers {^u_pixel_in\.write_data_q\\?\[}
set cts_scan_sibling_leaves 1
# Gates are sized to a sharper edge than in the 1066.7 MHz part, whose 65 ps left 50.2 ps between the
# raised weight gates and the latest gated leaf
set cts_gate_slew 50.0

# Timing repair
# The grade's goal is +25 ps of setup at SS, so repair aims a little above it
set repair_setup_margin 28.0

# Cell budget
# Placed cells by class after the clock tree (scripts/cell_budget.py), and what the routed stages
# still add, mostly hold cells: 1,644 on the trial layout of these settings. The flow stops after the
# clock tree if a class or the sum with the reserve is over, before hold cells are spent.
set cell_budget {logic 43500 repair 2600 hold 1200 clock 600 spares 529}
set cell_budget_reserve 2000
set cell_budget_total 50000
