# Layout settings of the tpe hard macro, read by the stage scripts and by the floorplan planner and checks

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set slow_libs [list \
  $platform_dir/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $platform_dir/lib/NLDM/fakeram_256x128.lib]
# The stages up to detailed placement read the libraries without the RVT registers, which only the
# clock tree stage brings in: read there too, they moved global placement (first builds of 1.6)
set placement_libs [lsearch -all -inline -not -glob $slow_libs *_SEQ_RVT_*]
# The SRAM has a typical view only, which serves both corners
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set rcx_rules $platform_dir/rcx_patterns.rules
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set site_name asap7sc7p5t
set sram_master fakeram_256x128
set tap_master TAPCELL_ASAP7_75t_L

# RVT is read for the port driver that the SDC names and for the launching registers that the clock
# tree stage slows (flow/cts.tcl, "Slower launching registers"); repairs take no RVT cell. SDFH stays
# usable so that repairs can
# upsize a scan flop whose QN drives a long wire (prod_q into the adder tree).
# The weak xp and x1p drives stay out as in synthesis, so that repairs choose from the cells that the
# netlist was timed with, and no net gets a driver of under one unit on the long wires of this outline.
# The kit's hold cells carry xp67 in their names but are delay cells. Hold repair alone takes them,
# in LVT only, since an SLVT delay cell gives less delay for more leakage.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* SDFL* ICG*}
# HB1 is left out: its delay at FF is so small that many endpoints took two, where one HB2 or BUFx2
# serves.
set hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold repair takes no small buffer: on the first builds of release 1.6 it took a BUFx2 for 1,189 of
# 2,133 hold cells, each giving less delay than a delay cell, so that endpoints took two or three.
set hold_repair_dont_use {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL}

# Floorplan
set fp_utilisation 0.53
# Placement adds port buffers and repairs, about 0.6 points on the full netlist
set fp_utilisation_tolerance 0.015
set fp_aspect 5.0
set fp_core_margin 1.08
# With fewer than 312 rows the plan turns the SRAMs R90, but the router finds no access point on any
# of their M4 pins on a turned edge. We raise the rows to 312 instead, which costs well under a point
# of utilisation while the cells need close to 312 rows. auto follows the plan.
set fp_arrangement upright
set fp_min_strip 6.0
set fp_min_channel 7.0
set fp_macro_halo 1.0
set fp_sram_roles {
  line_bank {u_line_banks\W+g_bank\W+(\d+)\W}
  drain     {u_drain\W+g_dsram\W+(\d+)\W}
}
set fp_region_modules {
  west_strip  {u_pixel_in}
  line_banks  {u_line_banks}
  gather      {u_gather}
  array       {u_array u_sequencer u_param_in u_apb u_cdc}
  drain       {u_drain u_norm}
  east_strip  {}
}
set fp_top_cell_regions {
  west_strip  {^pix_}
  east_strip  {^tok_}
}

# Pins
# M4 and M5 are the lowest layers that ASAP7 allows for block pins in each direction, so the pins
# sit next to the rows and the SRAM pins, which are on M4 too. South pins dodge the M5 straps.
set pin_layer_side M4
set pin_layer_south M5
set pin_strap_clearance 0.1

# Taps
set tap_distance 25

# Power grid
set pdn_pin_layer M9
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_m7_width 0.544
set pdn_m7_spacing 0.6
set pdn_m8_width 1.6
set pdn_m8_spacing 1.0
set pdn_m8_pitch 20.0
set pdn_m8_offset 2.0
set pdn_m9_width 1.6
set pdn_m9_spacing 1.0
set pdn_m9_pitch 20.0
set pdn_m9_offset 2.0
set pdn_v6_cut_pitch 0.078
set pdn_v8_cut_pitch 0.114
set pdn_sram_m5_pitch 2.16
set pdn_sram_m5_offset 0.5

# Routing layers
set route_signal_min M2
set route_signal_max M7
set route_clock_min M4
set route_clock_max M7

# Slices
set slice_south_margin 6.0
set slice_block_margin 0.5
set slice_column_gap 0.054
set slice_product_share 0.45
set slice_tolerance 2.0

# Placement
set place_density 0.60

# Spare cells
# Clusters on a grid over every strip of rows, and a larger one at the middle of each control
# module, placed and fixed before the clock tree. The mix serves the changes that a block meets after
# tape-out: a status bit carried into the APB domain (flops, a synchroniser, gates, a read multiplexer
# input), a control qualified or inverted, a constant changed. Inputs are tied low, outputs open.
set spare_prefix spare_
# Release 1.6 places the 529 spares anew: the change of 1.3 alone spent the drain's spare flops on
# the block of record (38.0 um from a free one), so the grid clusters give up their tie-high cell
# (the control clusters keep seven) for three clusters spread over the drain and the crossing, each
# with four flops and two delay cells for a hold fix in metal. The ECO patch never maps logic onto a
# delay cell. A first mix that took a NAND2, a NOR2 and the OAI21 from each grid cluster left the
# drain trial short of them (7 NAND2 and no OAI21 free), and it joined far spares.
set spare_masters {flop SDFHx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L delay HB2xp67_ASAP7_75t_L}
set spare_cluster {tielo 1 flop 2 inv 2 nand2 2 nor2 2 aoi21 1 oai21 1}
set spare_control_cluster {tielo 1 tiehi 1 flop 4 inv 3 nand2 2 nor2 2 and2 1 or2 1 aoi21 1 oai21 1 xor2 1 buf 1}
set spare_control_modules {u_apb u_cdc u_sequencer u_param_in u_pixel_in u_drain u_norm}
set spare_module_clusters {u_drain 2 u_cdc 1}
set spare_module_cluster {tielo 1 flop 4 inv 1 nand2 1 nor2 1 oai21 1 delay 2}
set spare_grid_pitch 40.0
set spare_grid_rows 3
set spare_cluster_rows 4
set spare_search 12.0
set spare_slice_clearance 0.5
# Targets: no row site further than spare_reach um from a spare flop, and at least spare_share of the
# placed cells spare. The check samples each row every spare_sample um.
set spare_reach 30.0
set spare_share 0.01
set spare_sample 0.27

# Scan chains
set scan_band_height 2.16
set scan_sync_first_stage {\mstage1_q\M}

# Clock tree
# The trunk is a binary tree along the long axis with 2^levels taps at mid height. Its cells are
# kept by dont_touch, and the tree builder balances the leaf trees below them. The port net and the
# nets out of the first cts_trunk_kept_levels levels are dont_touch too, so that the builder adds no
# buffers above the taps' own nets.
set cts_trunk_levels 2
set cts_trunk_kept_levels 2
set cts_trunk_cell BUFx16f_ASAP7_75t_L
# The tree's buffers are BUFx4 and BUFx8 (release 1.6): with the BUFx12f as well the tree builder
# took it for most leaves on the first builds of 1.6, whose clock networks drew 7.53 mW on the
# 1066.7 MHz part (53.03 mW in all, over the 52.62 mW of 1.5) and 56.83 mW in all on the grade.
# Without it the same builds drew 51.26 and 55.70 mW.
set cts_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root_cell BUFx16f_ASAP7_75t_L
# Clock gates drive their registers without buffers: sizes tried in order, until the slowest edge
# at the gate's registers is within cts_gate_slew at SS (50 ps is about 33 ps at typical, where
# sign-off allows 60). Each SRAM's gate drives its 25 fF clock pin, balanced at cts_sram_gate_cell
# and swapped to cts_sram_gate_final_cell after the tree (about 5 ps earlier at FF).
# At 65 ps the respin of release 1.5 put the accumulator ring behind ICGx2 gates whose registers
# were the latest clk sinks (336 to 340 ps at SS, mean 324.7 ps), 52.2 ps after the raised weight
# gates; the grade's 50 ps kept its latest sink 9.4 ps over the mean.
set cts_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set cts_gate_slew 50.0
set cts_sram_gate_cell ICGx3_ASAP7_75t_L
set cts_sram_gate_final_cell ICGx5_ASAP7_75t_L
# Gates of the registers that load another group's word directly, hung one level up after the tree.
# A gate that the largest size cannot serve gets buffers behind it and cannot be raised, so these
# gates are sized to their own bound: at 50 ps the grade's respin of 1.5 left all sixteen buffered,
# unraised, and 406 of their 512 registers took hold cells; at 65 ps the first builds of 1.6 still
# left three of sixteen buffered (75 ps is about 50 ps at typical).
set cts_raised_gate_registers {wgt_active_q}
set cts_raised_gate_slew 75.0
# The trim after the tree (flow/cts.tcl, "Spread of clk"): a target by the placement estimate, which
# read up to 6 ps over the routed block, rounds, and the slowest edge at SS allowed at the registers of
# a raised gate that it takes down a size (85 ps is about 56 ps at typical, where sign-off allows 60)
set cts_spread_target 46.0
set cts_spread_rounds 16
set cts_raised_gate_slew_max 85.0
# Sizes that the trim takes leaf and branch buffers through: the tree's own, and one larger, since the
# latest sinks of the first grade builds sat behind branch buffers of the tree's largest size
set cts_trim_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Skew that the tree builder aims for, in ps
set cts_tree_skew 20.0
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_wire_layer M5
# Twice the width and spacing of the layer on the trunk nets
set cts_ndr_width *2
set cts_ndr_spacing *2
# Scan chains leave a leaf for the leaf that shares the most of the tree with it, among the registers
# within cts_scan_shared_reach um of the nearest one
set cts_scan_shared_reach 15.0
# Spread of the arrivals at all register clock pins of one clock, in ps
set cts_skew_limit 50.0

# Cell budget
# Placed cells by class after the clock tree (scripts/cell_budget.py), and what the routed stages still
# add, mostly hold cells (1,224 on the first build of release 1.6). The flow stops after the clock tree
# if a class or the sum with the reserve is over, before hold cells are spent.
set cell_budget {logic 45500 repair 2400 hold 1000 clock 750 spares 529}
set cell_budget_reserve 1500
set cell_budget_total 50000

# Registers that launch a path short of the hold margin and have at least cts_slow_launch_setup ps of
# setup slack at SS on every path they launch take the RVT master of their size after the tree
set cts_slow_launch_setup 100.0

# Timing repair, in ps on top of the SDC uncertainty. The tree of BUFx4 and BUFx8 is deeper and the
# derate of its unshared part longer: at 10 ps the first such build came to +33.7 ps at SS against the
# +30 ps goal (a drain path, product_cross_q to square_sum_q), so repair aims above the goal.
set repair_setup_margin 38.0
# Hold is repaired to the same margin after the tree, at global route and on the routed block, so
# that an endpoint lifted to a lower margin early is not lifted again with a second cell at the end.
set repair_hold_margin 9.0

# Routing
set route_layer_adjustment 0.25

# ECO on the routed database
# The flow's last hold slack has come out up to 2.4 ps above sign-off's at FF (a pixel register into
# an SRAM's data pin: 9.1 ps in the flow, 6.7 ps at sign-off), and the block keeps at least 8 ps at
# every corner for flat timing at the top, which reads hold worse than the block alone. 9 ps gave
# 10.2 ps at sign-off, for about 110 more hold cells than 7 ps.
set eco_rounds 2
set eco_hold_margin 9.0

# Finish
# One pair of fillers for each threshold, as a filler takes the threshold of the cells beside it
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Limits of the finished block: the specification's SLVT share, and a ceiling on utilisation that
# keeps room in the rows for the ECO's buffers
set slvt_max_share 0.32
set final_utilisation_max 0.60
