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

r07: the tree in two stages
---------------------------

With the tree split (commit 65d02c5), synthesis gave 44,971 cells and 10,593
registers, the outline grew to 313 rows (422.55 x 84.51 um, 53.79%), and
detailed placement ended at +72.8 ps with no negative slack (52,628 cells,
7,971.7 um2). The worst path left the array for the drain
(``u_drain.z_q[13]`` to ``u_drain.product_cross_q[15]``).

The first version of the split put the ring add behind a multiplexer on the
ring head, and the ring became the worst path at +19.2 ps. Feeding the sign of
``sum_q`` straight into the adder, ``(ring_load ? 0 : ring_q[0]) + sum``, gave
these worst slacks over four placer seeds, run from a copy of the placement
script:

============== ======== ======== ======== ========
Ring add       seed 1   seed 2   seed 3   seed 4
============== ======== ======== ======== ========
behind a mux   +19.2    +49.9    +88.2    +73.1
sign direct    +82.9    +81.4    +70.9    +60.1
============== ======== ======== ======== ========

Across the seeds, ``prod_q`` kept 52 to 81 ps, ``part_q`` 103 to 120 ps,
``sum_q`` 110 to 116 ps and ``ring_q`` 60 to 83 ps. The bench kept 65,857
cycles per row.
