# tpe functional mode. Times in ps, loads in fF.

# Clocks
source [file join [file dirname [info script]] tpe_grade.sdc]
set clk_period $core_period
set pclk_period 10000.0

# Test controls
# Scan is off: flops take D and clock gates follow their enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the RTL's test muxes stay functional.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] tpe_common.sdc]

# Scan ports
# The chains also run in functional mode, where SI keeps its setup and hold
# checks while SE is low. We time the scan ports at the pixel port's 375 ps
# against their chain's clock, so their endpoints stay constrained and get
# hold repair.
set_input_delay  {*}$clk_outside  -max 375.0 $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0.0   $clk_scan_in
set_output_delay {*}$clk_outside  -max 375.0 $clk_scan_out
set_output_delay {*}$clk_outside  -min 0.0   $clk_scan_out
set_input_delay  {*}$pclk_outside -max 375.0 $pclk_scan_in
set_input_delay  {*}$pclk_outside -min 0.0   $pclk_scan_in
set_output_delay {*}$pclk_outside -max 375.0 $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0   $pclk_scan_out
