r03 and r04: first placement of the full design
===============================================

The first full flow on the real netlist (44,258 cells at synthesis) gave
``A`` = 7,434 um2 of cells after scan plus 164 um2 of taps, so 312 rows
(84.24 um) and a core of 421.2 x 84.24 um with the SRAMs upright, at 53.08%
utilization. Every logic region came out at 36.7% density, the array 122 um
wide and the drain and normalization 113 um. All 2,128 connected SRAM pins had
access points, the 4,480 slice registers sat exactly on their slots, and the
nine scan chains held 1,270 to 1,271 ``clk`` flops each and 139 ``pclk`` flops.

r03 ended at -11.8 ps after detailed placement (TNS -32.9 ps). All five failing
endpoints were ``sum_q`` bits fed from ``prod_q`` of array row 15::

    prod_q[240]/QN (SDFHx1)  9.3 fF  101 ps slew
    FAx1 outputs into 4.6 to 4.7 fF (about 25 um of wire), 141 to 176 ps slew

The scan flops were on the layout's don't-use list, so repair could not upsize
the ``prod_q`` flop, and FAx1 has no larger size. r04 bars only SDFL* in
layout, and ended at +66.3 ps with no negative slack (51,760 cells, 53.69%).

The global placer's seed alone moved the worst slack by about 110 ps (seeds 1
to 4 gave +80, -56, +9 and +38 ps after the change), more than the change
itself. The flow keeps seed 1. The adder tree from ``prod_q`` to ``sum_q``
stays the path to watch (r05).
