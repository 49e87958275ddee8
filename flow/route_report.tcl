# Stage report at both corners; $report_name names the files, and the parasitics are set by the caller

set report_file $build_dir/reports/$report_name.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]

set out [open $report_file w]
puts $out "$report_name"
puts $out ""
puts $out [format "worst setup slack    %10.1f ps" $setup_wns]
puts $out [format "total negative slack %10.1f ps (setup)" $setup_tns]
puts $out [format "worst hold slack     %10.1f ps" $hold_wns]
puts $out [format "total negative slack %10.1f ps (hold)" $hold_tns]
puts $out [format "standard cells       %10d (fill left out)" $cells]
puts $out [format "SLVT cells           %10d" $slvt]
puts $out [format "cell area            %10.1f um2 (taps and buffers included)" $cell_area]
puts $out [format "utilisation          %10.2f %% (cells, taps and SRAMs over the core)" $utilisation]
puts $out ""
close $out

report_clock_latency -digits 1 >> $report_file
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner slow -group_path_count 5 -sort_by_slack -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report_file
puts [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d cells, %d SLVT, utilisation %.2f %%" \
  $report_name $setup_wns $setup_tns $hold_wns $hold_tns $cells $slvt $utilisation]
