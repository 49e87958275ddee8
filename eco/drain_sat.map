# register	clock	change
u_apb.rdata_q[4]	pclk	next state
u_cdc.flags_q[4]	clk	added
u_cdc.status_flags_q[4]	pclk	added
u_cdc.status_hold_flags_q[4]	clk	added
u_drain.add_clip_q[0]	clk	added
u_drain.add_clip_q[1]	clk	added
u_drain.add_clip_q[2]	clk	added
u_drain.add_clip_q[3]	clk	added
u_drain.round_clip_q[0]	clk	added
u_drain.round_clip_q[1]	clk	added
u_drain.round_clip_q[2]	clk	added
u_drain.round_clip_q[3]	clk	added
u_drain.shift_edge_q[0]	clk	added
u_drain.shift_edge_q[1]	clk	added
u_drain.shift_edge_q[2]	clk	added
u_drain.shift_edge_q[3]	clk	added
