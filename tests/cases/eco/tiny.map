# register	clock	change
r1_q	clk	added
r2_q	clk	next state
