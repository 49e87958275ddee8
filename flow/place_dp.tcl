# Detailed placement and the placed reports

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/3_3_scan_stitch.odb
source flow/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare cells
# Placed and fixed where the plan put them, ahead of legalisation. Each cluster's tie-low cell holds
# every input of the cluster, the flops' clock, scan enable and scan input too, so that no spare
# switches and an ECO frees a pin by a metal change alone. Outputs stay open. Spare gates and tie nets
# are kept from the repairs; spare flops are left free, since the tree builder stops at a kept flop.
set db [ord::get_db]
set spare_list [open $build_dir/spares.tsv]
set clusters [dict create]
while {[gets $spare_list line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name master kind cluster x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict lappend clusters $cluster [list $inst $kind]
}
close $spare_list

set spare_count 0
dict for {cluster members} $clusters {
  set low ""
  foreach member $members {
    lassign $member inst kind
    if {$kind eq "tielo"} {
      set low [odb::dbNet_create $block spare_${cluster}_low]
      [$inst findITerm L] connect $low
    }
  }
  if {$low eq ""} {
    error "spare cluster $cluster has no tie-low cell"
  }
  foreach member $members {
    lassign $member inst kind
    incr spare_count
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}
global_connect
puts "spares: $spare_count cells in [dict size $clusters] clusters"

detailed_placement
optimize_mirroring
check_placement -verbose

# Slice registers against their slots
set slots [open $build_dir/slices.tsv]
set worst 0.0
set checked 0
while {[gets $slots line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slice register $name is gone"
  }
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
  set worst [expr {max($worst, $distance)}]
  incr checked
}
close $slots
puts [format "slices: %d registers, farthest %.3f um from its slot" $checked $worst]
if {$worst > $slice_tolerance} {
  error "a slice register moved [format %.3f $worst] um from its slot"
}

set report_name 3_4_place_dp
source flow/place_report.tcl

write_db $build_dir/3_4_place_dp.odb
write_def $build_dir/3_4_place_dp.def
write_verilog -remove_cells [list $tap_master] $build_dir/3_4_place_dp.v

# Congestion from a global route after the database is written, so that no route guides stay in it
set overflow [catch {global_route -congestion_report_file $build_dir/reports/3_4_congestion.rpt} message]
set report [open $build_dir/reports/$report_name.rpt a]
puts $report "\nglobal route of the placement: [expr {$overflow ? "overflows ($message)" : "no overflow"}]"
close $report
if {$overflow} {
  puts "3_4_place_dp: the global route overflows, see reports/3_4_congestion.rpt"
}
