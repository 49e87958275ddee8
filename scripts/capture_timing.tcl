# Capture-mode timing of the routed block at one corner, from final.v and the flow's SPEF

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]

proc fail {message} {
  puts "capture timing: FAIL $message"
  exit 1
}

foreach name {BUILD_DIR CAPTURE_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set build_dir $::env(BUILD_DIR)
set corner $::env(CAPTURE_CORNER)
set sdc [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "constraints/capture.sdc"}]
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {fail "corner $corner is neither slow nor fast"}
}
set netlist $build_dir/final.v
set spef $build_dir/final_$corner.spef
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Design
foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design tpe} message]} {
  fail "cannot link $netlist: $message"
}

# Parasitics and constraints
# The timer only warns about a net of the SPEF or a name of the SDC that it
# cannot find, and times on without it, so any warning here fails the run.
proc read_quietly {what command} {
  if {[catch {with_output_to_variable text $command} message]} {
    fail "cannot read $what: $message"
  }
  if {[string trim $text] ne ""} {
    fail "warnings while reading $what:\n[string trim $text]"
  }
}
read_quietly $spef [list read_spef $spef]
set ::clock_tree_built 1
read_quietly $sdc [list read_sdc $sdc]

# Slack
set failed {}
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || $worst > 1e20} {
    fail "no $check path was timed"
  }
  puts [format "capture timing: %s %s worst %.2f ps" $corner $check $worst]
  if {$worst < 0} {
    report_checks -path_delay $side -digits 2 -group_path_count 20 -slack_max 0 -format end
    report_checks -path_delay $side -digits 2 -slack_max 0
    lappend failed $check
  }
}

# scan_en, which only this mode times
set scan_enable [get_ports scan_en]
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -from $scan_enable -path_delay $side] 0]
  if {$path eq ""} {
    fail "no $check path from scan_en was timed"
  }
  puts [format "capture timing: %s scan_en %s worst %.2f ps at %s" $corner $check \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

if {[llength $failed]} {
  fail "$corner: [join $failed { and }] slack below 0"
}
puts "capture timing: $corner PASS"
