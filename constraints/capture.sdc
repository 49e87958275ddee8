# tpe scan capture mode, both clocks from the tester. Times in ps, loads in fF.

# Clocks
source [file join [file dirname [info script]] tpe_grade.sdc]
# Capture runs at the shift period, since at-speed capture is not claimed.
set clk_period 10000.0
set pclk_period 10000.0

# Test controls
# Test mode selects the reset bypass, as in shift.
set_case_analysis 1 [get_ports scan_mode]
# scan_en gets no case analysis. Held at 0 it would leave only paths that
# func and shift already time, and its own switch between shift and capture
# would stay untimed in every mode. Left free, it is timed as a tester input
# below, and every flop's D and SI and both enables of every clock gate are
# timed at the tester's period.

# The resets keep the bound of the shared file and have no hold check.
source [file join [file dirname [info script]] tpe_common.sdc]

# Scan ports
set_input_delay  {*}$clk_outside  -max 4000.0 $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0.0    $clk_scan_in
set_output_delay {*}$clk_outside  -max 4000.0 $clk_scan_out
set_output_delay {*}$clk_outside  -min 0.0    $clk_scan_out
set_input_delay  {*}$pclk_outside -max 4000.0 $pclk_scan_in
set_input_delay  {*}$pclk_outside -min 0.0    $pclk_scan_in
set_output_delay {*}$pclk_outside -max 4000.0 $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0    $pclk_scan_out

# Scan enable
# The tester drives scan_en as it drives scan_in, so it gets the scan ports'
# 4.0 ns against the mean arrival of each clock. It reaches the flops and
# clock gates of both domains.
set scan_enable [get_ports scan_en]
set_input_delay {*}$clk_outside  -max 4000.0 $scan_enable
set_input_delay {*}$clk_outside  -min 0.0    $scan_enable
set_input_delay {*}$pclk_outside -max 4000.0 -add_delay $scan_enable
set_input_delay {*}$pclk_outside -min 0.0    -add_delay $scan_enable
# Each SE pin is timed against the delay of its own domain. The delay against
# the other clock describes the same tester edge, but the timer takes it as a
# crossing and holds it to the crossing bound of one core period, which the 4.0 ns
# budget alone exceeds. We cut those launches.
set_false_path -from [get_clocks clk]  -through $scan_enable -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]
