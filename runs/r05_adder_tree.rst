r05 and r06: the column adder tree
==================================

r05 ran the flow on the committed RTL (373d949, 44,078 cells at synthesis).
After detailed placement the worst slack was -9.9 ps (TNS -29.9 ps), again a
``prod_q`` to ``sum_q`` path through eleven cells, nine of them FAx1::

    prod_q[240]/QN (SDFHx1_L)    100.9   100.9
    _054474_/CON (FAx1_L)         78.3   222.2
    ...
    _054595_/CON (FAx1_L)         34.2   727.0
    sum_q[19]/D                          891.1

r06 kept FAx1 out of synthesis to see what the full adders cost. The tree then
maps to faster gates, and detailed placement ended at +24.2 ps, but the design
grew to 59,969 cells (+16%) and 8,812 um2 of cell area (+13%). That moves the
design away from the 50,000 cells of the specification and would enlarge the
outline, so we do not keep it.

The seed spread of r03 shows that neither result is a margin. The column's
16-input adder tree is split into two stages in the RTL instead: four partial
sums of four products, then the column sum. The ring moves one cycle later,
and the bank-read-to-array-input latency is unchanged.
