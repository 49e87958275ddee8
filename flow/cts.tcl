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

# SRAM clock gates
# Each SRAM is clocked through a gate of its own, which passes the clock only in cycles with chip
# enable. The gate sits beside the SRAM's clock pin and drives the pin's 25 fF itself, and the tree
# takes the gate as a sink, with the delay behind it.
set srams {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lappend srams $inst
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock of [$inst getName] does not come from a clock gate"
  }
  $gate swapMaster [$db findMaster $cts_sram_gate_cell]
  dict set sram_gates $gate 1
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set gate_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - round(2.0 * $dbu) : [$box xMax] + round(1.0 * $dbu)}]
  $gate setLocation $gate_x $pin_y
  set_dont_touch [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
  puts [format "%s: clock gate %s at (%.1f, %.1f)" [$inst getName] [$gate getName] \
    [expr {$gate_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}
detailed_placement

# Clock gates of one enable
# Synthesis gives an enable one gate for every seven or so registers, grouped without regard to the
# links between them. Where registers of one enable shift into one another (the accumulator ring), a
# shift from one gate's registers into another's sees the skew between the two gates and needs hold
# buffers. The registers of such a family are dealt to its gates again, one shift chain to a gate,
# and the gates left without registers are removed.
proc flop_driver {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc find_root {parent item} {
  while {[dict get $parent $item] ne $item} {
    set item [dict get $parent $item]
  }
  return $item
}

# The cell or port behind the buffers and inverters of a net, and whether they invert
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [list [expr {$driver eq "" ? [$net getName] : [$driver getName]}] $inverted]
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "net [$net getName] has more than 64 buffers behind it"
}

set families [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set key [lmap pin {CLK ENA SE} {net_source [[$inst findITerm $pin] getNet]}]
    dict lappend families $key $inst
  }
}
set gates_removed 0
set chains_regrouped 0
dict for {key gates} $families {
  if {[llength $gates] < 2} {
    continue
  }
  set flops {}
  set fanout 0
  set plain 1
  foreach gate $gates {
    set loads [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
    set fanout [expr {max($fanout, [llength $loads])}]
    foreach iterm $loads {
      if {[$iterm getMTerm] ne [[[$iterm getInst] getMaster] findMTerm CLK]
          || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set plain 0
      }
      lappend flops [$iterm getInst]
    }
  }
  if {!$plain} {
    puts "clock gates [lindex $key 1 0]: [llength $gates] gates, not only registers below them, left as they are"
    continue
  }

  # Shift chains: a register whose D comes from another register of the family through buffers
  # or inverters only
  set parent [dict create]
  foreach flop $flops {
    dict set parent $flop $flop
  }
  set links 0
  foreach flop $flops {
    set source [flop_driver [[$flop findITerm D] getNet]]
    if {$source ne "" && [dict exists $parent $source]} {
      dict set parent [find_root $parent $flop] [find_root $parent $source]
      incr links
    }
  }
  if {$links == 0} {
    continue
  }
  set chains [dict create]
  foreach flop $flops {
    dict lappend chains [find_root $parent $flop] $flop
  }
  set capacity $fanout
  dict for {root members} $chains {
    set capacity [expr {max($capacity, [llength $members])}]
  }

  # Chains packed into groups in the order of their centre, south to north and west to east
  set keyed {}
  dict for {root members} $chains {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    lappend keyed [list [expr {$y / [llength $members]}] [expr {$x / [llength $members]}] $members]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  while 1 {
    set groups {}
    set group {}
    foreach item $ordered {
      set members [lindex $item 2]
      if {[llength $group] + [llength $members] > $capacity} {
        lappend groups $group
        set group {}
      }
      lappend group {*}$members
    }
    lappend groups $group
    if {[llength $groups] <= [llength $gates] || $capacity >= 2 * $fanout} {
      break
    }
    incr capacity
  }
  if {[llength $groups] > [llength $gates]} {
    puts "clock gates [lindex $key 1 0]: [llength $groups] groups for [llength $gates] gates, left as they are"
    continue
  }
  puts "clock gates [lindex $key 1 0]: [llength $flops] registers of [llength $gates] gates in [llength $groups] groups"

  # Each group takes the nearest free gate, which moves to the group's centre
  set free $gates
  foreach group $groups {
    set x 0
    set y 0
    foreach flop $group {
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set best ""
    set best_distance 1e18
    foreach gate $free {
      lassign [$gate getLocation] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $best_distance} {
        set best $gate
        set best_distance $distance
      }
    }
    set free [lsearch -all -inline -not $free $best]
    $best setLocation $x $y
    set gated [[$best findITerm GCLK] getNet]
    foreach flop $group {
      set pin [$flop findITerm CLK]
      $pin disconnect
      $pin connect $gated
    }
  }
  foreach gate $free {
    set gated [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    if {[llength [$gated getITerms]] == 0} {
      odb::dbNet_destroy $gated
    }
    incr gates_removed
  }
  dict for {root members} $chains {
    if {[llength $members] > 1} {
      incr chains_regrouped
    }
  }
}
puts "clock gates: $chains_regrouped shift chains regrouped, $gates_removed gates removed"
detailed_placement

# Trunk of clk
# From the pin at the middle of the south edge, each level of the trunk splits east and west at mid
# height, and the sinks go to the tap of their strip. Each tap then moves along the trunk to the mean
# x of its sinks, which are spread unevenly over the strips (the pixel registers of the west strip sit
# at its west edge). The tree builder grows the leaf trees from the taps.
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
set tap_sum_x [lrepeat $tap_count 0.0]
foreach sink $sinks {
  lassign [$sink getAvgXY] found x y
  set strip [expr {int(($x / double($dbu) - $core_left) / $core_width * $tap_count)}]
  set strip [expr {max(0, min($tap_count - 1, $strip))}]
  $sink connect [lindex $taps $strip]
  lset tap_sinks $strip [expr {[lindex $tap_sinks $strip] + 1}]
  lset tap_sum_x $strip [expr {[lindex $tap_sum_x $strip] + $x}]
}
set tap_x {}
foreach tap $taps sink_count $tap_sinks sum_x $tap_sum_x {
  set driver [[$tap getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  if {$sink_count > 0} {
    set x [expr {round($sum_x / $sink_count)}]
    $driver setLocation $x $y
  }
  lappend tap_x [format %.1f [expr {$x / double($dbu)}]]
}
puts "clock trunk: $tap_count taps at x $tap_x, sinks west to east: $tap_sinks"
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Left to itself, the tree builder buffers every trunk net that it may touch: a root buffer beside
# the pin, one at the branch point of the stub and one in front of each lower trunk cell. The port
# net and the nets of the upper levels are therefore kept from it, and it balances the taps on their
# own nets.
foreach net [lrange $trunk_nets 0 [expr {(1 << $cts_trunk_kept_levels) - 1}]] {
  set_dont_touch [get_nets [$net getName]]
}
detailed_placement

# Trees
# Each clock gate drives its registers itself, with no buffers behind it, and the tree takes the
# gate's own delay into its balance. The gates are sized on a first tree, where their clock edges
# are real: each goes up in size until the edge at its registers is sharp enough, and a gate that
# the largest size cannot serve is left to the second tree, which buffers behind it.
proc gate_slew {inst} {
  set slew 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  return $slew
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sram_gates $inst]} {
    lappend gates $inst
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
  }
}
set tree_options [list -root_buf $cts_root_cell -buf_list $cts_buffer_cells -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_tree_skew]
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement
set gate_sizes [dict create]
set gates_buffered 0
foreach inst $gates {
  # The gates that are raised after the tree must drive their registers themselves
  set bound $cts_gate_slew
  set first [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -filter "direction == input"] 0]
  if {[info exists cts_raised_gate_slew] && $first ne "" && [regexp $cts_raised_gate_registers [get_full_name $first]]} {
    set bound $cts_raised_gate_slew
  }
  foreach cell $cts_gate_cells {
    $inst swapMaster [$db findMaster $cell]
    set slew [gate_slew $inst]
    if {$slew <= $bound} {
      break
    }
  }
  dict incr gate_sizes $cell
  if {$slew > $bound} {
    unset_dont_touch [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
    incr gates_buffered
  }
}
puts "clock gates by size: $gate_sizes, $gates_buffered with buffers behind them"
clock_tree_synthesis {*}$tree_options

# SRAM gates resized after the tree
# The tree builder balances the SRAM gates at their first size. A faster gate, swapped in after the
# tree, clocks the SRAMs a few ps ahead of the registers that write them, as sign-off reads the hold
# of the SRAM inputs from the typical-only view about 2.5 ps below the flow's own timing.
foreach gate [dict keys $sram_gates] {
  $gate swapMaster [$db findMaster $cts_sram_gate_final_cell]
}

# Gates hung one level higher
# A register group that loads another group's word directly (wgt_active_q from wgt_shadow_q) has no
# logic in the path, and its hold follows the few ps by which the tree builder happens to clock it
# later than its source. Each such gate is moved from its leaf net to the net ahead of the leaf's
# buffer, so that it is clocked a buffer's delay earlier than its source, and hold needs no cells.
set gates_raised 0
set leaves_removed 0
foreach gate $gates {
  set leaf [[$gate findITerm CLK] getNet]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$gate getName]/GCLK]] -filter "direction == input"]
  if {![regexp $cts_raised_gate_registers [get_full_name [lindex $loads 0]]]} {
    continue
  }
  set buffer [[$leaf getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [string match clk_trunk_* [$buffer getName]]} {
    continue
  }
  set parent [[$buffer findITerm A] getNet]
  if {[$parent isDoNotTouch] || [$leaf isDoNotTouch]} {
    continue
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $parent
  incr gates_raised

  # A leaf that fed only raised gates goes with its buffer
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr leaves_removed
  }
}
puts "clock gates raised one level: $gates_raised, leaf buffers left without loads removed: $leaves_removed"

# Port register leaves hung one level higher
# A register that takes an input port straight sees the port's minimum delay of 0 at the mean
# clock arrival, so a register clocked at or after the mean needs hold cells. Where the settings
# name such registers, each leaf buffer that drives mostly them is fed from the net ahead of its
# parent buffer, which clocks them a buffer's delay before the mean and still within the port
# skew that sign-off allows.
set leaves_raised 0
set parents_removed 0
if {[info exists cts_raised_leaf_registers] && $cts_raised_leaf_registers ne ""} {
  set leaf_buffers [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $cts_raised_leaf_registers [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      dict set leaf_buffers $driver 1
    }
  }
  foreach buffer [dict keys $leaf_buffers] {
    set leaf [[$buffer findITerm Y] getNet]
    set others 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && ![regexp $cts_raised_leaf_registers [[$iterm getInst] getName]]} {
        incr others
      }
    }
    set parent [[$buffer findITerm A] getNet]
    set upper [[$parent getFirstOutput] getInst]
    if {$others * 4 > [llength [$leaf getITerms]] || $upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
      continue
    }
    set grandparent [[$upper findITerm A] getNet]
    if {[$leaf isDoNotTouch] || [$parent isDoNotTouch]} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $grandparent
    incr leaves_raised

    # A parent buffer that fed only raised leaves goes with its net
    if {[llength [$parent getITerms]] == 1} {
      odb::dbInst_destroy $upper
      odb::dbNet_destroy $parent
      incr parents_removed
    }
  }
}
puts "port register leaves raised one level: $leaves_raised, parent buffers left without loads removed: $parents_removed"

# Spread of clk
# Our clock check holds every clk sink, SRAM clock pins included, within cts_skew_limit at SS on the
# routed block. The raised weight gates are the earliest sinks by design, and the latest are registers
# behind the slowest gates and leaf buffers; which ones these are changes with every placement, so the
# tree is trimmed where it stands: while the spread by the placement estimate is over
# cts_spread_target, the leaf buffers that drive the latest sinks, or their gates where the buffer is
# at its largest, go up a size, and the raised gates and leaf buffers that drive the earliest go down
# one, a raised gate only while the edge at its registers stays within cts_raised_gate_slew_max. A
# larger gate loads its leaf more, and on the first trial the gates taken up came out later. On the
# first builds of 1.6 the estimate read up to 6 ps over the routed block's spread.
proc clock_driver {pin} {
  global block
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
}

proc next_size {sizes master step} {
  set index [lsearch -exact $sizes $master]
  if {$index < 0} {
    return ""
  }
  incr index $step
  if {$index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes $index]
}

# The cells whose size sets the arrival at a late sink: for a gate, its leaf buffer, the gate, and the
# buffer ahead of the leaf buffer; for a leaf buffer, itself and the buffer ahead of it. Trunk cells
# stay as they are.
proc clock_up {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set up [$driver getInst]
  if {![string match BUF* [[$up getMaster] getName]] || [string match clk_trunk_* [$up getName]]} {
    return ""
  }
  return $up
}

proc late_path {driver} {
  set first [clock_up $driver]
  set second [expr {$first eq "" ? "" : [clock_up $first]}]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set cells [list $first $driver $second]
  } else {
    set cells [list $driver $first]
  }
  return [lsearch -all -inline -not -exact $cells ""]
}

if {[info exists cts_spread_target]} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  free_test_controls
  set trim_rounds 0
  set trim_swaps 0
  set trim_history {}
  set best_spread 1e9
  set best_round 0
  while 1 {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
      lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set spread [expr {$latest - $earliest}]
    puts [format "clock spread trim %d: %.1f ps by the estimate (%.1f to %.1f), target %.1f" \
      $trim_rounds $spread $earliest $latest $cts_spread_target]
    if {$spread < $best_spread} {
      set best_spread $spread
      set best_round $trim_rounds
    }
    foreach {label item} [list earliest [lindex $arrivals 0] latest [lindex $arrivals end]] {
      lassign $item arrival pin
      set driver [clock_driver $pin]
      puts [format "  %s %.1f ps %s, driven by %s" $label $arrival [get_full_name $pin] \
        [expr {$driver eq "" ? "no single cell" : "[$driver getName] ([[$driver getMaster] getName])"}]]
    }
    if {$spread <= $cts_spread_target || $trim_rounds >= $cts_spread_rounds} {
      break
    }
    incr trim_rounds
    set centre [expr {($earliest + $latest) / 2.0}]
    set swaps {}
    foreach item $arrivals {
      lassign $item arrival pin
      if {$arrival >= $centre - $cts_spread_target / 2.0 && $arrival <= $centre + $cts_spread_target / 2.0} {
        continue
      }
      set driver [clock_driver $pin]
      if {$driver eq "" || [dict exists $swaps $driver] || [dict exists $sram_gates $driver]} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {$arrival > $centre} {
        # A larger gate loads its leaf more and came out later: the leaf buffer goes up first, then
        # the gate, then the buffer ahead of the leaf buffer
        # A sink whose path already has a cell going up this round waits for the next
        set chosen ""
        set path [late_path $driver]
        if {[llength [lmap cell $path {expr {[dict exists $swaps $cell] ? $cell : [continue]}}]]} {
          continue
        }
        foreach cell $path {
          set cell_master [[$cell getMaster] getName]
          set sizes [expr {[string match ICG* $cell_master] ? $cts_gate_cells : $cts_trim_buffer_cells}]
          if {[next_size $sizes $cell_master 1] ne ""} {
            set chosen $cell
            break
          }
        }
        if {$chosen eq ""} {
          continue
        }
        set driver $chosen
        set master [[$driver getMaster] getName]
      }
      set sizes [expr {[string match ICG* $master] ? $cts_gate_cells : $cts_trim_buffer_cells}]
      if {![string match ICG* $master] && ![string match BUF* $master]} {
        continue
      }
      if {$arrival > $centre} {
        set next [next_size $sizes $master 1]
      } else {
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[string match ICG* $master] && ![regexp $cts_raised_gate_registers [get_full_name [lindex $loads 0]]]} {
          continue
        }
        set next [next_size $sizes $master -1]
      }
      if {$next ne ""} {
        dict set swaps $driver [list $master $next]
      }
    }
    if {[dict size $swaps] == 0} {
      break
    }
    set done {}
    dict for {driver change} $swaps {
      lassign $change master next
      $driver swapMaster [$db findMaster $next]
      if {[string match ICG* $next] && [lsearch -exact $cts_gate_cells $next] < [lsearch -exact $cts_gate_cells $master]} {
        if {[gate_slew $driver] > $cts_raised_gate_slew_max} {
          $driver swapMaster [$db findMaster $master]
          continue
        }
      }
      lappend done [list $driver $master]
      incr trim_swaps
    }
    lappend trim_history $done
  }
  # A round can make a sibling of the leaves it takes up the latest sink, so the trim may swing: the
  # rounds after the best one are undone, last first
  if {$best_round < $trim_rounds} {
    for {set round [expr {$trim_rounds - 1}]} {$round >= $best_round} {incr round -1} {
      foreach item [lreverse [lindex $trim_history $round]] {
        lassign $item driver master
        $driver swapMaster [$db findMaster $master]
        incr trim_swaps -1
      }
    }
    estimate_parasitics -placement
    puts [format "clock spread trim: back to round %d, %.1f ps by the estimate" $best_round $best_spread]
  }
  puts "clock spread trim: $trim_swaps cells resized in $best_round rounds"
}

# Wider and further spaced wires on the trunk, which runs up to 100 um between cells
create_ndr -name clock_trunk -width $cts_ndr_width -spacing $cts_ndr_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Scan chains in the order of the tree
# A scan link from one leaf of the tree to another sees the skew between them, with no logic in the
# path, and needs hold buffers. Each chain keeps its registers and its last register, which never
# is a synchroniser's first stage, and is stitched again with the registers of one gate, and then
# of one leaf, next to each other, in the order in which the placed chain first reached them.
proc clock_leaves {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf $net
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list [[$driver findITerm CLK] getNet] $leaf]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $leaf $leaf]
}

# The net ahead of a leaf's buffer. Where the settings ask for it, a chain that leaves a leaf goes
# next to a sibling leaf under the same buffer, since a link between leaves loses to the derates on
# the part of the tree that the two do not share (5 to 10 ps at FF), and with the 8 ps of hold that
# the block keeps over its uncertainty each such link took a hold cell.
proc net_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return $net
  }
  return [[$inst findITerm A] getNet]
}
set scan_sibling_leaves [expr {[info exists cts_scan_sibling_leaves] && $cts_scan_sibling_leaves}]

# Where the settings give cts_scan_shared_reach, a chain that leaves a leaf goes to the leaf that
# shares the most of the tree with it among the registers within that many um of the nearest one,
# and the nearest of those. On the first builds of release 1.6 only links between leaves took hold
# cells (517 of 1,284 on one tree, none of 9,310 within a leaf), their two clock arrivals were within
# 2 ps of each other at FF for four in five of them, and what failed them was the derate of the
# part of the tree that the two leaves do not share.
proc clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend path [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [lreverse $path]
}

proc shared_depth {first second} {
  set depth 0
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    incr depth
  }
  return $depth
}

set scan_by_tree [info exists cts_scan_shared_reach]
set leaf_paths [dict create]

set chain_file [open $build_dir/scan_chains.tsv]
set stitched [dict create]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line "\t"] chain position name domain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan register $name of chain $chain is not in the design"
  }
  dict lappend stitched $chain [list $inst $domain]
}
close $chain_file

set out [open $build_dir/scan_chains_cts.tsv w]
puts $out "# chain\tposition\tinstance\tdomain"
set cross_before 0
set cross_after 0
dict for {chain members} $stitched {
  set flops [lmap member $members {lindex $member 0}]
  set domains [dict create]
  foreach member $members {
    dict set domains [lindex $member 0] [lindex $member 1]
  }
  set chain_in [[[lindex $flops 0] findITerm SI] getNet]
  set last [lindex $flops end]
  set leaf_of [dict create]
  set by_leaf [dict create]
  set by_upper [dict create]
  set by_parent [dict create]
  set parent_of [dict create]
  set previous ""
  foreach flop $flops {
    lassign [clock_leaves $flop] upper leaf
    dict set leaf_of $flop [list $upper $leaf]
    dict set parent_of $flop [net_parent $upper]
    if {$previous ne "" && [lindex [dict get $leaf_of $previous] 1] ne $leaf} {
      incr cross_before
    }
    set previous $flop
    if {$flop ne $last && $flop ne [lindex $flops 0]} {
      dict lappend by_leaf $leaf $flop
      dict lappend by_upper $upper $flop
      dict lappend by_parent [dict get $parent_of $flop] $flop
    }
  }

  # Nearest register first on the same leaf, then below the same gate's driver, then on a sibling
  # leaf where the settings ask for it, then anywhere
  if {$scan_by_tree} {
    foreach flop $flops {
      set leaf_net [[$flop findITerm CLK] getNet]
      if {![dict exists $leaf_paths [$leaf_net getName]]} {
        dict set leaf_paths [$leaf_net getName] [clock_path $leaf_net]
      }
    }
  }
  set remaining [lrange $flops 1 end-1]
  set current [lindex $flops 0]
  set order [list $current]
  while {[llength $remaining]} {
    lassign [dict get $leaf_of $current] upper leaf
    set candidates {}
    if {[dict exists $by_leaf $leaf]} {
      set candidates [dict get $by_leaf $leaf]
    }
    set leaving [expr {[llength $candidates] == 0}]
    if {[llength $candidates] == 0 && [dict exists $by_upper $upper]} {
      set candidates [dict get $by_upper $upper]
    }
    set parent [dict get $parent_of $current]
    if {[llength $candidates] == 0 && $scan_sibling_leaves && [dict exists $by_parent $parent]} {
      set candidates [dict get $by_parent $parent]
    }
    if {[llength $candidates] == 0} {
      set candidates $remaining
    }
    lassign [$current getLocation] x y
    set best ""
    set best_distance 1e18
    set distances {}
    foreach flop $candidates {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      lappend distances $distance
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$leaving && $scan_by_tree} {
      set reach [expr {$best_distance + $cts_scan_shared_reach * $dbu}]
      set here [dict get $leaf_paths [[[$current findITerm CLK] getNet] getName]]
      set best_shared -1
      foreach flop $candidates distance $distances {
        if {$distance > $reach} {
          continue
        }
        set shared [shared_depth $here [dict get $leaf_paths [[[$flop findITerm CLK] getNet] getName]]]
        if {$shared > $best_shared || ($shared == $best_shared && $distance < $chosen_distance)} {
          set best $flop
          set best_shared $shared
          set chosen_distance $distance
        }
      }
    }
    set current $best
    lappend order $current
    set remaining [lsearch -all -inline -not -exact $remaining $current]
    lassign [dict get $leaf_of $current] upper leaf
    dict set by_leaf $leaf [lsearch -all -inline -not -exact [dict get $by_leaf $leaf] $current]
    dict set by_upper $upper [lsearch -all -inline -not -exact [dict get $by_upper $upper] $current]
    set parent [dict get $parent_of $current]
    dict set by_parent $parent [lsearch -all -inline -not -exact [dict get $by_parent $parent] $current]
  }
  lappend order $last

  set previous_net $chain_in
  set previous_leaf ""
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set leaf [lindex [clock_leaves $flop] 1]
    if {$previous_leaf ne "" && $previous_leaf ne $leaf} {
      incr cross_after
    }
    set previous_leaf $leaf
    puts $out [join [list $chain $position [$flop getName] [dict get $domains $flop]] "\t"]
    incr position
  }
}
close $out
puts "scan chains: links between leaves $cross_before before, $cross_after after"

# Buffers that drove only scan links before are left without loads
set removed 1
set dangling 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [string match clk* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dangling
      set removed 1
    }
  }
}
puts "scan chains: $dangling buffers without loads removed"

detailed_placement
global_connect

# Propagated clocks, then repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_test_controls
estimate_parasitics -placement

set report_name 4_1_cts_before_repair
source flow/route_report.tcl

slow_launching_registers $repair_hold_margin

repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold $repair_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_name 4_1_cts
source flow/route_report.tcl

write_db $build_dir/4_1_cts.odb
write_def $build_dir/4_1_cts.def

# Cell budget
# Where the settings give one, the flow stops here if a class of cells is over its budget, or if the
# placed cells and the reserve for the routed stages' hold and repair cells pass the ceiling.
if {[info exists cell_budget]} {
  set settings_file [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
  set failed [catch {exec python3 scripts/cell_budget.py --def $build_dir/4_1_cts.def --settings $settings_file \
    --report $build_dir/reports/4_1_cell_budget.rpt 2>@1} output]
  puts $output
  if {$failed} {
    error "cell budget after the clock tree: $output"
  }
}
