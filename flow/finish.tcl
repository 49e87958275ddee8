# Fill, final checks, and the database, DEF, netlist, SDC and SPEF of the finished block

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$build_dir/5_3_eco.odb"}]
source flow/route_timing.tcl

# Plain fillers only: they carry no metal but the rails, so they cannot break spacing to the routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# Router's rule check on the whole block
drt::check_drc -output_file $build_dir/reports/6_1_drc.rpt
set channel [open $build_dir/reports/6_1_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "finish: $markers router markers"

# The router's patches stay only in what is written before the extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v
write_sdc $build_dir/final.sdc

# One set of extraction rules serves both corners, so both files hold the same wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final_slow.spef
file copy -force $build_dir/final_slow.spef $build_dir/final_fast.spef
read_spef $build_dir/final_slow.spef

set report_name 6_1_finish
source flow/route_report.tcl
set report [open $build_dir/reports/$report_name.rpt a]
puts $report "\nrouter markers: $markers"
close $report
