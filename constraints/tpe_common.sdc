# tpe constraints shared by the modes, which set core_period, clk_period,
# pclk_period and the case analysis before sourcing this file.

# Clocks
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAM Liberty is typical only, so its delays get 10% and its setup
# checks 10% more. An early derate of its checks would shrink hold, so there
# is none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram_256x128]

# Drive and load of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk: pixel stream
set pix_in  [get_ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser}]
set pix_out [get_ports pix_tready]
set_input_delay  {*}$clk_outside -max 375.0 $pix_in
set_input_delay  {*}$clk_outside -min 0.0   $pix_in
set_output_delay {*}$clk_outside -max 375.0 $pix_out
set_output_delay {*}$clk_outside -min 0.0   $pix_out

# clk: parameter stream
set prm_in  [get_ports {prm_tvalid prm_tdata[*] prm_tlast prm_tuser[*]}]
set prm_out [get_ports prm_tready]
set_input_delay  {*}$clk_outside -max 470.0 $prm_in
set_input_delay  {*}$clk_outside -min 0.0   $prm_in
set_output_delay {*}$clk_outside -max 470.0 $prm_out
set_output_delay {*}$clk_outside -min 0.0   $prm_out

# clk: token stream
set tok_in  [get_ports tok_tready]
set tok_out [get_ports {tok_tvalid tok_tdata[*] tok_tlast}]
set_input_delay  {*}$clk_outside -max 420.0 $tok_in
set_input_delay  {*}$clk_outside -min 0.0   $tok_in
set_output_delay {*}$clk_outside -max 420.0 $tok_out
set_output_delay {*}$clk_outside -min 0.0   $tok_out

# pclk: APB
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 4000.0 $apb_in
set_input_delay  {*}$pclk_outside -min 0.0    $apb_in
set_output_delay {*}$pclk_outside -max 4000.0 $apb_out
set_output_delay {*}$pclk_outside -min 0.0    $apb_out

# Scan chains 0 to 7 are clocked by clk and chain 8 by pclk. The modes give
# their delays.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set pclk_scan_in  [get_ports {scan_in[8]}]
set pclk_scan_out [get_ports {scan_out[8]}]

# Clock domain crossings
# clk and pclk are asynchronous. Every crossing is a two-flop synchroniser or
# data held stable until the handshake returns, so we bound the wire and
# logic delay to one core period and drop the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are asynchronous. In functional mode they feed only the
# two-flop reset synchronisers of both domains, so they get the same bound as
# a crossing. In test mode the synchronisers' bypass takes them on to the
# registers under the same bound. The input delay of 0 only makes the timer
# start paths at the ports.
set resets [get_ports {rst_n presetn}]
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
