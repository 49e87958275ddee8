# Global route, antenna check and repair on the routed estimates

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set stage_input $build_dir/4_1_cts.odb
source flow/route_timing.tcl
free_test_controls

# Route
# An overflow stops the stage: detailed routing is started only on a clean global route.
set_global_routing_layer_adjustment $route_signal_min-$route_signal_max $route_layer_adjustment
global_route -verbose -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

set report_name 5_1_route_global_before_repair
source flow/route_report.tcl

# Repair on the global routes, then the touched nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
slow_launching_registers $repair_hold_margin
repair_hold $repair_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# The kit's LEF has no antenna rules, so this only records that nothing is found
set antennas [check_antennas -report_file $build_dir/reports/5_1_antenna.rpt]
puts "antenna check: $antennas violations"

set report_name 5_1_route_global
source flow/route_report.tcl

write_guides $build_dir/5_1_route_global.guide
write_db $build_dir/5_1_route_global.odb
write_def $build_dir/5_1_route_global.def
