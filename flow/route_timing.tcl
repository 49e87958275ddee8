# Database of $stage_input with two-corner timing, for the stages from the clock tree on

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

read_db $stage_input

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(FUNC_SDC)

source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_min-$route_signal_max -clock $route_clock_min-$route_clock_max

# Scan paths in the repairs
# The functional SDC holds scan_en and scan_mode at 0. A clock gate whose test enable is held passes
# no edge in the timer, and the shift paths (SI pins, the reset bypass) go untimed. The repairs
# therefore run with both free, and sign-off holds them in each of its modes.
# In capture mode scan_en switches between shift and capture, and the tester may change it from the
# mean clock arrival on, so its hold at every SE pin is repaired here as capture times it.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set scan_enable [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 $scan_enable
  set_input_delay {*}[at_mean_arrival pclk] -min 0.0 -add_delay $scan_enable
  sram_hold_uncertainty
}

# Where the settings give sram_hold_uncertainty, the repairs time hold at the SRAM clock pins with that
# uncertainty instead of the SDC's, since sign-off reads the SRAM input hold from the typical-only
# view below the flow's own figure. The sign-off and the hand-off constraints keep the SDC's.
proc sram_hold_uncertainty {} {
  global sram_hold_uncertainty sram_master
  if {![info exists sram_hold_uncertainty]} {
    return
  }
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram_master" *] -filter "lib_pin_name == clk"]
  if {[llength $pins] == 0} {
    error "no clock pin of a $sram_master to time with its own hold uncertainty"
  }
  set_clock_uncertainty -hold $sram_hold_uncertainty $pins
}

# Slower launching registers
# A register-to-register or scan link with no logic between the two registers has only the launching
# register's clock-to-output delay against the hold margin, and where the two leaves share little of
# the tree, the derate on the rest takes it (on the first builds of release 1.6 most hold cells went
# to such endpoints: weight shadow and active registers, the broadcast and drain registers, and the
# links between leaves of the scan chains). Before each hold repair, every launching register short
# of the margin whose every path has cts_slow_launch_setup ps of setup to spare takes the RVT master
# of its size, whose clock-to-output delay is longer. The masters of one size share their footprint
# and pins, so nothing moves and no wire changes. Repairs never choose RVT, and setup repair may take
# one back.
proc slow_launching_registers {margin} {
  global cts_slow_launch_setup
  if {![info exists cts_slow_launch_setup]} {
    return
  }
  set db [ord::get_db]
  set slowed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFHx[1-4])_ASAP7_75t_L$} [[$inst getMaster] getName] all size]} {
      continue
    }
    set output [get_pins -quiet [$inst getName]/QN]
    if {$output eq ""} {
      continue
    }
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      continue
    }
    if {$hold < $margin && $setup >= $cts_slow_launch_setup} {
      $inst swapMaster [$db findMaster ${size}_ASAP7_75t_R]
      incr slowed
    }
  }
  puts "slower launching registers: $slowed registers to RVT"
}

# Hold repair alone takes the kit's hold cells, so that no port buffer or setup repair picks a delay cell
proc repair_hold {margin args} {
  global hold_cells hold_repair_dont_use
  unset_dont_use $hold_cells
  if {[info exists hold_repair_dont_use]} {
    set_dont_use $hold_repair_dont_use
  }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[info exists hold_repair_dont_use]} {
    unset_dont_use $hold_repair_dont_use
  }
  set_dont_use $hold_cells
}
