# Metal-only ECO on the released base: the edit list rewires spare cells, and only the nets that it
# touches are routed again. No cell is added, removed, moved or resized.

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set base_dir $::env(ECO_BASE)
set edit_file $::env(ECO_EDITS)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
set stage_input $base_dir/final.odb
source flow/route_timing.tcl
free_test_controls
set block [ord::get_db_block]
# A base that is itself a changed block has no guides of its own: it reads its own base's, and the
# nets of its earlier change keep their wires. The guides after this change are written for the next.
set guide_file [expr {[info exists ::env(ECO_GUIDE)] ? $::env(ECO_GUIDE) : "$base_dir/5_1_route_global.guide"}]
read_guides $guide_file

# Cells and places of the base, to hold the result to them
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Edits
global_route -start_incremental
set touched [dict create]
set created 0
set connected 0
set edits [open $edit_file]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        error "edit line '$line': net $name is already in the base"
      }
      odb::dbNet_create $block $name
      incr created
    }
    connect {
      lassign [lrange $fields 1 3] inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "edit line '$line': no instance $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "edit line '$line': $inst_name has no pin $pin_name"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "edit line '$line': no net $net_name"
      }
      # A used spare and its tie net lose their keep flag for the edit; the tie net gets it back
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
      }
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $kept
      dict set touched $net_name 1
      incr connected
    }
    default {
      error "edit line '$line' is not an edit"
    }
  }
}
close $edits
puts "spare eco: $created nets created, $connected pins connected, [dict size $touched] nets touched"

# The touched nets lose their wires and are routed again, the rest keeps its routing
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_signal_min -top_routing_layer $route_signal_max \
  -output_drc $build_dir/reports/5_4_spare_eco_drc.rpt -verbose 1

# Cells against the base
set moved 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    error "spare eco: cell $name is not in the base"
  }
  lassign [dict get $base_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr changed
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells] || $moved || $changed} {
  error "spare eco: [expr {[llength [$block getInsts]] - [dict size $base_cells]}] cells added, $moved moved,\
    $changed resized"
}

extract_parasitics -ext_model_file $rcx_rules -for_timing
set report_name 5_4_spare_eco
source flow/route_report.tcl
set report [open $build_dir/reports/$report_name.rpt a]
puts $report "\nspare eco: $created nets created, $connected pins connected, [dict size $touched] nets routed again"
puts $report "cells added 0, moved $moved, resized $changed"
close $report

write_guides $build_dir/5_4_spare_eco.guide
write_db $build_dir/5_4_spare_eco.odb
write_def $build_dir/5_4_spare_eco.def
