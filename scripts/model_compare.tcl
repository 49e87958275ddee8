# Port timing of the Liberty model beside that of the routed block, one subject and corner a session

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set out_dir $::env(MODEL_COMPARE_DIR)
set step $::env(MODEL_STEP)

# One port of each interface, in and out
set compared_ports {
  pixel     pix_tvalid   pix_tready
  parameter prm_tvalid   prm_tready
  token     tok_tready   tok_tvalid
  APB       apb_psel     apb_pready
  scan      scan_in[0]   scan_out[0]
}
set corners {slow fast}
set subjects {model block}

# Table of the four sessions
if {$step eq "table"} {
  set figures [dict create]
  foreach corner $corners {
    foreach subject $subjects {
      set path $out_dir/${subject}_$corner.txt
      if {![file exists $path]} {
        error "no figures of the $subject at $corner ($path)"
      }
      set channel [open $path]
      foreach line [split [string trim [read $channel]] "\n"] {
        lassign [split $line "\t"] port check value
        dict set figures $corner $subject "$port $check" $value
      }
      close $channel
    }
  }

  set out [open $::env(MODEL_COMPARE_REPORT) w]
  puts $out "# Liberty models (views/tpe_slow.lib, views/tpe_fast.lib) against the routed block (final.v with"
  puts $out "# final_<corner>.spef), both under the hand-off SDC of func mode at that corner."
  puts $out "# Times in ps from the clock edge at the block's clock port. Written by scripts/model_compare.tcl."
  puts $out [format "%-10s %-12s %-8s %-6s %9s %9s %9s" interface port check corner model block model-block]
  set over 0
  foreach {interface in_port out_port} $compared_ports {
    foreach {port checks} [list $in_port {setup hold} $out_port {c2o_max c2o_min}] {
      foreach check $checks {
        foreach corner $corners {
          set values {}
          foreach subject $subjects {
            set key "$port $check"
            if {![dict exists $figures $corner $subject $key]} {
              error "no $check of $port for the $subject at $corner"
            }
            lappend values [dict get $figures $corner $subject $key]
          }
          lassign $values model block
          set gap [expr {$model - $block}]
          set note [expr {abs($gap) > 1.0 ? "  over 1 ps" : ""}]
          incr over [expr {$note ne ""}]
          puts $out [format "%-10s %-12s %-8s %-6s %9.2f %9.2f %9.2f%s" $interface $port $check $corner \
            $model $block $gap $note]
        }
      }
    }
  }
  puts $out "$over differences over 1 ps"
  close $out
  exit
}

set subject $::env(MODEL_SUBJECT)
set corner $::env(MODEL_CORNER)
set handoff_sdc $::env(MODEL_SDC)
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {error "corner $corner is neither slow nor fast"}
}
foreach lib $libs {
  read_liberty $lib
}

# The model stands as one instance in a top of the block's own ports
if {$subject eq "model"} {
  read_liberty $build_dir/views/tpe_$corner.lib
  set channel [open $build_dir/final.v]
  set netlist [read $channel]
  close $channel
  set declarations [regexp -all -line -inline {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist]
  if {![llength $declarations]} {
    error "no port declarations in $build_dir/final.v"
  }
  set names {}
  set lines {}
  foreach {all direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  set top $out_dir/model_top_$corner.v
  set channel [open $top w]
  puts $channel "module tpe_model_top ([join $names {, }]);"
  puts $channel [join $lines "\n"]
  puts $channel "  tpe u_model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design tpe_model_top
} elseif {$subject eq "block"} {
  read_verilog $build_dir/final.v
  link_design tpe
  read_spef $build_dir/final_$corner.spef
} else {
  error "subject $subject is neither model nor block"
}
read_sdc $handoff_sdc

# Periods, uncertainties and port delays as the hand-off SDC sets them
set constraints [dict create]
set port_delay {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$}
set channel [open $handoff_sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock value]} {
    dict set constraints period $clock $value
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
    dict set constraints $side $clock $value
  } elseif {[regexp $port_delay $line -> value clock side port]} {
    dict set constraints $side $port [list $value $clock]
  }
}
close $channel
proc constraint {args} {
  global constraints handoff_sdc
  if {![dict exists $constraints {*}$args]} {
    error "no [join $args { of }] in $handoff_sdc"
  }
  return [dict get $constraints {*}$args]
}

# Worst slack of the checks against the port's own clock, crossings and set_max_delay left out
proc port_slack {port side clock} {
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side $direction [get_ports $port] -group_path_count 100 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set end_clock [$path endpoint_clock]
    if {[$path is_path_delay] || $end_clock eq "NULL" || [get_name $end_clock] ne $clock} {
      continue
    }
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side check of $port against $clock"
  }
  return [sta::time_sta_ui $worst]
}

# Setup and hold of an input as a Liberty model states them against the clock port, and the
# latest and earliest clock-to-output of an output
set out [open $out_dir/${subject}_$corner.txt w]
foreach {interface in_port out_port} $compared_ports {
  lassign [constraint max $in_port] delay_max clock
  lassign [constraint min $in_port] delay_min
  set period [constraint period $clock]
  set setup [expr {$period - [constraint setup $clock] - $delay_max - [port_slack $in_port max $clock]}]
  set hold [expr {$delay_min - [constraint hold $clock] - [port_slack $in_port min $clock]}]
  puts $out [join [list $in_port setup [format %.3f $setup]] "\t"]
  puts $out [join [list $in_port hold [format %.3f $hold]] "\t"]

  lassign [constraint max $out_port] delay_max clock
  lassign [constraint min $out_port] delay_min
  set period [constraint period $clock]
  set c2o_max [expr {$period - [constraint setup $clock] - $delay_max - [port_slack $out_port max $clock]}]
  set c2o_min [expr {[port_slack $out_port min $clock] + [constraint hold $clock] - $delay_min}]
  puts $out [join [list $out_port c2o_max [format %.3f $c2o_max]] "\t"]
  puts $out [join [list $out_port c2o_min [format %.3f $c2o_min]] "\t"]
}
close $out
