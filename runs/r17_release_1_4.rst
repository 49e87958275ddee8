r17: release 1.4, the 1066.7 MHz part and the 1200 MHz grade
=============================================================

Release 1.4 is commit 972cd8e. Its 1066.7 MHz part is the block of record of
release 1.3, rebuilt by ``make metal-eco`` with the same final DEF and netlist
digests (``eco/block_1_3.sha256``). Its 1200 MHz grade is the whole flow from
the RTL of 1.3 with ``GRADE=1200``, a new base for metal-only changes
(``runs/r16_grade_1200.rst`` gives how it got there). The release run was
``make release SIGNOFF_JOBS=12`` on a clean clone of 972cd8e beside the
project, with empty build folders, at the make file's four layout threads.
Grade figures below come from the sign-off record run of the same build in
the project (``signoff run signoff/tpe_1200.toml --record``), whose layout the
release rebuilt with the same digests.

Release run
-----------

Both parts passed, in 1 h 19 min 47 s wall time and at most 9,624 MB in one
process. From ``build/tpe/reports/release.txt`` and
``build/tpe_1200/reports/release.txt`` of the run::

    tpe release, part 1066 (tpe)
    commit: 972cd8efbc7be58972abc1fe7d94d8bb0d28579e, work tree clean at the start and at the end
    wall time: 39:19.18 (m:ss or h:mm:ss)
    peak memory: 9623 MB
      release-build: passed in 628 s
      release-signoff: passed in 1476 s
          SIGNOFF PASS tpe_eco: 31 passed; not applicable: antenna, rebuilt, levels
      measure-built, scan-flush, four-state, check-floorplan-built, drain-access,
      capture-timing, release-model-compare, release-scan-chains, release-eco-record: passed
    RELEASE PASS

    tpe release, part 1200 (tpe_1200)
    commit: 972cd8efbc7be58972abc1fe7d94d8bb0d28579e, work tree clean at the start and at the end
    wall time: 40:24.96 (m:ss or h:mm:ss)
    peak memory: 9399 MB
      release-build: passed in 364 s
      release-signoff: passed in 1189 s
          SIGNOFF PASS tpe_1200: 31 passed; not applicable: antenna, rebuilt, levels
      measure-built, scan-flush, four-state, check-floorplan-built, drain-access,
      capture-timing, release-model-compare, release-scan-chains: passed
      release-grade-base: passed in 0 s (eco base: PASS)
      eco-trials: passed in 772 s
    RELEASE PASS

The grade's sign-off figures in the release equal those of the record run::

    setup_slack_ns=0.043417 hold_slack_ns=0.010645 power_mw=56.6 cell_area_um2=8004.2
    synth_cells=43239 timed_endpoints=46498 excepted_endpoints=1386 max_delays_ns=0.8333

The 1066.7 MHz part's equal release 1.3's (setup_slack_ns=0.056958,
hold_slack_ns=0.012138, power_mw=52.622), and ``make metal-eco`` held its base
to ``eco/base.sha256``.

The clock fix
-------------

The first base of the grade (3de3ebe) had passed its sign-off, and a first
release run of it passed the 1066.7 MHz part (RELEASE PASS in 48 min 15 s,
SIGNOFF PASS under ``--release``, 31 passed), when the clock report of ``make
measure-tables`` failed on it::

    clock report: FAIL wire length read for 1316 of 1317 clock nets

``clkbuf_4_2__f_clk_trunk_2_0_clk`` drove no load. Its only leaf, a leaf of
pixel capture registers, had been fed one level higher by the clock tree
stage, which left the parent buffer behind. The stage now removes such a
buffer with its net (100e9c0), the base was built again and recorded again,
and that first release run was stopped in its grade part. The new base has
one clock buffer fewer and 63 more placed cells, since every later stage
repeats on it with other choices.

Timing of the grade
-------------------

Sign-off, with extracted parasitics, 5% OCV and 28 / 8 ps of uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +43.4 ps
     - +27.1 ps
   * - func
     - FF
     - +193.6 ps
     - +10.6 ps
   * - shift
     - SS
     - +219.2 ps
     - +27.1 ps
   * - shift
     - FF
     - +503.1 ps
     - +10.6 ps

The ten worst setup paths in func at SS, with their stages (cells on the path),
from ``make deficit-table`` on the routed database with the flow's own SPEF,
which reads the worst path 4.6 ps below sign-off's extraction::

    start                                   end                                 slack ps  cells
    u_array.g_col[3].u_column.prod_q[176]   u_array.g_col[3].u_column.part_q[52]    38.8     23
    u_array.g_col[0].u_column.prod_q[48]    u_array.g_col[0].u_column.part_q[16]    40.7     25
    u_norm.second_q                         u_norm.l1_c_high_q[37]                  40.7     25
    u_array.g_col[0].u_column.prod_q[240]   u_array.g_col[0].u_column.part_q[70]    41.9     22
    u_array.g_col[1].u_column.prod_q[48]    u_array.g_col[1].u_column.part_q[16]    41.9     21
    u_array.g_col[2].u_column.prod_q[176]   u_array.g_col[2].u_column.part_q[52]    42.2     22
    u_array.g_col[1].u_column.prod_q[176]   u_array.g_col[1].u_column.part_q[52]    43.4     23
    u_norm.l1_rsqrt_q[10]                   u_norm.l2_high_q[31]                    43.5     25
    prm_tdata[127]                          u_param_in.head_data_q[127]             43.6      3
    u_array.g_col[1].u_column.prod_q[240]   u_array.g_col[1].u_column.part_q[70]    43.7     22

By unit on the same database, every unit has all its endpoints above +25 ps.
The worst of each: the array +38.8 ps, the normalization +40.7 ps, the
parameter port +43.6 ps, the drain +47.2 ps, the pixel port +71.0 ps, the
token port +84.1 ps (``tok_tready`` to ``out_data_q``), the drain SRAM address
+164.0 ps and the line-bank read through the gather +209.1 ps. The two SRAM
paths rest on the macro's typical-only view with its 10% derate and are
estimates.

Clock tree (``make measure``): ``clk`` insertion at SS 327.6 ps mean (304.9 to
341.7), spread 36.7 ps, port registers within 22.6 ps of the mean (41.7 ps
allowed); at FF 194.3 ps mean, spread 21.4 ps, port registers within 12.3 ps.
``pclk`` at SS 151.6 ps mean, spread 4.1 ps. Capture mode (``make
capture-timing``): ``scan_en`` hold +60.1 ps at SS and +28.1 ps at FF.

Power of the grade
------------------

On the sustained workload at 833.3 ps (``make measure-tables``, from the
sign-off's power per instance)::

    group (mW)                   cells   internal  switching    leakage      total
    SRAMs (Liberty)                  8      9.588      0.092      1.031     10.711
    clock network                 1346      2.860      3.968      0.004      6.831
    registers                    10713     11.839      2.121      0.057     14.017
    logic                        36251      3.784      5.167      0.089      9.040
    SRAMs fixed, 2 mW each           8                                      16.000
    total                                                                   56.600

The budget is 58.4 mW ("Tubelet embedding engine: specification", section
"Power budget"), so 1.8 mW are left. Scaling release 1.3's 52.6 mW by the
clock gave about 57.2 mW; the grade spends less in logic than that scaling,
since its netlist has 1,912 fewer cells at synthesis, and its leakage, 1.18 mW
at the power check's typical corner against 1.1 mW at 1.3, grew little with
the 10,030 SLVT cells. The
static drop is 0.90% per rail. Both figures rest on the SRAM's typical-only
view and are estimates.

Cells of the grade
------------------

``scripts/cell_kinds.py`` on the final DEF and netlist (48,310 placed cells,
the eight SRAMs apart; 43,239 at synthesis):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - Cells
     - Share
   * - Registers
     - 10,713
     - 22.2%
   * - Logic and its inverters
     - 31,811
     - 65.8%
   * - Clock gates, clock buffers
     - 816, 530
     - 1.7%, 1.1%
   * - Repair buffers, port buffers
     - 1,610, 221
     - 3.3%, 0.5%
   * - Hold cells
     - 2,609
     - 5.4%
   * - Spares (inside the counts above by master)
     - 529
     - 1.1%

Hold cells by class: register to register 880, scan SI link 608, port 505,
SRAM input 457, logic to register 156, shared 3, ring rotation 0. The cell
budget after the clock tree read 46,593 placed cells, 48,593 with the
reserve of 2,000, against 50,000; the routed stages then added 1,717. SLVT:
10,030 of 48,310 cells, 20.76%, against 32%.

Metal-only trials on the base
-----------------------------

``make GRADE=1200 eco-trials`` on the base::

    eco trial row_seen: PASS setup +551.9 ps at SS (at least +25.0), hold +44.8 ps at SS and +17.4 ps
      at FF (at least +8.0) through its new cells; block setup +38.8 ps at SS, hold +27.3 and +10.7 ps;
      cells by kind: flop 3, inv 2, inv_fast 1, nand2_fast 1, nor2_fast 1, oai21 2, 28 nets routed again
    eco trial drain_under: PASS setup +109.5 ps at SS (at least +25.0), hold +38.6 ps at SS and
      +13.9 ps at FF (at least +8.0) through its new cells; block setup +38.8 ps at SS, hold +27.3 and
      +10.7 ps; cells by kind: aoi21 6, buf 1, buf_fast 4, flop 7, inv 34, inv_fast 7, nand2 35,
      nand2_fast 8, nor2 34, nor2_fast 7, oai21 4, xor2 4, 285 nets routed again

The drain trial (STATUS[5], 151 spare cells, 7 of them flip-flops) is of the
size of 1.3's change in cells, with fewer flops. The figures are our own
OpenSTA check on the flow's SPEF; the sign-off command's slack check passed on
the trial blocks of an earlier base with the same spares. Neither trial block
was signed off whole, proved equal to its RTL or run on the bench.

The digests of the base's final DEF and netlist are in
``eco/base_1200.sha256``, and the release checked the rebuilt grade against
them (``release-grade-base``).

Each part at its clock
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1066.7 MHz part
     - 1200 MHz grade
   * - Cycles per patch row (at the supply limit)
     - 65,857 (65,859)
     - 65,857 (65,859)
   * - Time per patch row
     - 61.74 us
     - 54.88 us
   * - Setup in func at SS, hold at FF
     - +57.0 ps, +12.1 ps
     - +43.4 ps, +10.6 ps
   * - Power
     - 52.6 mW
     - 56.6 mW
   * - Placed cells, SLVT share
     - 49,795, 1.05%
     - 48,310, 20.76%

What was not run or stays open
------------------------------

* The sign-off command leaves the seven DRAIN_SAT runs out at a release; ``make
  drain-access`` ran all 19 on the RTL at each part's clock.
* ``make cdc-status`` fails on the RTL of both parts (``doc/integration.rst``,
  "Status reads at the start of a core reset") and is not a release step.
* Hold cells were not cut below the first grade run's 2,280
  (``runs/r16_grade_1200.rst``).
* The property checks of ``tests/formal`` were not run for this release.
