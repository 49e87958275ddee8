r14: spare cells, the metal-only ECO stage, and the last power and clock items
==============================================================================

Release 1.1 (7e4570d) had no spare cells, so any logic change after tape-out
would have needed every mask again. This record gives the spare cells put
into the base, the scripted stage that makes a logic change in metal and vias
alone and its trial, the two power and clock items taken before the base is
fixed (the normalization stages' data registers, the trunk of ``clk``), and
the release run of 1.2. Function, outline, pins, constraints and limits are
those of 1.1; the bench (``tb/``, ``tests/cases/*.hex``) is unchanged.

Figures of the steps come from a full layout run of the commit named, at 4
layout threads: placed cells from ``scripts/cell_kinds.py``, hold cells by
class from the same script, setup and hold from the flow's own timer at the
ECO stage unless the sign-off command is named. Layouts repeat exactly at a
fixed thread count, but the hold cell count moved by up to about 300 between
netlists that differ only slightly, with the tree builder's clustering, so
a difference of a few hundred hold cells between two steps is not read as
the effect of either.

Spare cells (a13d755)
---------------------

``scripts/spares.py`` plans 40 clusters on the global placement, before the
clock tree: 33 of 12 cells on a grid of about 40 um along each strip of rows
between the SRAMs and the slice columns, three across the core's height, and
one of 19 at the middle of each control unit (``u_apb``, ``u_cdc``,
``u_sequencer``, ``u_param_in``, ``u_pixel_in``, ``u_drain``, ``u_norm``).
The mix and its reasons are in ``doc/plan.rst``, section "Spare cells". The
detailed placement places and fixes them; inputs are tied to the cluster's
tie-low cell, outputs are open. The script also checks the placed and the
routed block, and fails on ``tests/cases/spares/bad_placed.def`` (a spare
unfixed, one moved, one missing, a row site over 30 um from a spare flop; run
in ``make ci``). On the release run of 1.2::

    spares: 529 of 49715 placed cells (1.06%), and2 7, aoi21 40, buf 7, flop 94, inv 87, nand2 80,
      nor2 80, oai21 40, or2 7, tiehi 40, tielo 40, xor2 7
    spares: farthest row site from a spare flop 23.27 um at (129.8, 1.1), limit 30.0 um
    spare check: PASS

The script counts the cells of LEF class CORE, which leaves out the clusters'
80 tie cells (class CORE TIEHIGH and CORE TIELOW); against the sign-off
command's 49,795 placed cells of the same layout the 529 spares are 1.06% as
well.

The sign-off command needed no entry for the spares in the main
configuration: the final-netlist and equivalence checks passed with the
spares, cells with tied inputs and open outputs, as they stand. The
clock activity table, the scan flush and our floorplan check leave the spare
flops out by their name prefix (``spare_``, from ``flow/settings.tcl``), since
their clock is tied off and they lie on no chain (4c2b34f, 0d56ec6).

Normalization stages gated on their valid bits (90b94e8)
--------------------------------------------------------

The clock activity table of release 1.1 (``runs/r13_area_power.rst``,
section "Release 1.1") showed the normalization stages' data registers
clocked in every cycle of the sustained workload and holding their value at
99.5% of edges (1.4 of 6.9 G register edges a second), because their gates'
enable never fell. Entry, second and L1 to L8 stages now load on advance and
the valid bit of the stage that feeds them; valid and half bits still load on
every advance. The cycle counts are unchanged (65,857 cycles per row in the
locked bench), and the equivalence check proves the resynthesized netlist
equal to the new RTL. ``tests/formal/norm_gating.sby`` runs the gated module
in lockstep with the module before the change and proves every handshake
output equal and every output word equal while valid (k-induction), and
proves that no stage's data registers change in a cycle in which they do not
load; two planted faults fail it (``tests/README.rst``). These proofs run
outside CI.

On the release run of 1.2 the same table gives::

    unit                       clock    regs   gated   edges G/s  clocked %  changes G/s    held G/s  held %
    u_norm                       clk    2101    1948     212.397        9.5        7.045     205.351    96.7
    all                     clk/pclk   10593    7258    5720.131       51.2     2382.309    3337.822    58.4

The normalization registers take 0.21 G edges a second, against 1.4 G in
1.1, and all registers 5.72 G, against 6.9 G. Register power fell from 13.56
to 12.12 mW.

Trunk and tree of ``clk``
-------------------------

In 1.1 the trunk was already a binary tree of BUFx16f cells along the long
axis with four taps at mid height, but the tree builder buffered the trunk
again: a root buffer at the pin, one at the stub's branch point and one ahead
of each lower trunk cell, which gave eight to ten levels from the port to a
register. The steps, each on a full layout run:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Step (commit)
     - Figures
     - Decision
   * - Port net and the nets of the two upper trunk levels kept from the
       builder (``cts_trunk_kept_levels``), each tap moved to the mean x of its
       sinks (53dbfa3)
     - 1.1 netlist with spares: clk insertion 353.9 -> 324.6 ps mean at SS,
       205.6 -> 192.3 ps at FF, levels 8-10 -> 6-7, skew 34.3 ps at SS.
       Hold cells moved by +-300 from run to run with either trunk.
     - Kept for insertion and depth
   * - SRAM clock gates balanced at ICGx3 and swapped to ICGx5 after the tree
       (53dbfa3)
     - SRAM input hold cells 380 -> 331; sign-off hold at FF +7.1 -> +11.8 ps
       on the new trunk, as sign-off's hold at the SRAM inputs (typical-only
       view) reads 2.5 ps below the flow's
     - Kept
   * - One hold margin of 9 ps at the tree, global route and routed-block
       repairs, in place of 5 ps early and 9 ps at the end (9ece08a)
     - gated RTL with spares: hold cells 3,437 -> 3,235, placed cells
       50,785 -> 50,600
     - Kept
   * - No HB1 delay cells (9ece08a): its delay at FF is so small that many
       endpoints took two
     - hold cells 3,235 -> 2,830, placed cells 50,600 -> 50,159; setup +60 ps,
       hold +11.6 ps in the flow
     - Kept
   * - The 13 clock gates of ``wgt_active_q`` hung one level up, on the net
       ahead of their leaf's buffer (``cts_raised_gate_registers``, d2c5eac):
       ``wgt_active_q`` loads ``wgt_shadow_q`` with no logic between, so its
       hold followed the few ps by which the builder clocked the active gates
       later than the shadow gates
     - tree-stage hold repair 739 -> 558 cells, register-to-register hold
       cells 893 -> 560 (58 of them from ``wgt_shadow_q``, against 412),
       placed cells 50,220 -> 49,905; setup +58.2 ps, hold +11.3 ps in the flow
     - Kept
   * - Leaf buffers left without loads by the raised gates removed with their
       nets (d9e6cb1)
     - 5 buffers that switched and drove nothing
     - Kept

On the release run of 1.2, ``scripts/clock_report.tcl`` on the final DEF and
SPEF (``make measure-tables``)::

    clock pins 10462: registers 10454, SRAMs 8; tree cells 1377
    levels from the port (buffers and gates): 6 (580 registers), 7 (9,488), 8 (386);
      SRAMs at 5 (5) and 6 (3)
    level 1 to 3: the trunk, BUFx16f (1, 2, 4 cells); level 4 to 8: BUFx12f, BUFx8, BUFx4 and the gates
    leaf drivers 1108, registers per driver mean 9.4, max 32
    insertion at SS: registers min 301.0, mean 322.9, max 333.7, skew 32.6 ps; all pins skew 33.4 ps
    insertion at FF: registers min 177.6, mean 191.4, max 199.1, skew 21.5 ps

The trunk is the port net and three levels of BUFx16f (1, 2 and 4 cells) on
nets of twice the width and spacing; the four taps sit at x = 18.1, 170.1,
253.7 and 351.1 um with 169, 2,041, 1,249 and 646 sinks. The insertion fell
from 350.3 to 322.9 ps at SS, and the register-to-register hold cells from
957 to 537 (most of that with the raised gates). The scan SI link hold cells
did not fall (576 to 586). A link's hold follows the skew between two
neighbouring flops on different leaves, which a shorter trunk need not
change; that reading was not checked path by path.

The metal-only ECO stage (3fb0824, e703da2, 6323217)
----------------------------------------------------

``make metal-eco`` starts from the released base in ``build/tpe`` and a patch
of the RTL. ``scripts/eco_base.py`` refuses a base whose final DEF and
netlist differ from the digests in ``eco/base.sha256``; the patch goes into a
copy of ``rtl/``, which is synthesized; ``scripts/eco_patch.py`` finds the
registers and outputs whose next state differs from the base by
random-pattern signatures, cuts their cones at nets of the base, maps the new
logic onto the nearest free spares of the right domain, proves each patched
register over its support and writes the edit list; ``flow/spare_eco.tcl``
rewires the spares on the base database, routes the touched nets
incrementally and refuses an added, moved or resized cell; the flow's own
finish, GDS and views stages follow. ``signoff/tpe_eco.toml`` includes the
main configuration and signs the result off under ``[frozen]`` against the
base's final DEF, keeping ports, placement, base layers, pins, pin order and
outline. An exception for the spare pattern under ``except`` failed the frozen
check, since it matched no change (a used spare keeps its master and place),
so the configuration has none.

CI runs the scripts on their bad cases (``make eco-cases``): a spare missing
from the netlist, a change that needs more flops than the area holds, and a
base that is not the released one. Each is seen to fail with its message.

The trial change (``tests/eco/row_seen.patch``, register map
``tests/eco/row_seen.map``) adds a sticky bit, set when a row is done, carried
to the APB domain through a two-flop synchronizer and read at bit 2 of
``CFG_STATUS``. It never lands in ``rtl/``. On the base of the release run of
1.2 (the release step ``release-eco``; the first release run of 464c9ce gave
the same lines)::

    eco base: PASS
    spares: 529 listed, 449 free
    key points changed: 1, added: 3, registers removed: 0, set by the flow: 9
      changed register u_apb.rdata_q[2]
      added register u_cdc.row_seen_q
      added register u_cdc.u_row_seen_sync.stage1_q
      added register u_cdc.u_row_seen_sync.stage2_q
    cuts: 26 at base nets, 25 proved over their support (up to 16 sources), 1 on patterns alone
    cells by kind: aoi21 1, flop 3, inv 1, nor2 1, oai21 1
    nets created: 7, pins connected: 23
      u_cdc.u_row_seen_sync.stage2_q: spare_c33_flop_1, clock clknet_leaf_16_pclk, complement stored
      u_cdc.u_row_seen_sync.stage1_q: spare_c34_flop_1, clock clknet_leaf_18_pclk, true value stored
      u_cdc.row_seen_q: spare_c14_flop_1, clock clknet_leaf_96_clk_trunk_2_2_clk, complement stored
    check: edited base against the new netlist at 10707 key points on 4096 fresh patterns, 0 differ
    check: 4 of 4 patched registers proved over their support (up to 24 sources)
    register map: 4 registers, as tests/eco/row_seen.map
    eco patch: PASS
    spare eco: 7 nets created, 23 pins connected, 18 nets routed again

The 449 free spares are the 529 without the 80 tie cells. ``make eco-signoff``
then ran ``signoff run signoff/tpe_eco.toml -D build=build/eco/tpe -D
base=build/tpe --only frozen,equiv,slack,corners,clocks,crossings,structure,
placement,electrical,routing,drc,lvs -j 10 --out build/eco/signoff``::

    PASS  structure    7 of 7 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  crossings    6 of 6 items passed, 127 s
    PASS  frozen       6 of 6 items passed, 170 s
    PASS  electrical   13 of 13 items passed, 178 s
    PASS  slack        36 of 36 items passed, 180 s
    PASS  corners      11 of 11 items passed, 180 s
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  routing      6 of 6 items passed, 473 s
    PASS  clocks       16 of 16 items passed, 487 s
    PASS  drc          3 of 3 items passed, 614 s
    SIGNOFF PARTIAL tpe_eco (not signed off): 12 passed; not run: lock, design, bench, coverage,
      mutants, gatesim, size, rtl, macros, grid, antenna, power, ir, parasitics, sdc, constrained,
      exceptions, rebuilt, levels, goals, faults, record

From its ``report.json``: cells added 0, removed 0, moved 0; nets routed again
18; placed cells 49,795; setup in func +71.9 ps at SS and +286.6 ps at FF;
hold +30.3 ps at SS and +12.1 ps at FF; 0 DRC violations; wire length
339,732 um against 339,608 um in the base. The worst paths are those of the
base: the new nets lie on none of them.

A run with ``--only`` ends as ``SIGNOFF PARTIAL`` by design, never ``SIGNOFF
PASS``, so the release step ``eco-signoff`` fails unless each of the twelve
checks that it names passes.

The step leaves out checks that also apply to a changed block. They were run
on the same trial result, from the build of the first release run of 464c9ce
(its base has the release's digests), in a run of their own: ``signoff run
signoff/tpe_eco.toml -D build=build/eco/tpe -D base=build/tpe --only
size,macros,grid,parasitics,sdc,constrained,exceptions,antenna,power,ir -j 4
--out build/eco/signoff_more``::

    PASS  size         2 of 2 items passed, 29 s
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 185 s
    PASS  macros       7 of 7 items passed, 243 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  power        4 of 4 items passed, 425 s
    PASS  ir           2 of 2 items passed, 569 s
    PASS  constrained  19 of 19 items passed, 610 s
    PASS  exceptions   3 of 3 items passed, 610 s
    PASS  sdc          23 of 23 items passed, 610 s
    figures: synth_cells=45021 power_mw=52.528 timed_endpoints=46535 exceptions=10
      excepted_endpoints=1388 max_delays_ns=0.9375

The changed block's power reads 52.528 mW, against 52.526 mW for the base;
how the sign-off command's workload activity reaches the spare nets was not
looked into. Not run on the trial: lock, goals, faults, record, rebuilt and levels
(release checks), and design, bench, coverage, mutants, gatesim and rtl,
which read ``rtl/``, where the change never lands.

The equivalence check proves the changed block against the resynthesized,
patched RTL. The used spare flops stay off the scan chains (``doc/integration.rst``, section
"Spare cells and metal-only changes").

Release 1.2
-----------

The release run of e25c232 passed under the power goal of 1.1 (at most 67.3
mW) that ``signoff/tpe.toml`` still held; 464c9ce set the goal of 1.2 (at most
53.7 mW) and changed nothing else. A first release run of 464c9ce passed
every step, the trial ECO's sign-off included, and ended ``RELEASE FAIL, the
work tree changed during the run``, since documents were edited in the same
checkout while it ran. The tables of this record (spares, clock activity,
clock report, cells by kind, power by group, the ECO patch and the extra
checks of the trial) were read from that first run's build and sign-off
output; the second run below built the same final DEF and netlist (the
digests in ``eco/base.sha256``), the same routed picture, the same sign-off
figures line and the same ECO patch report. ``make release THREADS=4
SIGNOFF_JOBS=10`` on a clean checkout of 464c9ce, left untouched, and an empty
build folder::

    tpe release
    commit: 464c9ce9293ba2019edcf5b839a1167bbae43b17, work tree clean at the start and at the
      end
    wall time: 43:01.43 (m:ss or h:mm:ss)
    peak memory: 10096 MB, the largest single process (maximum resident set from /usr/bin/time -v
      of the whole run)
    steps:
      release-build: passed in 324 s
          scan chains: PASS, 9 chains written to build/tpe/views/scan_chains.tsv
          spare check: PASS
      release-signoff: passed in 1234 s
          SIGNOFF PASS tpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      measure-built: passed in 18 s
      slice distance: 4480 registers, farthest 0.000 um from its slot
        (u_gather.unfold_q\[9\]$_DFFE_PP_), limit 2.0 um; 0 over, 0 not FIXED, 0 missing: PASS
          SLVT share: 524 of 49795 cells, 1.05 %, limit 32 %: PASS
          utilisation: 54.54 % (19477.8 of 35709.7 um2), limit 60 %: PASS
          spare check: PASS
          clock tree at slow: PASS
          clock tree at fast: PASS
      scan-flush: passed in 3 s
          scan flush PASS
      four-state: passed in 1 s
          four-state check PASS
      check-floorplan-built: passed in 3 s
          check_floorplan: 6 passed, 0 failed
      drain-access: passed in 5 s
          drain SRAM access: PASS in 12 of 12 runs
      capture-timing: passed in 55 s
          capture timing: slow PASS
          capture timing: fast PASS
      release-model-compare: passed in 6 s
          0 differences over 1 ps
      release-scan-chains: passed in 5 s
      release-eco: passed in 928 s
          eco base: PASS
          eco patch: PASS
          spare eco: 7 nets created, 23 pins connected, 18 nets routed again
          scan chains: PASS, 9 chains written to build/eco/tpe/views/scan_chains.tsv
          spare check: PASS
      SIGNOFF PARTIAL tpe_eco (not signed off): 12 passed; not run: lock, design, bench, coverage,
        mutants, gatesim, size, rtl, macros, grid, antenna, power, ir, parasitics, sdc, constrained,
        exceptions, rebuilt, levels, goals, faults, record
      eco sign-off: PASS (frozen,equiv,slack,corners,clocks,crossings,structure,placement,
        electrical,routing,drc,lvs)
    RELEASE PASS

The sign-off command's goals check passed 16 of 16 goals, the power goal of
at most 53.7 mW among them, the faults check 8 of 8 and the record check 18
of 18 against ``runs/signoff.csv``, recorded by ``signoff run --record`` on
the build of 37d84ca (e25c232), whose layout has the same digests as the
release run's. The figures line::

    figures: bench_row_cycles=65857 bench_row_cycles_limit=65859 synth_cells=44989 die_area_um2=36810
      core_area_um2=35710 cell_area_um2=8072.9 wire_length_um=3.3961e+05 power_mw=52.526 period_ns=0.9375
      setup_slack_ns=0.071889 hold_slack_ns=0.012142 timed_endpoints=46529 exceptions=10
      excepted_endpoints=1382 max_delays_ns=0.9375 core_aspect=5

Setup in shift at SS +242.2 ps; hold at SS +30.3 ps; IR drop 0.88%; SLVT
1.05% of cells; utilisation 54.54%. ``make measure-tables`` on the first
run's build and sign-off output::

    placed cells 49795: registers 10687 (94 of them spare flops), clock gates 861, clock buffers 566,
      hold cells 2399 (port 523, register to register 537, scan SI 586, SRAM input 355, logic 205,
      ring rotation 190, shared 3), repair buffers 1421, port buffers 265, logic inverters 12174,
      logic 21422

    group (mW)                   cells   internal  switching    leakage      total
    SRAMs (Liberty)                  8      8.527      0.082      1.031      9.640
    clock network                 1427      2.988      3.771      0.004      6.763
    registers                    10687     10.263      1.822      0.031     12.116
    logic                        37681      3.205      4.772      0.030      8.007
    SRAMs fixed, 2 mW each           8                                      16.000
    total                                                                   52.526

The clock gates rose from 748 to 861 with the gated normalization stages.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (7e4570d)
     - Release 1.2 (464c9ce)
   * - Placed cells (spares included)
     - 49,362
     - 49,795 (529 spares)
   * - Cells at synthesis
     - 45,055
     - 44,989
   * - Clock buffers, clock gates
     - 523, 748
     - 566, 861
   * - Hold cells
     - 2,559
     - 2,399
   * - Hold cells: port, register, scan, SRAM, logic, ring, shared
     - 512, 957, 576, 354, 156, 0, 4
     - 523, 537, 586, 355, 205, 190, 3
   * - Power, sustained workload
     - 53.74 mW
     - 52.53 mW
   * - SRAMs (Liberty, fixed 16.0 mW apart)
     - 9.64 mW
     - 9.64 mW
   * - Clock network
     - 6.74 mW
     - 6.76 mW
   * - Registers
     - 13.56 mW
     - 12.12 mW
   * - Logic
     - 7.80 mW
     - 8.01 mW
   * - Register clock edges, all and ``u_norm``
     - 6.9 G/s, 1.4 G/s
     - 5.72 G/s, 0.21 G/s
   * - Setup at SS, func (shift)
     - +52.7 ps (+290.5 ps)
     - +71.9 ps (+242.2 ps)
   * - Hold at SS, at FF
     - +29.2 ps, +10.2 ps
     - +30.3 ps, +12.1 ps
   * - clk insertion at SS (mean, range), skew
     - 350.3 ps (337.5 to 363.7), 26.2 ps
     - 322.9 ps (300.3 to 333.7), 33.4 ps
   * - clk insertion at FF (mean, range), skew
     - 205.3 ps (196.8 to 212.4), 15.6 ps
     - 191.4 ps (177.6 to 199.1), 21.5 ps
   * - Levels from the port to a register
     - 8 to 10 (trunk buffered again by the builder)
     - 6 (580), 7 (9,488), 8 (386)
   * - Leaf drivers, registers per leaf (mean, max)
     - 990, 10.6, 32
     - 1,108, 9.4, 32
   * - IR drop
     - 0.86%
     - 0.88%

The ring rotation class (hold cells on the accumulator ring's rotation
paths) has 190 cells in 1.2 and had none in 1.1; the cause was not looked
into. The skew at SS rose from 26.2 to 33.4 ps with the shorter tree (our
limit 50 ps); the registers alone spread over 32.6 ps.

Left open: the placed-cell margin is 205 cells, within the run-to-run
movement of the hold cells, so a change that moves the clustering can take
the block over 50,000.
