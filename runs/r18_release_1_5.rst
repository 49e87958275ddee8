r18: release 1.5, the status crossing erratum fixed in metal on both parts
==========================================================================

Release 1.5 fixes the status crossing erratum of releases 1.0 to 1.4 (the
specification, section "Status crossing erratum") on the tape-out database of
each part, in metal and vias alone. The RTL change is one line of
``rtl/tpe_cdc.sv`` (b051370): the held status loads on ``status_send`` and not
``core_clear``. The 1066.7 MHz part's base is the block of record of 1.3,
rebuilt by ``make metal-eco`` at 972cd8e and held to ``eco/block_1_3.sha256``;
the grade's base is the grade of 1.4, rebuilt at 972cd8e and held to
``eco/base_1200.sha256``. Both bases reproduced their digests on this machine.

The defect and the bench
------------------------

``make cdc-status`` failed 2,553 of 13,152 cases on the RTL of 1.4 and passes
13,152 of 13,152 on the fix. The sign-off bench could not see the defect, since
a reset at a fixed time misses the window. ``+test=reset_sweep`` now takes its
mark from the first STATUS read without ``apb_pslverr`` after a reset and steps
the fall of ``rst_n`` through each of 73 clk cycles after it, with STATUS or
ROWS read at each of the first four ``pclk`` edges after the fall. On a copy of
``rtl/`` with the ``tpe_cdc.sv`` of 972cd8e it fails at both clocks (Verilator,
with the four-state simulator giving the same reads)::

    0.9375 ns: 16 reads fail, in clk cycles 11 13 15 16 17 19 21 23 24 25 27
    ERROR ... status case 11a: STATUS read sampled at pclk edge 3 after rst_n fell:
        00000000 with apb_pslverr 0, expected 00000002 with 0 or 00000000 with 1
    0.8333 ns: 18 reads fail, in clk cycles 11 13 15 16 17 19 21 23 24 25 27 29 31

On the fix it passes at both clocks (33,935 and 30,446 reads judged). The even
cycles of the window fail only where ROWS was 1 before the reset, since ROWS
equals its reset value in most cases (see "Known misses" in
``tests/README.rst``). The seven DRAIN_SAT runs are now ``+test=saturation``
and the two stall seeds ``+test=stalls``, so the bench keeps twelve runs. The
function checks of sign-off (lock, design, bench, coverage, mutants on
``signoff/tpe.toml``) passed with the twelve: lines 100% (1,038), branches
99.76% (409 of 410), mutants 30 of 30 and 17 of 20 in control logic (the three
known survivors of ``tpe_norm``); the mutant on the fixed line was caught.

The change in metal
-------------------

Synthesis of the new RTL leaves the 21 held bits without clock gates, since
their enable now reads ``core_clear`` and so the reset pins through the scan
bypass; it loads them through multiplexers. Mapping that directly onto the
bases, as the first version of the patch did on the grade, took 69 spare cells, with joins of up to 250 um and a setup
estimate of -134 ps at 833.3 ps. ``scripts/eco_patch.py`` therefore learned to
keep a base clock gate and move its enable pin: where every register behind a
base gate changes only in its enable, it finds the net in the new D cone that
selects the load, and drives the gate's enable from a patch of that net. On
the block of record it also takes the spares of the change of 1.3 as base
logic, names their flops through the 1.3 register map, and moves the pins of
1.3's STATUS[4] hold logic that read the old enable. From
``build/tpe/eco/eco_patch.log``::

    earlier change: 114 spares in use, 15 of them flops of .../eco/patch/register_map.tsv
    enable of clock gate clockgate$_10 for 7 registers: u_cdc.status_hold_rows_q[0], ...
    enable of clock gate clockgate$_11 for 7 registers: ...
    enable of clock gate clockgate$_12 for 6 registers: ...
    enable of u_cdc.status_hold_flags_q[4] at spare_c33_nor2_1/B, from the earlier change
    cells by kind: inv 1, nand2 1
    check: edited base against the new netlist at 10719 key points on 4096 fresh patterns, 0 differ
    register map: 21 registers, as eco/status_clear.map

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1066.7 MHz part
     - 1200 MHz grade
   * - Spares of the change
     - ``spare_c33_nand2_1``, ``spare_c34_inv_1`` (joins 11.9 and 28.0 um)
     - ``spare_c48_nand2_0``, ``spare_c48_inv_fast_0`` (4.8 and 5.9 um)
   * - Pins moved
     - three gate enables and one select of 1.3's hold logic (9 pins)
     - three gate enables (8 pins)
   * - Nets routed again
     - 7 (2 created, 5 routed again), +38.8 um of wire
     - 7 (2 created, 5 routed again), +3.7 um
   * - Mask layers that differ from the base
     - M2 to M6, V1 to V5
     - M2 to M4, V1 to V3
   * - New enable path, setup at SS
     - +290.7 ps
     - +432.5 ps
   * - New enable path, hold at SS and FF
     - +163.9 / +82.3 ps
     - +122.0 / +61.6 ps
   * - Spares used and free
     - 116 used (114 by 1.3), 413 free
     - 2 used, 527 free
   * - Farthest row site from a free spare flip-flop
     - 37.95 um (as in 1.3)
     - 23.27 um
   * - New flip-flops
     - none
     - none

The path figures are ``make eco-paths`` (our OpenSTA check on the flow's SPEF,
through the cells of this change). On the block of record the longer join
comes from the nearest free inverter, 28 um from the gates, since the drain's
and the crossing's clusters spent theirs in 1.3; its route climbs to M6.

The block of record has no route guides of its own, so the change reads the
guides of the 1.2 base inside its tree (``ECO_GUIDE``), and the router kept
every other net's wires: ``make eco-wires`` found only the 7 nets of the change
different from the base's DEF.

Sign-off
--------

``signoff run signoff/tpe_eco.toml --record`` and ``signoff run
signoff/tpe_1200_eco.toml --record`` on the builds in the project (``make
metal-eco`` and ``make GRADE=1200 metal-eco``), each at 6 jobs, both SIGNOFF
PASS with 30 passed and the record written::

    SIGNOFF PASS tpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS tpe_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1066.7 MHz, 1.3
     - 1066.7 MHz, 1.5
     - grade, 1.4
     - grade, 1.5
   * - Setup in func at SS
     - +57.0 ps
     - +57.0 ps
     - +43.4 ps
     - +43.4 ps
   * - Hold at SS / FF
     - +30.3 / +12.1 ps
     - +30.3 / +12.1 ps
     - +27.1 / +10.6 ps
     - +27.1 / +10.6 ps
   * - Power on the workload
     - 52.62 mW
     - 52.62 mW
     - 56.60 mW
     - 56.60 mW
   * - Placed cells
     - 49,795
     - 49,795, none added, moved or resized
     - 48,310
     - 48,310, none added, moved or resized
   * - Cells at synthesis of ``rtl/``
     - 45,151
     - 45,159
     - 43,239
     - 43,426
   * - IR drop, SLVT share
     - 0.88%, 1.05%
     - 0.88%, 1.05%
     - 0.90%, 20.76%
     - 0.90%, 20.76%

The worst paths of both blocks are those of their bases, so setup, hold and
power move by less than the record's rounding. The synthesized cell counts
grew by the multiplexers that replace the three clock gates in a synthesis of
the new RTL; the layout does not carry them. The equivalence check of each
sign-off proved the changed netlist equal to the new RTL.

Release run
-----------

``make release SIGNOFF_JOBS=8`` on a clean clone of 8f0f18a beside the
project, with empty build folders, at the make file's four layout threads,
while the two respins ran. Both parts passed. A first attempt on 4d103e7 stopped at the 1066.7 MHz
part's sign-off step, which was started with no configuration, since
``flow/release.mk`` read the part's configuration before ``flow/eco.mk`` set
it; 8f0f18a reads it at run time. From the release reports::

    tpe release, part 1066 (tpe)
    commit: 8f0f18a5c65f67c92a81fa6616546285cd4e72db, work tree clean at the start and at the end
    wall time: 1:01:08 (m:ss or h:mm:ss)
    peak memory: 9972 MB
      release-build: passed in 1063 s
          eco base: PASS
          eco patch: PASS
          spare eco: 2 nets created, 9 pins connected, 7 nets routed again
      release-signoff: passed in 2211 s
          SIGNOFF PASS tpe_eco: 31 passed; not applicable: antenna, rebuilt, levels
      measure-built, scan-flush, four-state, check-floorplan-built,
      drain-access (12 of 12 runs), capture-timing, release-model-compare
      (0 differences over 1 ps), release-scan-chains: passed
      release-eco-record: masks to order: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
      eco-paths: corner slow setup 290.7 hold 163.9 ps; corner fast setup 594.4 hold 82.3 ps
      cdc-status: 13,152 cases, cdc status: PASS
      release-block-record: eco base: PASS
    RELEASE PASS

::

    tpe release, part 1200 (tpe_1200)
    commit: 8f0f18a5c65f67c92a81fa6616546285cd4e72db, work tree clean at the start and at the end
    wall time: 50:50.22 (m:ss or h:mm:ss)
    peak memory: 9951 MB
      release-build: passed in 687 s
          eco base: PASS
          eco patch: PASS
          spare eco: 2 nets created, 8 pins connected, 6 nets routed again
      release-signoff: passed in 1956 s
          SIGNOFF PASS tpe_1200_eco: 31 passed; not applicable: antenna, rebuilt, levels
      measure-built, scan-flush, four-state, check-floorplan-built,
      drain-access (12 of 12 runs), capture-timing, release-model-compare
      (0 differences over 1 ps), release-scan-chains: passed
      release-eco-record: masks to order: M2 M3 M4 V1 V2 V3
      eco-paths: corner slow setup 432.5 hold 122.0 ps; corner fast setup 597.3 hold 61.6 ps
      cdc-status: 13,152 cases, cdc status: PASS
      release-block-record: eco base: PASS
    RELEASE PASS

The whole run took 1 h 52 min 1 s. The grade's router count (6 nets) leaves
out the pins that moved on a net without a wire of their own; ``make
eco-wires`` compares the DEFs and finds 7 nets changed, as on the block of
record. The clock figures of ``make measure`` equal those of the bases: ``clk``
insertion at SS 323.3 ps with a 33.7 ps spread on the block of record, 327.6 ps
and 36.7 ps on the grade.

The sign-off figures of the release equal those of the record runs above.

Respin
------

The all-layer respin of the RTL of 1.5 ran once for each part, for the next
full tape-out: ``make respin`` and ``make respin GRADE=1200`` on a clean clone
of 8f11689 (the RTL of 1.5), four layout threads and four sign-off jobs each,
side by side, 75 and 77 minutes wall time. Neither is what 1.5 ships, and
neither signed off::

    SIGNOFF FAIL tpe (not signed off): 26 passed; failed: goals, faults, record
            fail hold_slack_ns: 0.007854 (at least 0.008)
    SIGNOFF FAIL tpe_1200 (not signed off): 28 passed; failed: faults, record

The record check compares with the figures of the last full builds (1.2 and
1.4) and fails as expected on a new build. The faults check fails because our
own clock tree check, which one of its faults runs, already fails on the clean
build: the spread of ``clk`` at SS is 52.2 ps on the 1066.7 MHz respin and
56.6 ps on the grade's, over our 50 ps. The hold miss of 0.15 ps at FF and the
spread are the items that the next full tape-out of either part must close.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1066.7 MHz respin
     - 1066.7 MHz, 1.5
     - grade respin
     - grade, 1.5
   * - Setup in func at SS (shift)
     - +51.6 ps (+244.7)
     - +57.0 ps (+225.1)
     - +40.4 ps (+267.7)
     - +43.4 ps (+219.2)
   * - Hold at SS / FF
     - +22.2 / +7.9 ps
     - +30.3 / +12.1 ps
     - +27.3 / +8.8 ps
     - +27.1 / +10.6 ps
   * - Placed cells (at synthesis)
     - 48,885 (45,159)
     - 49,795 (45,159)
     - 48,707 (43,426)
     - 48,310 (43,426)
   * - Power on the workload, IR drop
     - 52.02 mW, 0.84%
     - 52.62 mW, 0.88%
     - 56.75 mW, 0.91%
     - 56.60 mW, 0.90%
   * - Spread of ``clk`` at SS (own check, at most 50 ps)
     - 52.2 ps
     - within 50 ps
     - 56.6 ps
     - within 50 ps
   * - Hold cells
     - 1,380
     - 2,399
     - 2,475
     - 2,609

Hold cells by the class of the endpoint they serve (``scripts/hold_cells.py``
on each ``final.v``, cells and endpoints):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - 1066.7 MHz respin
     - 1066.7 MHz, 1.5
     - grade respin
     - grade, 1.5
   * - Port
     - 596 (359)
     - 523 (331)
     - 457 (347)
     - 505 (363)
   * - Register to register
     - 235 (264)
     - 537 (578)
     - 915 (948)
     - 880 (953)
   * - Scan SI link
     - 228 (220)
     - 586 (574)
     - 523 (519)
     - 608 (601)
   * - Logic to register
     - 163 (156)
     - 205 (192)
     - 150 (150)
     - 156 (156)
   * - SRAM input
     - 155 (155)
     - 355 (350)
     - 427 (412)
     - 457 (431)
   * - Ring rotation
     - 0
     - 190 (185)
     - 0
     - 0
   * - Shared
     - 3
     - 3
     - 3
     - 3

The 1066.7 MHz respin takes 1,019 fewer hold cells than the block of record,
whose base dates from release 1.2, most of them in the register, scan link,
SRAM and ring classes, but it misses hold at FF by 0.15 ps and our clock
spread by 2.2 ps. The cause of the difference was not analysed in this
release. The multiplexers that replace the three status clock gates in a
synthesis of the new RTL are among the respins' cells.
