# Layout settings of the 1200 MHz grade: those of the 1066.7 MHz part, with the changes below

source flow/settings.tcl

# Floorplan
# The grade drops into the slot of the 1066.7 MHz part, so it takes the outline, SRAM places, regions
# and pins of the base of release 1.2 instead of sizing them from its own netlist
set fp_frozen_plan flow/plan_release_1_2.json

# Clock tree
# Hold is fixed at its cause before any hold cell: scan links between leaves go to a sibling leaf
# first. The pixel capture registers are no longer clocked ahead of the mean: on the respin of 1.5
# that raise saved 139 hold cells on their port inputs against the 1066.7 MHz part but cost 272 on
# the line-bank SRAM inputs that they launch, and its BUFx12f leaf was the earliest clk sink
# (272.0 ps at SS against a mean of 319.0 ps), 56.6 ps before the latest.
set cts_scan_sibling_leaves 1
# The tree's buffers are BUFx4 and BUFx8 as on the 1066.7 MHz part: left the BUFx12f as well, the tree
# builder took it for 280 of 483 buffers on the first grade builds of release 1.6, whose clock buffers
# drew 5.97 mW against the 5.31 mW of 1.5. With the RTL of 1.5 and clusters of 40 um, its tree came to
# 89.6 ps of spread by the placement estimate, which the trim took no lower than 66 ps (the ring's
# gates and leaves at their largest); clusters of 30 um gave 53.9 ps, trimmed to 44.5 ps (46.6 ps on
# the routed block, 55.60 mW). BUFx8 and BUFx12f alone gave 41.6 ps at 57.30 mW.
set cts_cluster_diameter 30

# Timing repair
# The grade's goal is +25 ps of setup at SS, so repair aims a little above it
set repair_setup_margin 28.0
# The repairs time hold at the SRAM clock pins with 11.5 ps of uncertainty instead of 8 ps: a grade
# build of release 1.6 came to +9.2 ps of hold in the flow and +6.4 ps at sign-off at FF, on a pixel
# register into a line-bank SRAM's data pin, whose hold sign-off reads from the typical-only view.
# Repaired to 12 ps everywhere instead, the same build took 2,645 hold cells against 2,121.
set sram_hold_uncertainty 11.5

# Cell budget
# Placed cells by class after the clock tree (scripts/cell_budget.py), and what the routed stages
# still add, mostly hold cells: 1,644 on the trial layout of these settings. The flow stops after the
# clock tree if a class or the sum with the reserve is over, before hold cells are spent.
set cell_budget {logic 44000 repair 2800 hold 1200 clock 600 spares 529}
set cell_budget_reserve 2000
set cell_budget_total 50000

# Spare cells
# 529 cells as on the 1066.7 MHz part, with the logic moved from the grid into clusters spread over
# the drain, the normalization, the crossings and the APB, where late changes land. At 833.3 ps the
# spare routes set the timing of a metal-only change, so these clusters hold SLVT cells of twice the
# drive or more, which the ECO patch takes where they are nearest. The grid keeps two flops a
# cluster for the reach of 30 um. Release 1.6 gives each spread cluster three flops instead of one
# and a delay cell for a hold fix in metal, in place of a plain inverter, NAND2 and both NOR2s, the
# XOR2 (the control clusters keep theirs), with one more fast NAND2 and NOR2.
set spare_masters {flop SDFHx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L delay HB2xp67_ASAP7_75t_L
  inv_fast INVx2_ASAP7_75t_SL buf_fast BUFx4_ASAP7_75t_SL nand2_fast NAND2x2_ASAP7_75t_SL
  nor2_fast NOR2x2_ASAP7_75t_SL}
set spare_cluster {tielo 1 flop 2 inv 1 nand2 1 nor2 1 aoi21 1}
set spare_module_clusters {u_drain 6 u_norm 2 u_cdc 2 u_apb 1}
set spare_module_cluster {tielo 1 flop 3 inv 1 inv_fast 1 nand2 1 nand2_fast 2 nor2_fast 2 aoi21 1 oai21 1
  buf_fast 1 delay 1}
