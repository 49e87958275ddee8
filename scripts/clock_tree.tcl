# Clock insertion delay and skew per clock at one corner, from a DEF and, once routed, its SPEF

source flow/settings.tcl

proc fail {message} {
  puts "clock tree: FAIL $message"
  exit 1
}

foreach name {CLOCK_DEF CLOCK_CORNER FUNC_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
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
} else {
  estimate_parasitics -placement
}

# Registers on port paths
set port_registers {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] in {clk pclk}} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [get_ports * -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

set failed 0
foreach clock {clk pclk} {
  set period [get_property [get_clocks $clock] period]
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $pins]} {
    fail "no register clock pin of $clock"
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  # Registers on port paths must lie within 5 % of the period or 30 ps of the mean, whichever is
  # larger, as sign-off holds them on this kit
  set bar [expr {max(0.05 * $period, 30.0)}]
  set worst_offset 0.0
  set worst_pin ""
  set over 0
  set counted 0
  foreach item $arrivals {
    lassign $item arrival pin
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $port_registers $inst]} {
      continue
    }
    incr counted
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $bar} {
      incr over
    }
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_pin $pin
    }
  }

  set skew_ok [expr {$skew <= $cts_skew_limit}]
  set ports_ok [expr {$over == 0}]
  puts [format "clock %s at %s: %d clock pins, insertion delay mean %.1f ps (%.1f to %.1f)" \
    $clock $corner [llength $arrivals] $mean $earliest $latest]
  puts [format "  skew %.1f ps, limit %.1f: %s (earliest %s, latest %s)" $skew $cts_skew_limit \
    [expr {$skew_ok ? "PASS" : "FAIL"}] $earliest_pin $latest_pin]
  puts [format "  port registers %d, farthest %.1f ps from the mean, limit %.1f: %s (%s; %d over)" \
    $counted $worst_offset $bar [expr {$ports_ok ? "PASS" : "FAIL"}] $worst_pin $over]
  if {!$skew_ok || !$ports_ok} {
    set failed 1
  }
}
if {$failed} {
  puts "clock tree: FAIL"
  exit 1
}
puts "clock tree: PASS"
