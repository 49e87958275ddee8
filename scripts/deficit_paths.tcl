# Setup endpoints of clk near or below the goal, with their start and stage depth, for the deficit
# table by unit (scripts/deficit_by_unit.py). Reads a placed database with estimated wires, or a
# routed one with its SPEF.

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]

proc fail {message} {
  puts "deficit paths: FAIL $message"
  exit 1
}

foreach name {DEFICIT_DB DEFICIT_OUT FUNC_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set limit_ps [expr {[info exists ::env(DEFICIT_LIMIT_PS)] ? $::env(DEFICIT_LIMIT_PS) : 100.0}]

foreach lib $slow_libs {
  read_liberty $lib
}
if {[catch {read_db $::env(DEFICIT_DB)} message]} {
  fail "cannot read $::env(DEFICIT_DB): $message"
}
set ::clock_tree_built [expr {[info exists ::env(DEFICIT_SPEF)] ? 1 : 0}]
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

# Wires
if {[info exists ::env(DEFICIT_SPEF)]} {
  read_spef $::env(DEFICIT_SPEF)
} else {
  estimate_parasitics -placement
}

# Every endpoint once, at its worst path
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit_ps]
set out [open $::env(DEFICIT_OUT) w]
puts $out "start\tend\tslack_ps\tcells"
set count 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
      incr cells
    }
  }
  puts $out [format "%s\t%s\t%.1f\t%d" $start $end $slack $cells]
  incr count
}

# The SRAM read paths, which no endpoint may show as its worst: line-bank data into the gather
foreach macro [get_cells -quiet {u_line_banks.g_bank*u_macro}] {
  set reads [get_pins -quiet -of_objects $macro -filter "direction == output"]
  if {![llength $reads]} {
    fail "[get_full_name $macro] has no output pins"
  }
  foreach path [find_timing_paths -path_delay max -from $reads -group_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s\t%s\t%.1f\t%d" $start $end [get_property $path slack] \
      [expr {[llength [get_property $path points]] / 2}]]
  }
}
close $out
puts "deficit paths: $count endpoints at or below $limit_ps ps in $::env(DEFICIT_OUT)"
