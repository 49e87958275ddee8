# Clock trees of clk and pclk, then setup and hold repair at both corners

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set stage_input $build_dir/3_4_place_dp.odb
source flow/route_timing.tcl
free_test_controls
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers.
# Their pins come off the clock now and go onto leaf buffers of the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# Trunk of clk
# From the pin at the middle of the south edge, each level of the trunk splits east and west at mid
# height, so that every tap sees the same wire and the same cells. The sinks go to the tap of their
# strip, and the tree builder grows the leaf trees from the taps.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clk_net [[$block findBTerm clk] getNet]
set sinks [$clk_net getITerms]
foreach sink $sinks {
  $sink disconnect
}

proc trunk_buffer {name x y input} {
  global block db dbu cts_trunk_cell
  set inst [odb::dbInst_create $block [$db findMaster $cts_trunk_cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  [$inst findITerm Y] connect $output
  return $output
}

set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_nets [list $clk_net]
set level_nets [list [trunk_buffer clk_trunk_0_0 $root_x [expr {[$core yMin] / double($dbu) + 0.5}] $clk_net]]
lappend trunk_nets {*}$level_nets
for {set level 1} {$level <= $cts_trunk_levels} {incr level} {
  set count [expr {1 << $level}]
  set next {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$core_left + $core_width * (2 * $i + 1) / (2.0 * $count)}]
    lappend next [trunk_buffer clk_trunk_${level}_$i $x $trunk_y [lindex $level_nets [expr {$i / 2}]]]
  }
  set level_nets $next
  lappend trunk_nets {*}$level_nets
}
set taps $level_nets
set tap_count [llength $taps]
set tap_sinks [lrepeat $tap_count 0]
foreach sink $sinks {
  lassign [$sink getAvgXY] found x y
  set strip [expr {int(($x / double($dbu) - $core_left) / $core_width * $tap_count)}]
  set strip [expr {max(0, min($tap_count - 1, $strip))}]
  $sink connect [lindex $taps $strip]
  lset tap_sinks $strip [expr {[lindex $tap_sinks $strip] + 1}]
}
puts "clock trunk: $tap_count taps, sinks west to east: $tap_sinks"
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# Trees
clock_tree_synthesis -root_buf $cts_root_cell -buf_list $cts_buffer_cells \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# Wider and further spaced wires on the trunk, which runs up to 100 um between cells
create_ndr -name clock_trunk -width $cts_ndr_width -spacing $cts_ndr_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# SRAM clocks onto the register tree
# Each SRAM gets a strong buffer of its own beside its clock pin (the pin is 25 fF), fed from the
# input of the nearest leaf buffer, so it is clocked at the depth of the registers around it.
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $cts_buffer_cells && $master ne $cts_root_cell} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set index 0
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of the clock tree for [$sram getName]"
  }
  set name clk_sram_$index
  incr index
  set buffer [odb::dbInst_create $block [$db findMaster $cts_sram_cell] $name]
  set sram_box [$sram getBBox]
  set side [expr {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * round(1.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s: clock beside leaf %s, %.1f um away" [$sram getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
detailed_placement
global_connect

# Propagated clocks, then repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_test_controls
estimate_parasitics -placement

set report_name 4_1_cts_before_repair
source flow/route_report.tcl

repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_name 4_1_cts
source flow/route_report.tcl

write_db $build_dir/4_1_cts.odb
write_def $build_dir/4_1_cts.def
