eco patch: PASS
  r9_q: spare_c00_flop_0, clock clk, true value stored, on the chain between a and b (1.0 um)
