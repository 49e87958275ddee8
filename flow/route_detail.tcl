# Detailed route on the global route's guides, signals on M2 to M7

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set stage_input $build_dir/5_1_route_global.odb
source flow/route_timing.tcl
free_test_controls
read_guides $build_dir/5_1_route_global.guide

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $route_signal_min -top_routing_layer $route_signal_max -verbose 1

# Markers are counted afresh on the whole database, cells and supplies included
drt::check_drc -output_file $build_dir/reports/5_2_route_check.rpt
set channel [open $build_dir/reports/5_2_route_check.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "detailed route: $markers markers"

extract_parasitics -ext_model_file $rcx_rules -for_timing
set report_name 5_2_route_detail
source flow/route_report.tcl
set report [open $build_dir/reports/$report_name.rpt a]
puts $report "\nrouter markers after detailed route: $markers"
close $report

write_db $build_dir/5_2_route_detail.odb
write_def $build_dir/5_2_route_detail.def
