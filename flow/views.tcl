# Abstract LEF, or the Liberty timing model of one corner, of the finished block

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set view $::env(VIEW)

if {$view eq "lef"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/views/tpe.lef
  exit
}

# One corner a session: with both loaded, the fast model would take the slow clock-to-output
switch $view {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {error "view $view is neither lef, slow nor fast"}
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The SDC of the views has no set_driving_cell, which would add the port driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $build_dir/final_$view.spef
write_timing_model -library_name tpe_$view -cell_name tpe $build_dir/views/tpe_$view.lib
