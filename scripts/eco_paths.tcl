# Worst setup and hold paths through the spare cells that a metal-only change used, at one corner,
# from final.v and the flow's SPEF under the functional constraints. With ECO_SLACK set, the setup
# slack and latest arrival of every net of the build instead, from which the ECO patch keeps its taps
# off the base's critical paths and its critical joins short.

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]

proc fail {message} {
  puts "eco paths: FAIL $message"
  exit 1
}

set slack_list [expr {[info exists ::env(ECO_SLACK)] ? $::env(ECO_SLACK) : ""}]
foreach name [concat {BUILD_DIR ECO_CORNER FUNC_SDC} [expr {$slack_list eq "" ? "ECO_SPARES" : ""}]] {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set build_dir $::env(BUILD_DIR)
set corner $::env(ECO_CORNER)
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {fail "corner $corner is neither slow nor fast"}
}
set netlist $build_dir/final.v
set spef $build_dir/final_$corner.spef
foreach file [concat $libs [list $netlist $spef $::env(FUNC_SDC)]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design tpe} message]} {
  fail "cannot link $netlist: $message"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Slack and latest arrival of each net at its driver, an output pin or an input port
proc timing_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.1f $value]
}

if {$slack_list ne ""} {
  set out [open $slack_list.tmp w]
  puts $out "# net\tsetup slack in ps at $corner\tlatest arrival in ps"
  set drivers {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    # An open output has the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      lappend drivers [get_full_name $net] $pin
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    lappend drivers [get_full_name $port] $port
  }
  set count 0
  # Ports have no arrival property, and their arrival is left unknown
  foreach {net driver} $drivers {
    if {[catch {expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}} arrival]} {
      set arrival inf
    }
    puts $out "$net\t[timing_value [get_property $driver slack_max]]\t[timing_value $arrival]"
    incr count
  }
  close $out
  if {!$count} {
    fail "no net of $netlist has a driver"
  }
  file rename -force $slack_list.tmp $slack_list
  puts "eco paths: setup slack and arrival of $count nets at $corner written to $slack_list"
  exit 0
}

# Used spares from the spare view: the last column names their nets, or says free
if {![file readable $::env(ECO_SPARES)]} {
  fail "cannot read $::env(ECO_SPARES)"
}
set used {}
set spares [open $::env(ECO_SPARES)]
while {[gets $spares line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 8} {
    fail "unread spare line: $line"
  }
  if {[lindex $fields 7] ne "free"} {
    lappend used [lindex $fields 0]
  }
}
close $spares
if {![llength $used]} {
  fail "$::env(ECO_SPARES) marks no spare as used"
}

# On a block that carries an earlier change, ECO_CHANGE_SPARES (the patch's spares_used.tsv) keeps the
# spares of this change alone
if {[info exists ::env(ECO_CHANGE_SPARES)]} {
  if {![file readable $::env(ECO_CHANGE_SPARES)]} {
    fail "cannot read $::env(ECO_CHANGE_SPARES)"
  }
  set change {}
  set listed [open $::env(ECO_CHANGE_SPARES)]
  while {[gets $listed line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set name [lindex [split $line "\t"] 0]
    if {[lsearch -exact $used $name] < 0} {
      fail "$name of $::env(ECO_CHANGE_SPARES) is not a used spare of $::env(ECO_SPARES)"
    }
    lappend change $name
  }
  close $listed
  if {![llength $change]} {
    fail "$::env(ECO_CHANGE_SPARES) names no spare"
  }
  set used $change
}

# Paths through the outputs of the used cells, flops included, and paths that end at the data and
# scan inputs of the used flops, which run through no output of a used cell where a base net or a
# chain link feeds the flop directly
set pins [get_pins -quiet [lmap name $used {string cat $name /*}] -filter "direction == output"]
if {![llength $pins]} {
  fail "none of the [llength $used] used spares has an output pin in $netlist"
}
set flop_inputs {}
foreach name $used {
  if {[llength [get_pins -quiet $name/SI]]} {
    set data [get_pins -quiet $name/D]
    if {![llength $data]} {
      fail "used spare $name has a scan input and no D pin"
    }
    lappend flop_inputs $data [get_pins $name/SI]
  }
}
puts "eco paths: [llength $used] used spares, [llength $pins] output pins, corner $corner"

# One path comes back for each path group: the worst of them is the worst of all
proc worst_path {paths} {
  set worst [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $worst slack]} {
      set worst $candidate
    }
  }
  return $worst
}

set summary {}
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    fail "no $check path runs through a used spare"
  }
  set path [worst_path $paths]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "eco paths: worst $check through a used spare at $corner [format %.1f $slack] ps, $start to $end"
  report_checks -from [get_property $path startpoint] -through $pins -to [get_property $path endpoint] \
    -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1
  set worst $slack
  if {[llength $flop_inputs]} {
    set paths [find_timing_paths -to $flop_inputs -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      fail "no $check path ends at a used spare flop"
    }
    set path [worst_path $paths]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts "eco paths: worst $check into a used spare flop at $corner [format %.1f $slack] ps, $start to $end"
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1
    set worst [expr {min($worst, $slack)}]
  }
  lappend summary $check [format %.1f $worst]
}
puts "eco paths: corner $corner [join $summary { }] ps"
puts "eco paths: block corner $corner setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]] ps"
