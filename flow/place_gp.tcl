# Timing-driven global placement around the fixed slices

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/3_1_slices.odb
source flow/timing_setup.tcl

global_placement -timing_driven -density $place_density

set report_name 3_2_place_gp
source flow/place_report.tcl

write_db $build_dir/3_2_place_gp.odb
write_def $build_dir/3_2_place_gp.def
