r19: release 1.6, the all-layer tape-out of both parts
======================================================

Release 1.6 builds both parts by the whole flow from ``rtl/`` (the RTL of 1.5)
in the outline, ports, pins and pin order of the block of record, folding the
metal changes of 1.3 and 1.5 into new base layers with the spares placed anew,
and signs each off whole with ``--release`` under the all-layer levels
(``signoff/tpe.toml``, frozen against the base of 1.2, and
``signoff/tpe_1200.toml``, frozen against the 1066.7 MHz part of the same
build). The plan is the specification's section "Release 1.6: all-layer
tape-out of both parts"; the review rows are RT-1 to RT-5 of the design review.

RTL
---

The synthesis report of the RTL of 1.5 gives "980 clock gates for 6727 bits
... no gate for 2 bits in small sets and 21 with a late or untimed enable": the
21 held status bits load through multiplexers, since their enable,
``status_send & ~core_clear``, reads the reset pins through the scan bypass.
49b5402 took the enable from the ``clk`` reset synchronizers' outputs
(``released``), which equal ``~core_clear`` in functional mode. Synthesis then
gated every bit ("983 clock gates for 6748 bits ... 0 with a late or untimed
enable"); the function checks of sign-off (lock, design, bench, coverage,
mutants) passed, the full status sweep passed 13,152 of 13,152 cases at both
clocks, the property checks passed (``formal: PASS 9 tasks``) and the
equivalence checker proved a routed netlist of it equal to it. The sign-off
run of the grade built from it failed one check::

    FAIL  crossings    4 of 5 items passed
        fail reset/rst_n: presetn to u_cdc.cfg_acknowledge_q: stage 1 of 2
        (u_cdc.cfg_acknowledge_q) must feed one flip-flop of its own clock and
        nothing else, ... presetn to u_cdc.status_acknowledge_q: ...

With ``released`` read beside the bypass multiplexer, synthesis merged the two
into an AO221 term, ``~presetn & (scan_mode | x)``, that the ``scan_mode`` = 0
constant of functional mode does not block (OpenSTA with the functional SDC:
``presetn``, ``input2394``, ``_050582_``, ``_067723_``, ``_067835_`` to
``u_cdc.cfg_acknowledge_q/D``). a2ba1fa reverted the change, so ``rtl/`` is
that of 1.5 and the 21 bits stay on multiplexers. An enable that keeps the
fix and the crossing needs the bypass kept apart from the enable's logic; it
is listed as open.

Closure at cause
----------------

The respins of 1.5 first (``runs/r18_release_1_5.rst``). On the 1066.7 MHz
respin our clock check ran from 287.8 ps, at the weight registers
(``wgt_active_q``) behind the gates that the tree stage hangs one level up,
to 340.0 ps, at the accumulator ring behind ICGx2 gates sized to 65 ps of
edge, 52.2 ps. On the grade's it ran from 272.0 ps, at the pixel capture
registers whose leaf the grade hangs one level up (on a BUFx12f), to 328.6 ps,
56.6 ps. The grade's register-to-register class was ``wgt_active_q`` for 406
of its 948 endpoints: at 50 ps its sixteen weight gates took buffers behind
them and could not be raised. Its early pixel leaf saved 139 hold cells on the
port inputs of those registers against the 1066.7 MHz part and cost 272 on the
line-bank SRAM inputs that they launch.

Every build below is a whole flow of both parts with four layout threads, in
scratch folders outside the repository, judged by our clock check at SS on the
routed block, ``scripts/hold_cells.py`` on ``final.v``, the flow's last timing
report and, where given, the sign-off command's power check alone (``signoff
run ... --only power``). The commits named hold what each row kept.

.. list-table:: Builds on the way (1066.7 MHz / grade)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Settings
     - ``clk`` spread at SS, ps
     - Hold cells
     - Setup at SS (flow), ps
     - Power, mW
   * - Gates to 50 ps, raised weight gates to 65 ps, no early pixel leaf,
       spares anew, held-bit enable from the synchronizers
     - 53.7 / 56.5
     - 1,997 / 1,996
     - +59.0 / +42.1
     - 
   * - Raised weight gates on a BUFx4 of their own (not kept: they lost the
       advance, 456 hold endpoints at ``wgt_active_q``)
     - 40.7 / -
     - 2,430 / -
     - +42.1 / -
     - 
   * - Spread trim after the tree, taking gates up (not kept: a larger gate
       loads its leaf, and came out later)
     - 53.2 / 50.2
     - 2,080 / 2,036
     - 
     - 
   * - Trim on the leaf buffers of the latest sinks
     - 52.4 / -
     - 1,301 / -
     - 
     - 
   * - Trim with the gate where the leaf buffer is at its largest
     - 48.9 / 48.1
     - 2,133 / 2,009
     - +55.2 / +42.1
     - 52.19 / 56.83
   * - Raised gates to 75 ps, scan chains by shared tree, no small buffers
       for hold repair
     - 49.6 / 53.6
     - 2,306 / 1,796
     - +55.8 / +43.2
     - 
   * - Grade's tree on BUFx4 and BUFx8
     - - / 42.6
     - - / 2,340
     - - / +43.2
     - - / 55.70
   * - RVT launching registers before each hold repair (91a4b78)
     - 47.9 / 42.6
     - 2,099 / 2,149
     - +43.3 / +47.5
     - 53.03 / 55.84
   * - 1066.7 MHz tree on BUFx4 and BUFx8, setup repair to 38 ps (070dc45)
     - 45.9 / 42.6
     - 2,098 / 2,149
     - +72.4 / +47.5
     - 51.27 / 55.84
   * - Spares of the 1066.7 MHz part with the grid's gates kept, trim keeps
       its best round (3c0c2c2)
     - 47.6 / -
     - 2,241 / -
     - +61.6 / -
     - 
   * - RTL of 1.5 (a2ba1fa)
     - 49.7 / 62.5
     - 2,174 / 2,278
     - +66.7 / +52.7
     - 51.47 / -
   * - Grade: clusters of 30 um (9f6ff88); BUFx8 and BUFx12f alone gave
       41.6 ps and 1,992 hold cells at 57.30 mW
     - - / 46.6
     - - / 2,121
     - - / +56.0
     - - / 55.60
   * - Grade: SRAM clock pins timed with 11.5 ps of hold uncertainty in the
       repairs (54aa780); repairing every endpoint to 12 ps instead took
       2,645
     - 49.7 / 46.7
     - 2,174 / 2,118
     - +66.7 / +37.8
     - 51.47 / 55.57

What these builds showed:

* The hold-cell count moved by up to 800 between trees that differed in a few
  dozen buffer sizes on one placement (1,301 and 2,133), far more than the 300
  of the plan. The scan links that took hold cells were links between leaves
  alone: 200 and 517 of 1,284 on two such trees, none of the 9,310 within a
  leaf, and four in five of them had their two clock arrivals within 2 ps at
  FF, so the derate of the tree that the two leaves do not share failed them.
  The register-to-register class is led by ``wgt_shadow_q`` loading
  ``u_param_in.buffer_q`` through one inverter (37 ps of data at FF against
  8 ps of uncertainty, the hold time and the flow's 9 ps margin), two groups
  whose leaves share only the trunk.
* The RVT masters for launching registers (before each hold repair) took 128
  to 217 registers and cut 80 to 190 hold cells; delay cells in place of
  BUFx2 did not change the count on the 1066.7 MHz part (the repairer took an
  HB2 where it had taken a BUFx2) and cut 167 on the grade.
* The BUFx12f leaves cost power: the clock network drew 7.53 mW on the
  1066.7 MHz part and the grade 56.83 mW in all; on BUFx4 and BUFx8 the
  1066.7 MHz part draws 5.85 mW in its clock network and 51.47 mW in all.
  Fewer buffer sizes give deeper trees, and the setup repair of the
  1066.7 MHz part aims at 38 ps over the uncertainty to keep +30 ps.
* With the RTL of 1.5 the grade's tree came to 89.6 ps by the placement
  estimate on 40 um clusters, and the trim stopped at 66 ps with the ring's
  gates and leaves at their largest; moving such gates one level up made it
  worse (88 ps), and was not kept.

Against the respins of 1.5
--------------------------

Respins of r18 (8f11689) against the builds of release 1.6 (the release run's
figures, equal to the record run's on the same digests). Spread and worst
leaves are our clock check at SS on the routed block; hold cells by class are
``scripts/hold_cells.py`` on ``final.v`` (cells, endpoints); power by group is
``scripts/power_groups.py`` on the sign-off command's power per instance.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1066.7 MHz respin of 1.5
     - 1066.7 MHz, 1.6
     - grade respin of 1.5
     - grade, 1.6
   * - Setup in func at SS (sign-off)
     - +51.6 ps
     - +71.5 ps
     - +40.4 ps
     - +44.4 ps
   * - Hold at SS / FF (sign-off)
     - +22.2 / +7.9 ps
     - +29.4 / +11.5 ps
     - +27.3 / +8.8 ps
     - +29.3 / +11.6 ps
   * - ``clk`` spread at SS, earliest and latest sink
     - 52.2 ps, ``wgt_active_q`` (raised gate, 287.8 ps) to ``ring_q``
       (ICGx2, 340.0 ps)
     - 49.7 ps, ``wgt_active_q`` (raised gate, 300.6 ps) to ``ring_q``
       (350.3 ps); mean 336.8 ps
     - 56.6 ps, ``u_pixel_in.write_data_q`` (raised leaf, 272.0 ps) to
       ``u_norm.l8_out_q`` (328.6 ps)
     - 46.7 ps, line-bank SRAM clock pin (295.3 ps) to ``act_q`` (342.0 ps);
       mean 327.1 ps
   * - Placed cells (sign-off)
     - 48,885
     - 49,869
     - 48,707
     - 48,478
   * - Hold cells
     - 1,380
     - 2,174
     - 2,475
     - 2,118
   * - Power on the workload
     - 52.02 mW
     - 51.47 mW
     - 56.75 mW
     - 55.57 mW
   * - Clock network / registers / logic / SRAMs (Liberty) power
     - 6.43 / 12.12 / 7.84 / 9.64 mW
     - 5.85 / 12.08 / 7.90 / 9.64 mW
     - 7.42 / 13.71 / 8.91 / 10.72 mW
     - 6.27 / 13.61 / 8.98 / 10.72 mW

.. list-table:: Hold cells by the class of the endpoint they serve (cells, endpoints)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - 1066.7 MHz respin of 1.5
     - 1066.7 MHz, 1.6
     - grade respin of 1.5
     - grade, 1.6
   * - Port
     - 596 (359)
     - 633 (313)
     - 457 (347)
     - 565 (324)
   * - Register to register
     - 235 (264)
     - 626 (673)
     - 915 (948)
     - 575 (627)
   * - Scan SI link
     - 228 (220)
     - 396 (396)
     - 523 (519)
     - 491 (490)
   * - Logic to register
     - 163 (156)
     - 195 (188)
     - 150 (150)
     - 168 (165)
   * - SRAM input
     - 155 (155)
     - 324 (324)
     - 427 (412)
     - 319 (319)
   * - Ring rotation, shared
     - 0, 3
     - 0, 0
     - 0, 3
     - 0, 0

The grade's register-to-register class fell from 915 to 575 cells with its
weight gates raised, and its SRAM input class from 427 to 319 without the
early pixel leaf; the 1066.7 MHz part's register-to-register class rose from
235 to 626, most of it ``wgt_shadow_q`` and the drain's ``in_data_q`` and
``pos_low_q``, on a tree whose leaves differ from the respin's. The hold-cell
targets (1,500 and 2,000) are missed.

Spares and the metal-only trials
--------------------------------

Spare check of each new base (``views/spares.tsv``)::

    1066.7 MHz: 529 of 49819 placed cells (1.06%), and2 7, aoi21 40, buf 7,
      delay 6, flop 106, inv 90, nand2 83, nor2 83, oai21 43, or2 7, tiehi 7,
      tielo 43, xor2 7; farthest row site from a spare flop 23.27 um
    grade: 529 of 48420 placed cells (1.09%), and2 7, aoi21 51, buf 7,
      buf_fast 11, delay 11, flop 127, inv 65, inv_fast 11, nand2 58,
      nand2_fast 22, nor2 47, nor2_fast 22, oai21 18, or2 7, tiehi 7,
      tielo 51, xor2 7; farthest row site from a spare flop 23.27 um

``make eco-trials`` on each base (the release run's verdicts)::

    1066.7 MHz part:
    eco trial row_seen: PASS setup +614.5 ps at SS (at least +30.0), hold +44.6
        ps at SS and +17.7 ps at FF (at least +8.0) through its new cells; block
        setup +66.7 ps at SS, hold +29.5 and +11.7 ps; cells by kind: aoi21 1, flop
        3, inv 1, nor2 1, oai21 1, 20 nets routed again; farthest row site from a
        free spare flop 23.27 um (at most 30.0)
    eco trial drain_under: FAIL setup +12.8 ps at SS (at least +30.0), hold
        +47.0 ps at SS and +18.8 ps at FF (at least +8.0) through its new cells;
        block setup +12.8 ps at SS, hold +29.5 and +11.7 ps; cells by kind: aoi21 4,
        flop 7, inv 47, nand2 60, nor2 60, oai21 5, xor2 4, 337 nets routed again;
        farthest row site from a free spare flop 37.42 um (at most 30.0)
    grade:
    eco trial row_seen: PASS setup +464.6 ps at SS (at least +25.0), hold +45.2
        ps at SS and +17.7 ps at FF (at least +8.0) through its new cells; block
        setup +37.8 ps at SS, hold +29.4 and +11.7 ps; cells by kind: flop 3, inv 2,
        inv_fast 1, nand2_fast 1, nor2_fast 1, oai21 2, 28 nets routed again;
        farthest row site from a free spare flop 23.27 um (at most 30.0)
    eco trial drain_under: FAIL setup -26.8 ps at SS (at least +25.0), hold
        +46.1 ps at SS and +18.2 ps at FF (at least +8.0) through its new cells;
        block setup -26.8 ps at SS, hold +29.4 and +11.7 ps; cells by kind: aoi21 7,
        buf 6, buf_fast 8, flop 7, inv 34, inv_fast 9, nand2 35, nand2_fast 18, nor2
        25, nor2_fast 17, oai21 2, xor2 4, 320 nets routed again; farthest row site
        from a free spare flop 23.27 um (at most 30.0)

The drain trial (``tests/eco/drain_under.patch``, 187 and 172 spares, the same on the trial runs before the release) misses
its setup margin on both parts, and on the 1066.7 MHz part leaves a row site
37.42 um from a free spare flip-flop: its seven flip-flops take those of the
drain's clusters. On the 1066.7 MHz part its worst path runs from
``u_drain.shift_valid_q`` through a base inverter that the patch loads with 15
pins (190.9 ps at SS) into a spare flip-flop; buffering every tap of a base
net under 350 ps of setup slack instead took the drain's seven spare buffers
and moved flops west, to -252 ps. The first mix of spares on the 1066.7 MHz
part, which took a NAND2, a NOR2 and the OAI21 from each grid cluster, left
this trial 7 NAND2 and no OAI21 and it joined far spares (-177 ps); the mix
kept keeps the grid's gates. Both are listed as missed targets.

Sign-off
--------

The record runs came first, on builds equal to the release's (the same
digests): ``signoff run signoff/tpe.toml --record -j 6`` on a clean clone of
9f6ff88 (the 1066.7 MHz part's build is equal at every later commit), which
ran every check::

    SIGNOFF PASS tpe: 30 passed; not applicable: antenna, rebuilt, levels, record
        note: not a full proof: 1643 of 33046 compare points rest on 20000
        random cycles (u_array.g_col[0].u_column.part_q[10], ...)

and for the grade ``signoff run signoff/tpe_1200.toml --only
design,bench,size,sdc,exceptions,slack,power,routing --record -j 5`` on its
build of 54aa780, the checks whose figures the record holds, after a full
``--record`` run of the same build had passed 26 checks (lock, antenna and
rebuilt not applicable there) and was stopped to free the machine for the
release. ``runs/signoff.csv`` holds both parts' figures.

``signoff run ... --release`` in the release run, on each part's build::

    SIGNOFF PASS tpe: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS tpe_1200: 31 passed; not applicable: antenna, rebuilt, levels

Antenna: the kit has no antenna rules; rebuilt: no ``[[rebuilt]]`` view is
listed; levels: no macro is a hardened block. Setup in func at SS
+71.5 ps and +44.4 ps, hold at SS / FF +29.4 / +11.5 ps and +29.3 / +11.6 ps, power 51.47 mW and 55.57 mW, IR drop 0.90% and 0.91%, 49,869 and 48,478 placed cells, 0 DRC markers, coverage 100.00% of lines and 99.76% of branches, mutants 100%, 85% control.

The rtl check proves 31,403 of 33,046 compare points and leaves the array's
``part_q`` to random cycles. ``make equivalence-final`` (in ``make signoff`` and
``make release``) runs the equivalence checker on each part's final netlist
against the RTL, every point included, with the scan controls held at 0::

    tpe:      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
              certificate of mode replace, with registers free (not paired one
              to one), assuming inputs held at constants: scan_en=0, scan_mode=0
    tpe_1200: the same verdict on the grade's final netlist

Release run
-----------

``make release SIGNOFF_JOBS=6`` on a clean clone of e2b09a2 with empty build
folders, both parts side by side (four layout threads each, six sign-off jobs
each), while CI ran on another clone of the same commit. From the release
reports::

    tpe release, part 1066 (tpe)
    commit: e2b09a2e49324c76338b6287958ddc20af0bf7ec, work tree clean at the start and at the end
    wall time: 1:12:10 (m:ss or h:mm:ss)
    peak memory: 8798 MB, the largest single process (maximum resident set from /usr/bin/time -v of the whole run)
    steps:
      release-build: passed in 427 s
      release-built: passed in 1 s
      release-wait-part: passed in 0 s
      signoff-frozen-start: passed in 1 s
      release-signoff: passed in 2837 s
      measure-built: passed in 23 s
      scan-flush: passed in 3 s
      four-state: passed in 2 s
      check-floorplan-built: passed in 2 s
      drain-access: passed in 9 s
      capture-timing: passed in 68 s
      release-model-compare: passed in 7 s
      release-scan-chains: passed in 5 s
      equivalence-final: passed in 17 s
      cdc-status: passed in 105 s
      release-eco-trials: passed in 822 s
      release-base-record: passed in 1 s
    RELEASE PASS
    tpe release, part 1200 (tpe_1200)
    commit: e2b09a2e49324c76338b6287958ddc20af0bf7ec, work tree clean at the start and at the end
    wall time: 1:12:53 (m:ss or h:mm:ss)
    peak memory: 10856 MB, the largest single process (maximum resident set from /usr/bin/time -v of the whole run)
    steps:
      release-build: passed in 291 s
      release-built: passed in 0 s
      release-wait-part: passed in 151 s
      signoff-frozen-start: passed in 1 s
      release-signoff: passed in 2809 s
      measure-built: passed in 21 s
      scan-flush: passed in 3 s
      four-state: passed in 2 s
      check-floorplan-built: passed in 2 s
      drain-access: passed in 8 s
      capture-timing: passed in 68 s
      release-model-compare: passed in 8 s
      release-scan-chains: passed in 5 s
      equivalence-final: passed in 19 s
      cdc-status: passed in 125 s
      release-eco-trials: passed in 860 s
      release-base-record: passed in 0 s
    RELEASE PASS

Each part built by the whole flow from ``rtl/``, the 1066.7 MHz part with the
base of 1.2 rebuilt beside it and held to ``eco/base.sha256``, and held its
final DEF and netlist to ``eco/base_1_6.sha256`` and ``eco/grade_1_6.sha256``.
