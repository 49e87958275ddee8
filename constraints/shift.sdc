# tpe scan shift mode, both clocks from the tester. Times in ps, loads in fF.

# Clocks
source [file join [file dirname [info script]] tpe_grade.sdc]
set clk_period 10000.0
set pclk_period 10000.0

# Test controls
# Shift mode: every flop takes SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
# Test mode selects the scan paths that the RTL muxes.
set_case_analysis 1 [get_ports scan_mode]

# The functional ports keep their budgets from the shared file. Only the
# scan paths matter here, and at 10 ns those budgets are easily met.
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
