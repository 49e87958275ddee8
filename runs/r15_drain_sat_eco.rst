r15: STATUS[4] DRAIN_SAT in metal and vias on the base of release 1.2
=====================================================================

Release 1.2 (464c9ce) gave software no way to see that the drain clipped a
token value, so a SHIFT too small for the weights saturated tokens without a
trace. The specification gained a sticky status bit for it, STATUS[4]
DRAIN_SAT (8db6344), and this record gives the change as it would be made on a
block whose base layers are fixed: the RTL, the metal-only stage that maps it
onto the spare cells of 1.2, the sign-off of the changed block against the 1.2
base, the all-layer respin of the same RTL for comparison, and the release run
of 1.3. Outline, pins, constraints and limits are those of 1.2.

Figures come from the release run of 2481543 unless a step names another
run. The changed block is deterministic: the preliminary build of 4162383 and
the release build gave the same edit list, the same routed DEF digest and the
same sign-off figures.

The RTL change
--------------

``tpe_drain`` tells a clipped value apart from an exact one at each
saturation. The round stage clips a positive value where the rounding carries
into bit 15 (32,767.5 and up), and a value outside the INT16 range unless it is
-32,769 rounded up to -32,768, which is exact. That last test needs to know
that the shifted value lies in -65,536 to -32,769, which the shift stage did
not keep, so one register a column (``shift_edge_q``) holds it. The positional
add clips on its overflow. Each clip of a live column is registered in its
column (``round_clip_q``, ``add_clip_q``) and their OR sets bit 4 of the
sticky flags in ``tpe_cdc``, which sends it with STATUS[3:0] in the status
transfer; ``tpe_apb`` reads it in STATUS[4].

The first RTL (0951870) took the clips straight into the sticky flag. On the
1.2 base its patch read -246 ps at SS after the spare reroute, as the add's
overflow arrives at 987 ps and an OR of eight terms across spare clusters
followed it. 9de3305 registers each clip in its column and takes the positive
rounding clip from the rounding sum that the round stage already forms. The
flag is then set one cycle later, which the specification allows.

The bench (``tests/README.rst``, section "Drain saturation runs") has seven
new runs, one for each way of setting the bit, the -65,537 corner that must
not set it, and one across a core reset; the zeroed-column case runs at N = 5
in ``tests/run_ncol.sh``, since no column is zeroed at N = 4. The sign-off
bench takes twelve runs, which ``design.json`` already lists, so the seven are
an extra bench in ``signoff/tpe.toml``: coverage and mutants run them, but a
release run of the sign-off command leaves them out, and ``make
drain-access`` runs them in the release with the drain SRAM assertion bound
in. The twelve runs keep their stimulus; ``stalls +seed=2``, ``reset`` and
``extremes`` now expect STATUS[4] where the model sets it.

The metal-only stage
--------------------

``make metal-eco`` rebuilds the base from the sources of 464c9ce in
``build/base/src`` at four layout threads and holds its final DEF and netlist
to ``eco/base.sha256``. Both digests were equal in every build of this
record::

    eco base: PASS
    eco change: 4 files of the RTL differ from 464c9ce, 62 lines added, 15 removed

It synthesizes ``rtl/``, compares every register's next state and every
output with the base's on random patterns, and cuts the new logic at base
nets that carry the same function, proved over their support where it has at
most 16 sources. Three weaknesses of the stage showed on this change and were
fixed (f384f86):

* The STATUS read of ``rdata_q[4]`` is reached by one register address of
  1,024, so the random patterns never saw it change and the first run left the
  register unpatched. A base register or port whose cone in the new netlist
  reaches an added register now counts as changed, and no net behind an added
  register is cut at a base net.
* The test for -65,536 to -32,769 is a 16-input AND of shifted bits, which the
  new netlist built as a chain of 15 to 18 gates a column. The stage now
  rebuilds such a wide AND from base nets that hold part of it, found forward
  from its leaves (the shift stage's own negative-range test): 3 to 13 gates.
* The greedy placement of the spares left early cells far from pins placed
  after them. Each cell now moves to the free spare of its kind nearest all its
  pins until no move shortens the wires.

Each new flip-flop also goes on a scan chain, between two flops of one leaf
clock net, whose leaf it takes. The patch report of the release run::

    key points changed: 1 (1 of them found by their cone alone), added: 15, registers removed: 0, set by the flow: 9
    wide terms rebuilt from base nets: 6 inside the patch, 1 at its roots
    cuts: 136 at base nets, 106 proved over their support (up to 16 sources), 30 on patterns alone
    cells by kind: aoi21 14, flop 15, inv 31, nand2 23, nor2 23, oai21 6, xor2 2
    free left per kind: and2 7, aoi21 26, buf 7, flop 79, inv 56, nand2 57, nor2 57, oai21 34, or2 7, xor2 5
    nets created: 114, pins connected: 377
    spares used in 18 clusters: c11 8, c12 7, c13 4, c14 9, c15 8, c16 9, c17 8, c18 10, c19 5, c21 4, c22 2, c23 2, c24 3, c25 2, c33 8, c34 7, c36 11, c38 7
    farthest joined pin: median 34.7 um, largest 131.5 um
    check: edited base against the new netlist at 10719 key points on 4096 fresh patterns, 0 differ
    register map: 16 registers, as eco/drain_sat.map
    eco patch: PASS

The 30 cuts on patterns alone are not proved by the stage; the sign-off's
equivalence check proves the whole changed netlist against the synthesized
RTL. The flip-flops, their leaf clocks and chain links:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Register
     - Spare
     - Chain link (span from the spare to both neighbours)
   * - ``u_drain.shift_edge_q[0..3]``
     - c18, c16, c36, c22
     - 2.5, 19.8, 12.9 and 51.7 um
   * - ``u_drain.round_clip_q[0..3]``
     - c15, c18, c17, c38
     - 12.5, 3.3, 18.0 and 2.6 um
   * - ``u_drain.add_clip_q[0..3]``
     - c24, c22, c14, c15
     - 2.3, 60.4, 3.8 and 12.7 um
   * - ``u_cdc.flags_q[4]``
     - c14
     - 3.1 um
   * - ``u_cdc.status_hold_flags_q[4]``
     - c11 (``spare_c11_flop_1``)
     - 14.1 um
   * - ``u_cdc.status_flags_q[4]`` (``pclk``)
     - c34
     - 10.7 um

``views/spares.tsv`` gives each used spare with its nets, and
``build/tpe/eco/patch/spares_used.tsv`` each one's farthest joined pin (the
Manhattan distance to the farthest driver or load that it connects).

Layout
------

The stage rewires the spares on the base database, destroys the wires of the
nets that it touched and routes them again, with no cell added, moved or
resized::

    spare eco: 114 nets created, 377 pins connected, 238 nets routed again
    cells added 0, moved 0, resized 0

The 238 nets are the 114 new ones, 106 base nets that gained a pin and the 18
clusters' tie nets. The detailed router also moved eight nets that the change
did not touch, neighbours of the new wires, by at most 0.11 um each.
``make eco-wires`` compares the routed DEF with the base's::

    eco wires: PASS 246 nets (114 created, 132 routed again), base 1983.854 um, changed 6307.980 um, added +4324.126 um

The masks that differ from the GDS of release 1.2, from ``make eco-masks``
(a boolean XOR of each layer of the flattened top cell)::

    layer   name              class  base polygons  changed polygons  xor polygons    xor um2  differs
    20/0    M2 drawing        metal         677936            678521          1467  11.493540      yes
    21/0    V1 drawing        via          2780689           2780812          1029   0.333396      yes
    25/0    V2 drawing        via           254121            254416          2257   0.731268      yes
    30/0    M3 drawing        metal         470500            471495          1390  18.096858      yes
    35/0    V3 drawing        via            89823             90183          1142   0.493344      yes
    40/0    M4 drawing        metal         177880            179010           803  39.807192      yes
    45/0    V4 drawing        via            82312             82636           680   0.391680      yes
    50/0    M5 drawing        metal          95457             96448           459  25.913088      yes
    55/0    V5 drawing        via            17206             17395           347   0.266496      yes
    60/0    M6 drawing        metal          26500             27012           223  60.116320      yes
    65/0    V6 drawing        via            23269             23409           184   0.188416      yes
    70/0    M7 drawing        metal           7249              7466            79  17.945152      yes
    masks to order: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    eco masks: PASS 6 metal and 6 via layers differ, no base layer

M1, V0, M8, M9, V7, V8 and every base layer (wells, fins, gate, active,
implants, local interconnect, threshold layers and the cell boundary) are
equal to those of 1.2.

Timing and power of the changed block
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off command unless named)
     - Release 1.2
     - Changed block (1.3)
     - Target of 1.3
   * - Setup, func at SS
     - +71.9 ps
     - +57.0 ps
     - at least +30 ps
   * - Setup, func at FF
     - +286.5 ps
     - +286.5 ps
     -
   * - Hold at SS
     - +30.3 ps
     - +30.3 ps
     - at least +8 ps
   * - Hold at FF
     - +12.1 ps
     - +12.1 ps
     - at least +8 ps
   * - Worst setup through a new cell, SS (``make eco-paths``)
     - 
     - +57.9 ps, ``round_token_q[0]`` to ``add_clip_q[2]``
     -
   * - Worst hold through a new cell, FF (``make eco-paths``)
     - 
     - +16.4 ps, ``round_clip_q[3]`` to the SI of ``round_q[27]``
     -
   * - Power on the sustained workload
     - 52.53 mW
     - 52.62 mW
     - at most 53.7 mW
   * - Placed cells
     - 49,795
     - 49,795
     - at most 50,000, none added
   * - Cycles per patch row
     - 65,857
     - 65,857
     - as in 1.2

The worst setup path of the block in func at SS now ends at a new cell: the
add's overflow of column 2 at 987 ps, one spare gate and the spare flop
``add_clip_q[2]``. The worst path of 1.2 (``wgt_active_q`` to ``prod_q`` in
column 0, +71.9 ps) is unchanged underneath. The power check annotates every
pin from its own run of the workload on the changed netlist, so the new logic's
activity is counted: the 114 used spares draw 0.048 mW (0.028 internal, 0.020
switching), and the block 0.09 mW more than 1.2 with the extra clock pins on
15 leaf nets and the longer nets.

Sign-off of the changed block
-----------------------------

``make release THREADS=4 SIGNOFF_JOBS=10`` on a clean clone of 2481543 with an
empty build folder, from ``build/reports/release.txt``::

    commit: 2481543e51380067c7dd74820e9175b4da5241fa, work tree clean at the start and at the end
    wall time: 34:27.02 (m:ss or h:mm:ss)
    peak memory: 11669 MB, the largest single process
      release-build: passed in 556 s
          eco base: PASS
          eco patch: PASS
          spare eco: 114 nets created, 377 pins connected, 238 nets routed again
      release-signoff: passed in 1351 s
          SIGNOFF PASS tpe_eco: 31 passed; not applicable: antenna, rebuilt, levels
      measure-built, scan-flush, four-state, check-floorplan-built, drain-access (19 of 19 runs),
      capture-timing, release-model-compare (0 differences over 1 ps), release-scan-chains: passed
      release-eco-record: passed in 82 s
          eco masks: PASS 6 metal and 6 via layers differ, no base layer
    RELEASE PASS

The sign-off ran every check under ``--release`` against the 1.2 base:
frozen (ports, placement, base layers, pins, pin order, outline), equiv, rtl,
bench, gatesim, coverage (100% of lines, 99.76% of branches), mutants (30 of
30, control 17 of 20), faults (8 of 8), the 16 goals and the record check
against ``runs/signoff.csv`` (written with ``--record`` on the same build at
403b671), among the 31. The only crossing entry of the change names the spare
flop that holds STATUS[4] in ``clk`` (``spare_c11_flop_1``), which
``make metal-eco`` checks against the register map.

The first release run of 4d2a96c passed the build, ``SIGNOFF PASS`` under
``--release`` and eight own checks, then its model comparison asked for the
views, whose finish stage took the full flow's database by default, and make
rebuilt the whole flow from ``rtl/`` over the changed block. It was stopped
there; 2481543 makes the finish take the metal-only stage's database in a
folder where that stage ran, and the release was run again from the start.

Own figures of the release run: SLVT 1.05% of cells, utilization 54.54%,
slice registers 0.000 um from their slots, ``clk`` insertion 323.3 ps at SS
(skew 33.7 ps) and 191.6 ps at FF, capture timing with ``scan_en`` hold
+56.8 ps at SS and +25.4 ps at FF, and the Liberty models within 0.8 ps of
the routed block.

The chains were traced again in the final DEF (``views/scan_chains.tsv``,
``scan_chains_eco.tsv``): 10,608 of 10,687 scan flops on the 9 chains, the
15 new ones among them, and the scan flush passed on every chain of the
changed netlist. The spare check reports the used spares::

    spares: 114 used by a change, aoi21 14, flop 15, inv 31, nand2 23, nor2 23, oai21 6, xor2 2, 415 free
    spares: farthest row site from a free spare flop 37.95 um at (288.4, 85.3)

The farthest row site from a free spare flop is 38.0 um after the change,
above the 30 um of the plan, since the change used every flop of the
clusters around the drain. The 30 um rule holds on all the spare flops of the
base; a next change in that area would find its flops farther away.

Digests of the changed block, from which a later metal-only change starts
(``eco/block_1_3.sha256``; it is still held to the base layers of 1.2 by
``signoff/tpe_eco.toml``)::

    b1842f24f778c4bdd655cc8cb28cc542aa3a8f4bce05e2d8a7c7e73468c04e97  final.def
    86e7ad0c29813a579a88a4b19faca9df360643e7a337d6f1fcbac9b3e644cf7c  final.v

The GDS differs from build to build in its header only (the merge writes a
date), so its digest is not recorded.

All-layer respin of the same RTL
--------------------------------

``make respin`` copied the committed tree of 4162383 (the same RTL, bench and
flow as the release, without its later ECO report additions) into
``build/respin/src`` and ran the whole flow from ``rtl/`` there at four layout
threads, then ``signoff run signoff/tpe.toml`` and our own checks. This is
the block that the next all-layer respin would start from. The sign-off
command passed every check but one::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 1386, recorded as 1382 (within 0.02)
            fail setup_slack_ns: 0.042593, recorded as 0.071889 (within 0.0187)
    SIGNOFF FAIL tpe (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

The record check holds the figures to those recorded for 1.2 in
``runs/signoff.csv``, and a respin moves them; its goals all passed. Lock
was not applicable in the copy, where the locked reference files are not found. Our
own checks (measurements, scan flush, four-state, drain SRAM access with the
19 runs, capture timing) all passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Respin (4162383)
     - Block of record (2481543)
   * - Setup, func at SS
     - +42.6 ps
     - +57.0 ps
   * - Hold at SS / FF
     - +29.4 ps / +8.0 ps
     - +30.3 ps / +12.1 ps
   * - Placed cells
     - 49,812
     - 49,795
   * - Power
     - 51.88 mW
     - 52.62 mW
   * - Cell area
     - 8,060 um2
     - 8,073 um2

The respin meets the targets of 1.3, with 0.03 ps of hold margin at FF over
the +8 ps target and 188 placed cells under 50,000. It is not signed off: a
respin would record its figures with ``--record`` first. These two margins
are the ones to watch when the base is next respun.

What was not run or stays open
------------------------------

* At a release the sign-off command leaves the extra bench out, so its bench,
  gate simulation and mutant checks see DRAIN_SAT only through ``extremes``,
  ``stalls +seed=2`` and ``reset``; the corner, the exact limits and the
  reset of the bit are then checked by ``make drain-access`` alone, on the
  RTL. The gate-level netlist is covered for them only by the equivalence
  check.
* A mutant of the STATUS read that skips the wait for the first status
  transfer after a core reset failed only ``apb_map`` in the four-state
  simulator (``tests/README.rst``, "Known misses").
* Reading ``tpe_cdc`` for that mutant, the core-side held status seems to
  load during a core reset while the APB side may still take it; it is hidden
  by ``apb_pslverr`` and by the next transfer, and was not looked into
  further. It is unchanged since 1.0.
