# register	clock	change	spare
r9_q	clk	added	spare_c00_flop_0
