# register	clock	change
u_cdc.row_seen_q	clk	added
u_cdc.u_row_seen_sync.stage1_q	pclk	added
u_cdc.u_row_seen_sync.stage2_q	pclk	added
u_apb.rdata_q[2]	pclk	next state
