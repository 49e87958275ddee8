# Placement report at the slow corner with the functional constraints; $report_name names the files

set report_file $build_dir/reports/$report_name.rpt
estimate_parasitics -placement

set cells 0
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set out [open $report_file w]
puts $out "$report_name"
puts $out ""
set worst_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set total_negative_slack [expr {1e12 * [sta::total_negative_slack_cmd max]}]
puts $out [format "worst setup slack    %10.1f ps" $worst_slack]
puts $out [format "total negative slack %10.1f ps" $total_negative_slack]
puts $out [format "standard cells       %10d" $cells]
puts $out [format "cell area            %10.1f um2 (taps and buffers included)" $cell_area]
puts $out [format "utilisation          %10.2f %% (cells, taps and SRAMs over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report_file
report_design_area >> $report_file
puts [format "%s: worst slack %.1f ps, TNS %.1f ps, %d cells, utilisation %.2f %%" $report_name $worst_slack \
  $total_negative_slack $cells [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
