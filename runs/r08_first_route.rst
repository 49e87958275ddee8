r08: clock tree, first routes and the first whole sign-off run
===============================================================

Clock tree
----------

``clk`` drives 2,959 flops, 988 clock gates and the eight SRAMs directly, and
7,260 flops behind 997 gates. Four structures were tried on the placed
database (scratch runs, WNS -7.6 ps before the tree):

======================================================= ========= ======= ===============
Structure                                               Latency   Skew    Result
======================================================= ========= ======= ===============
stock tree from the pin                                 259-287   152     setup -30.7 ps
trunk, leaf trees only under the taps and gated nets    208-521   313     rejected
trunk, leaf trees only under the taps                   n/a       n/a     271 ps slew
trunk kept (dont_touch), leaf trees balanced below it   301-324   23      taken
======================================================= ========= ======= ===============

The trunk is a root buffer at the south-middle pin feeding two and then four
taps at mid height along the long axis (BUFx16f, LVT, double width and
spacing). The SRAM clock pins come off before the tree and are hung afterwards
on a BUFx12f each, fed from the nearest leaf buffer's input. A first try that
copied the leaf's own BUFx4 reached the SRAM 50 ps late (411 ps against a mean
of 361 ps).

Routing
-------

The first detailed route counted no violations of its own, but the DRC check
found 878 M4 spacing markers between the back-to-back line banks: the
16.72 um SRAMs on a 16.74 um site footprint stood 0.020 um apart, under the
0.072 um wide-metal spacing of M4. The floorplan now adds one site where two
line-bank pairs meet, and the markers went to 0.

The first route left 2.5 ps of hold at FF. The ECO stage now repairs every
endpoint under 5 ps, so that flat timing at the parent keeps some margin. The
hold margin at the tree and global route went from 10 to 5 ps, which took the
hold buffers from about 6,800 to 5,300 (3,001 of the first set sat at scan SI
pins, 1,835 on the ring's flop-to-flop rotation).

================== ======= ======= ======= =======
Run                Setup   Hold    Cells   Util
================== ======= ======= ======= =======
1 (first route)    +17.0   +2.5    60,279  56.23%
2 (ECO at 5 ps)    +17.0   +8.8    61,291  56.45%
3 (tree split)     +69.8   +9.0    61,007  56.32%
5 (scan_out fix)   +67.3   +9.3    61,097  56.22%
================== ======= ======= ======= =======

Setup is at SS and hold the worst over SS and FF (always FF), from the flow's
own timer with the extracted SPEF. The router reported 0 markers and global
route had no overflow in every run.

Whole sign-off run
------------------

``make signoff`` on the run 3 layout (commit 65d02c5 with the flow of
9b9b891 before the scan_out fix) took 22 minutes. 25 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 20 items passed
    FAIL  structure    4 of 6 items passed
    FAIL  crossings    5 of 6 items passed
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.07588 hold_slack_ns=0.008521 power_mw=74.322
             ir_drop_pct=1.224 cell_area_um2=8706.4 placed_cells=55208

``structure`` found two drivers on each ``scan_out``: the stitcher had taken
the port off its tie, but the buffer behind the tie kept the port's net name.
The stitcher now removes the dead buffer and tie. It also found
``apb_paddr[1:0]`` unread, which the configuration now allows with its reason.
``crossings`` failed on a shift-mode entry for the resets that matched nothing,
since shift mode is not searched; the entry is gone. ``record`` needs
``runs/signoff.csv``.

``gatesim`` failed on both netlists from random start states. The RTL fails
the same way in Verilator from a random start (seed 3 of ``test=workload``,
row 0 token 0), so the cause is in the RTL or the bench, not the layout (r09).
