# register	clock	change
u_apb.rdata_q[5]	pclk	next state
u_cdc.flags_q[5]	clk	added
u_cdc.status_flags_q[5]	pclk	added
u_cdc.status_hold_flags_q[5]	clk	added
u_drain.round_under_q[0]	clk	added
u_drain.round_under_q[1]	clk	added
u_drain.round_under_q[2]	clk	added
u_drain.round_under_q[3]	clk	added
