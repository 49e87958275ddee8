# Worst setup and hold paths through the spare cells that a metal-only change used, at one corner,
# from final.v and the flow's SPEF under the functional constraints

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]

proc fail {message} {
  puts "eco paths: FAIL $message"
  exit 1
}

foreach name {BUILD_DIR ECO_CORNER ECO_SPARES FUNC_SDC} {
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
foreach file [concat $libs [list $netlist $spef $::env(FUNC_SDC) $::env(ECO_SPARES)]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Used spares from the spare view: the last column names their nets, or says free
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

foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design tpe} message]} {
  fail "cannot link $netlist: $message"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Paths through the outputs of the used cells, flops included
set pins [get_pins -quiet [lmap name $used {string cat $name /*}] -filter "direction == output"]
if {![llength $pins]} {
  fail "none of the [llength $used] used spares has an output pin in $netlist"
}
puts "eco paths: [llength $used] used spares, [llength $pins] output pins, corner $corner"
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    fail "no $check path runs through a used spare"
  }
  # One path comes back for each path group: the worst of them is the worst of all
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "eco paths: worst $check through a used spare at $corner [format %.1f $slack] ps, $start to $end"
  report_checks -from [get_property $path startpoint] -through $pins -to [get_property $path endpoint] \
    -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
