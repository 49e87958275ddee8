# Timing ECO on the routed database: repairs on extracted wires, then the touched nets routed again

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set stage_input $build_dir/5_2_route_detail.odb
source flow/route_timing.tcl
free_test_controls
set block [ord::get_db_block]
read_guides $build_dir/5_1_route_global.guide
extract_parasitics -ext_model_file $rcx_rules -for_timing

set report_name 5_3_eco_before
source flow/route_report.tcl
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]

# Only what misses is touched, and hold also where it has less than the ECO's margin, which covers the
# difference to flat timing at the top. A round that finds nothing to do leaves the routing as it is.
set rounds 0
while {$rounds < $eco_rounds
       && ($setup_wns < 0 || $hold_wns < $eco_hold_margin || $slew_violations || $cap_violations)} {
  incr rounds
  puts [format "eco round %d: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
    $rounds $setup_wns $hold_wns $slew_violations $cap_violations]

  # Cells that the repair leaves as they are get locked for the legaliser, so that only new and
  # resized cells move
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before $inst [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_cell_moves
  slow_launching_registers $eco_hold_margin
  repair_hold $eco_hold_margin -skip_cell_moves
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_signal_min -top_routing_layer $route_signal_max \
    -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $rcx_rules -for_timing

  set report_name 5_3_eco_round_$rounds
  source flow/route_report.tcl
  set slew_violations [sta::max_slew_violation_count]
  set cap_violations [sta::max_capacitance_violation_count]
}

set report_name 5_3_eco
source flow/route_report.tcl
set report [open $build_dir/reports/$report_name.rpt a]
puts $report "\nECO rounds: $rounds; slew violations $slew_violations, load violations $cap_violations"
close $report

write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def
