# net	setup slack in ps at slow	latest arrival in ps
a	inf	inf
b	inf	inf
c	inf	inf
clk	inf	inf
scan_en	inf	inf
_01_	320.0	180.0
_02_	95.0	430.0
_03_	600.0	430.0
clknet_0_clk	inf	40.0
y	610.0	470.0
z	600.0	470.0
spare_c00_low	inf	inf
