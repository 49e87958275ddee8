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
}

# Hold repair alone takes the kit's hold cells, so that no port buffer or setup repair picks a delay cell
proc repair_hold {margin args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $hold_cells
}
