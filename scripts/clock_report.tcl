# Clock tree of one clock on a routed DEF: levels, masters, leaf fanout, wire and insertion delay

source flow/settings.tcl

set report_lines {}
proc say {line} {
  lappend ::report_lines $line
  puts $line
}

proc finish {code} {
  if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set handle [open $::env(CLOCK_REPORT) w]
    puts $handle [join $::report_lines \n]
    close $handle
  }
  exit $code
}

proc fail {message} {
  say "clock report: FAIL $message"
  finish 1
}

proc plain {name} {
  string map {\\ {}} $name
}

proc histogram {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  return $counts
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

foreach name {CLOCK_DEF CLOCK_CORNER FUNC_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set clock [expr {[info exists ::env(REPORT_CLOCK)] ? $::env(REPORT_CLOCK) : "clk"}]
if {![file readable $def]} {
  fail "cannot read $def"
}
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {fail "corner $corner is neither slow nor fast"}
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_def $def} message]} {
  fail "cannot read $def: $message"
}
# The reader passes over some malformed lines with a warning, so the counts of the DEF's sections
# are held against what it created
set block [ord::get_db_block]
set special [llength [lsearch -all [lmap net [$block getNets] {$net isSpecial}] 1]]
foreach {section created} [list COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] \
                               NETS [expr {[llength [$block getNets]] - $special}] SPECIALNETS $special] {
  if {![catch {exec grep -m1 -E "^$section \[0-9\]+ ;" $def} line] && [lindex $line 1] != $created} {
    fail "$def declares [lindex $line 1] in $section and the reader took $created"
  }
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FUNC_SDC)} message]} {
  fail "cannot read the constraints on $def: $message"
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    fail "cannot read $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Walk the tree from the port through buffers, inverters and the clock pins of clock gates
set bterm [$block findBTerm $clock]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  fail "no port $clock in $def"
}
set frontier [list [list [$bterm getNet] 0 port 0]]
set tree_cells {}
set visited [dict create]
set net_level [dict create]
set sinks {}
while {[llength $frontier]} {
  set frontier [lassign $frontier item]
  lassign $item net level driver gated
  dict set net_level [$net getName] $level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF|fakeram)} $master]} {
      lappend sinks [list "[plain [$inst getName]]/$pin" $master $level $driver $gated]
      continue
    }
    if {([string match ICG* $master] && $pin ne "CLK") || [dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    lappend tree_cells [list [plain [$inst getName]] $master [expr {$level + 1}]]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [list [$out getNet] [expr {$level + 1}] [plain [$inst getName]] \
          [expr {$gated || [string match ICG* $master]}]]
      }
    }
  }
}
if {![llength $sinks]} {
  fail "no register clock pin below the port $clock"
}

# Arrivals at every register clock pin of the clock, which must be the pins that the walk found
if {[catch {get_clocks $clock} clock_object] || ![llength $clock_object]} {
  fail "no clock $clock in the constraints"
}
set arrival [dict create]
foreach pin [all_registers -clock $clock_object -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set arrival [plain [get_full_name $pin]] $value
}
foreach sink $sinks {
  if {![dict exists $arrival [lindex $sink 0]]} {
    fail "the walk reached [lindex $sink 0], which the timer does not clock by $clock"
  }
}
if {[dict size $arrival] != [llength $sinks]} {
  fail "the walk reached [llength $sinks] clock pins and the timer clocks [dict size $arrival] by $clock"
}

say "clock $clock at $corner, $def"
say "parasitics $parasitics"
set registers [lsearch -all -inline -not -regexp $sinks {fakeram}]
set srams [lsearch -all -inline -regexp $sinks {fakeram}]
say "clock pins [llength $sinks]: registers [llength $registers], SRAMs [llength $srams]"
say "tree cells [llength $tree_cells]"
set gated_registers [llength [lsearch -all -index 4 $registers 1]]
say [format "registers behind a clock gate %d (%.1f %%)" $gated_registers [expr {100.0 * $gated_registers / max(1, [llength $registers])}]]

say ""
say "levels (buffers, inverters and clock gates from the port to the clock pin)"
say [format "  %-6s %9s %6s" level registers SRAMs]
set register_levels [histogram [lmap sink $registers {lindex $sink 2}]]
set sram_levels [histogram [lmap sink $srams {lindex $sink 2}]]
foreach level [lsort -integer [lsort -unique [concat [dict keys $register_levels] [dict keys $sram_levels]]]] {
  set count_registers [expr {[dict exists $register_levels $level] ? [dict get $register_levels $level] : 0}]
  set count_srams [expr {[dict exists $sram_levels $level] ? [dict get $sram_levels $level] : 0}]
  say [format "  %-6d %9d %6d" $level $count_registers $count_srams]
}

# Wire of the nets driven at each level, from the routed DEF
set wire_file [file tempfile wire_path]
close $wire_file
set net_names [lmap name [dict keys $net_level] {string map {[ \\[ ] \\]} $name}]
report_wire_length -net $net_names -detailed_route -file $wire_path
set wire_by_level [dict create]
set wire_nets 0
set handle [open $wire_path]
foreach line [split [read $handle] \n] {
  if {[regexp {^drt: (\S+) (\S+) \d+} $line -> name length]} {
    incr wire_nets
    set level [dict get $net_level $name]
    if {![dict exists $wire_by_level $level]} {
      dict set wire_by_level $level 0.0
    }
    dict set wire_by_level $level [expr {[dict get $wire_by_level $level] + $length}]
  }
}
close $handle
file delete $wire_path
if {$wire_nets != [dict size $net_level]} {
  fail "wire length read for $wire_nets of [dict size $net_level] clock nets"
}

say ""
say "cells by level and master, and the wire of the nets that they drive (um; level 0 is the port)"
set masters [dict create]
foreach cell $tree_cells {
  lassign $cell name master level
  dict set masters $level $master [expr {[dict exists $masters $level $master] ? [dict get $masters $level $master] + 1 : 1}]
}
say [format "  %-6s %-24s %6s %10s" level master cells wire]
say [format "  %-6d %-24s %6s %10.1f" 0 port "" [dict get $wire_by_level 0]]
set total_wire 0.0
foreach length [dict values $wire_by_level] {
  set total_wire [expr {$total_wire + $length}]
}
foreach level [lsort -integer [dict keys $masters]] {
  set first 1
  foreach master [lsort [dict keys [dict get $masters $level]]] {
    set wire [expr {$first && [dict exists $wire_by_level $level] ? [format %.1f [dict get $wire_by_level $level]] : ""}]
    say [format "  %-6s %-24s %6d %10s" [expr {$first ? $level : ""}] $master [dict get $masters $level $master] $wire]
    set first 0
  }
}

say [format "  %-6s %-24s %6d %10.1f" all "" [llength $tree_cells] $total_wire]

say ""
say "leaf fanout (registers per cell that drives register clock pins)"
set fanout [dict create]
foreach sink $registers {
  dict incr fanout [lindex $sink 3]
}
lassign [spread [dict values $fanout]] smallest mean largest
say [format "  leaf drivers %d, registers per driver min %d, mean %.1f, max %d" [dict size $fanout] $smallest $mean $largest]
set bins [histogram [dict values $fanout]]
foreach count [lsort -integer [dict keys $bins]] {
  say [format "  %3d registers %5d drivers" $count [dict get $bins $count]]
}
set kinds [dict create]
foreach driver [dict keys $fanout] {
  set inst [$block findInst $driver]
  set kind [expr {$inst eq "NULL" ? "port" : [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]}]
  dict incr kinds $kind
}
say "  leaf drivers by master: [join [lmap {kind count} $kinds {string cat "$kind $count"}] {, }]"

say ""
say "insertion delay at $corner (max rise arrival, ps)"
set arrivals {}
foreach sink $sinks {
  lappend arrivals [list [dict get $arrival [lindex $sink 0]] {*}$sink]
}
set arrivals [lsort -real -index 0 $arrivals]
foreach {label group} [list registers [lsearch -all -inline -not -regexp $arrivals fakeram] \
                            SRAMs [lsearch -all -inline -regexp $arrivals fakeram] all $arrivals] {
  if {![llength $group]} {
    continue
  }
  lassign [spread [lmap item $group {lindex $item 0}]] earliest mean latest
  say [format "  %-10s %6d pins, min %.1f, mean %.1f, max %.1f, skew %.1f" $label [llength $group] \
    $earliest $mean $latest [expr {$latest - $earliest}]]
}

say ""
say "latest 10 clock pins (ps, level, leaf driver)"
foreach item [lrange [lreverse $arrivals] 0 9] {
  lassign $item value pin master level driver
  say [format "  %6.1f  %-54s %2d  %s" $value $pin $level $driver]
}
say "earliest 10 clock pins"
foreach item [lrange $arrivals 0 9] {
  lassign $item value pin master level driver
  say [format "  %6.1f  %-54s %2d  %s" $value $pin $level $driver]
}
finish 0
