# register	clock	change
u_cdc.status_hold_flags_q[0]	clk	enable
u_cdc.status_hold_flags_q[1]	clk	enable
u_cdc.status_hold_flags_q[2]	clk	enable
u_cdc.status_hold_flags_q[3]	clk	enable
u_cdc.status_hold_flags_q[4]	clk	enable
u_cdc.status_hold_rows_q[0]	clk	enable
u_cdc.status_hold_rows_q[1]	clk	enable
u_cdc.status_hold_rows_q[2]	clk	enable
u_cdc.status_hold_rows_q[3]	clk	enable
u_cdc.status_hold_rows_q[4]	clk	enable
u_cdc.status_hold_rows_q[5]	clk	enable
u_cdc.status_hold_rows_q[6]	clk	enable
u_cdc.status_hold_rows_q[7]	clk	enable
u_cdc.status_hold_rows_q[8]	clk	enable
u_cdc.status_hold_rows_q[9]	clk	enable
u_cdc.status_hold_rows_q[10]	clk	enable
u_cdc.status_hold_rows_q[11]	clk	enable
u_cdc.status_hold_rows_q[12]	clk	enable
u_cdc.status_hold_rows_q[13]	clk	enable
u_cdc.status_hold_rows_q[14]	clk	enable
u_cdc.status_hold_rows_q[15]	clk	enable
