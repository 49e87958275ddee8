# Gate after global placement: constraints, macros and supplies

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set report_file $::env(CHECK_REPORT)
set faults {}

foreach lib $placement_libs {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Every name in the SDC must match something. Each query is run once per
# pattern, so one dead pattern in a list does not hide behind the others.
namespace eval strict {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query ::strict::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    set of_objects 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {$word eq "-of_objects"} {
        set of_objects 1
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {!$of_objects && "-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [::strict::QUERY -quiet {*}$options $pattern]]} {
          lappend ::faults "sdc: QUERY $pattern matches nothing"
        }
      }
    }
    return [::strict::QUERY {*}$args]
  }]
}

read_sdc $::env(FUNC_SDC)

# Unconstrained endpoints, inputs without delay, unclocked registers, loops
set setup_file $report_file.setup
check_setup -verbose > $setup_file
set channel [open $setup_file]
set setup_text [read $channel]
close $channel
file delete $setup_file
foreach line [split $setup_text "\n"] {
  if {[string match Warning* $line]} {
    lappend faults "timing: [string trim $line]"
  }
}

# Macros: placed, fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set symmetric [expr {[[$inst getMaster] getSymmetryR90] ? {R0 R90 R180 R270 MX MY MXR90 MYR90} : {R0 R180 MX MY}}]
  if {$orient ni $symmetric} {
    lappend faults "macro: $name has orientation $orient, which its LEF does not allow"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend faults "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {![llength $macros]} {
  lappend faults "macro: the design has no SRAM"
}

# Supplies: every supply pin on a net, and every supply net on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getSWires]]} {
    lappend faults "supply: net [$net getName] has no grid"
    continue
  }
  # Cells are not on their rows before legalisation, so the grid is checked
  # with the SRAM pins alone.
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend faults "supply: net [$net getName]: $message"
  }
}

# Report
set channel [open $report_file w]
puts $channel "check after global placement of [$block getName]: [llength $faults] faults"
foreach fault $faults {
  puts $channel $fault
}
close $channel
foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  puts "check after global placement failed with [llength $faults] faults"
  exit 1
}
puts "check after global placement passed"
