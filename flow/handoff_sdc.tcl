# Hand-off SDC of one mode at one corner, and its check against the mode's own constraints

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set step $::env(HANDOFF_STEP)
set handoff_sdc $::env(HANDOFF_SDC)
set figures_file $::env(HANDOFF_FIGURES)
lassign [split $::env(HANDOFF_CASE) _] mode corner

switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {error "corner $corner is neither slow nor fast"}
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $build_dir/final.v
link_design tpe
read_spef $build_dir/final_$corner.spef

# Worst setup and hold, and the worst slack through every port
proc timing_figures {} {
  set figures [dict create setup [worst_slack -max] hold [worst_slack -min]]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    dict set figures "$name setup" [get_property $port slack_max]
    dict set figures "$name hold" [get_property $port slack_min]
  }
  return $figures
}

# Early or late arrival of the rising clock at a register clock pin, in ps
proc pin_arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "no $side clock arrival at $pin"
  }
  return $value
}

# A port delay counted from a reference pin becomes a number: the pin's arrival on the same side
# (late for -max, early for -min) is added to an input delay and taken from an output delay.
proc fixed_delay {line} {
  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*?) ?-reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  if {![regexp $pattern $line -> command value options pin ports]} {
    return [list $line]
  }
  if {[string match "*-clock_fall*" $options]} {
    error "a falling reference edge is not handled: $line"
  }
  if {[regexp {(^| )-min( |$)} $options]} {
    set sides min
  } elseif {[regexp {(^| )-max( |$)} $options]} {
    set sides max
  } else {
    set sides {min max}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set number [format %.4f [expr {$value + $sign * [pin_arrival $pin $side]}]]
    set words $options
    if {[llength $sides] > 1} {
      append words " -$side"
    }
    lappend lines "$command $number $words$ports"
  }
  return $lines
}

if {$step eq "write"} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)

  set raw_sdc $handoff_sdc.raw
  write_sdc $raw_sdc
  set channel [open $raw_sdc]
  set raw_lines [split [read $channel] "\n"]
  close $channel
  file delete $raw_sdc

  # Clock arrivals named in the header
  set references [dict create]
  foreach line $raw_lines {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }

  set out [open $handoff_sdc w]
  puts $out "# tpe hand-off constraints, $mode mode, $corner corner. Times in ps, loads in fF."
  puts $out "# Written by flow/handoff_sdc.tcl from $::env(MODE_SDC) and the routed block"
  puts $out "# (final.v, final_$corner.spef). Do not edit: rebuild with 'make views'. The reasons for"
  puts $out "# the case analysis and the exceptions below are written in $::env(MODE_SDC) and"
  puts $out "# constraints/tpe_common.sdc."
  puts $out "#"
  puts $out "# Port budgets count from the clock arrival at the registers, given here as numbers for"
  puts $out "# this corner. The arrival is that of the register nearest the mean:"
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      puts $out [format "#   %-5s %s, early %.2f, late %.2f" $clock $pin \
        [pin_arrival $pin min] [pin_arrival $pin max]]
    }
  }
  # The timer's own header, with its date, ends at current_design
  set first [lsearch -glob $raw_lines "current_design *"]
  if {$first < 0} {
    error "no current_design line in the written SDC"
  }
  foreach line [lrange $raw_lines [expr {$first + 1}] end] {
    foreach fixed [fixed_delay $line] {
      puts $out $fixed
    }
  }
  close $out

  set out [open $figures_file w]
  dict for {key value} [timing_figures] {
    puts $out "$key\t$value"
  }
  close $out
  puts "hand-off SDC written: $handoff_sdc"
  exit
}

if {$step ne "check"} {
  error "HANDOFF_STEP $step is neither write nor check"
}

# The check reads the hand-off SDC alone and must find the figures of the mode's own constraints
read_sdc $handoff_sdc
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  error "the hand-off SDC defined the budget helper's commands"
}

set reference [dict create]
set channel [open $figures_file]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line "\t"] key value
  dict set reference $key $value
}
close $channel

set figures [timing_figures]
if {[lsort [dict keys $figures]] ne [lsort [dict keys $reference]]} {
  error "the hand-off SDC times other ports than the mode's constraints"
}

set tolerance 0.01
set largest 0.0
set worst_key ""
dict for {key value} $figures {
  set original [dict get $reference $key]
  if {$value eq $original} {
    continue
  }
  if {![string is double -strict $value] || ![string is double -strict $original]} {
    error "$key: $value with the hand-off SDC, $original with the mode's constraints"
  }
  set gap [expr {abs($value - $original)}]
  if {$gap > $largest} {
    set largest $gap
    set worst_key $key
  }
}

set port_count [expr {([dict size $figures] - 2) / 2}]
set verdict [expr {$largest <= $tolerance ? "PASS" : "FAIL"}]
set out [open $::env(HANDOFF_REPORT) w]
puts $out [format "%s %s: worst setup %.2f ps, worst hold %.2f ps with the mode's constraints;\
  %.2f and %.2f with the hand-off SDC; %d ports compared, largest gap %.3f ps%s: %s" \
  $mode $corner [dict get $reference setup] [dict get $reference hold] \
  [dict get $figures setup] [dict get $figures hold] $port_count $largest \
  [expr {$worst_key eq "" ? "" : " ($worst_key)"}] $verdict]
close $out
if {$verdict ne "PASS"} {
  error "hand-off SDC of $mode at $corner differs from the mode's constraints by $largest ps at $worst_key"
}
