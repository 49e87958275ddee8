r09: whole sign-off runs on clean checkouts
===========================================

``make signoff`` on a clean checkout of 9b9b891 rebuilt the design from the
RTL to GDS and ran the sign-off command and our measurements in 21 minutes,
with a peak of 10 GB. A second clean run of e727963 (same RTL and flow) added
``--record`` and wrote ``runs/signoff.csv``. Both gave the same verdict::

    SIGNOFF FAIL tpe (not signed off): 27 passed; failed: gatesim, record
    figures: setup_slack_ns=0.074448 hold_slack_ns=0.008182 power_mw=73.895
             ir_drop_pct=1.215 placed_cells=55298 cell_area_um2=8672.6
    slice distance: 4480 registers, farthest 0.000 um from its slot: PASS
    SLVT share: 689 of 55298 cells, 1.25 %, limit 32 %: PASS

The structure and crossings failures of r08 are gone. ``gatesim`` still fails
from random and all-ones power-up states, for example::

    fail synth/test=workload: fails from seed2, ones: MISMATCH test=workload
         row 0 token 0 channel 0: expected 31 got -87
    fail synth/test=apb_map: ERROR at cycle 2 (2000): token word ... with no
         row expected

The second line is the bench judging ``tok_tvalid`` two cycles after power-up,
before the synchronized reset has acted. The first is reproduced by the RTL in
Verilator from a random start (``--x-initial unique``,
``+verilator+rand+reset+2``, seed 3), so its cause lies in the RTL or in bench
variables that the random start fills. Both remain open in ``signoff/pending``.

Fix
---

The bench drove ``tok_tready`` high from the first cycle, so a power-up
``tok_tvalid`` of 1, which the interface allows until the third ``clk`` edge,
was taken as row 0's first word and every later word was compared one place
off. Only the first 12 mismatches are printed, which made it look like token 0
alone. The RTL needed no change. The bench now holds ``tok_tready`` low until
it starts judging, and ``signoff run --only gatesim`` on the same RTL and
layout passed::

    gatesim      24 of 25 items passed, 587 s
    fail pending/*: nothing fails under the pending row tpe:gatesim: remove the row

The pending row is removed.
