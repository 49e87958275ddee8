# Hand-off SDC that still leans on the sign-off install. Times in ps.
create_clock -name clk -period 937.5 [get_ports clk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 375.0 [get_ports pix_tvalid]
set_input_delay {*}$clk_outside -min 0.0 [get_ports pix_tvalid]
