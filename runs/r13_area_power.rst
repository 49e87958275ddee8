r13: area and power on the released outline
===========================================

Release 1.0 (194f735) met every limit but carried 51,089 placed cells against
the specification's 50,000 and drew 70.9 mW on the sustained workload. This
record measures where its cells and power went, and gives each idea that was
tried on the same outline, pins and constraints, kept or dropped.

Where the cells and the power went in release 1.0
-------------------------------------------------

``make measure-tables`` on the build of the release run of 194f735 and on
the sign-off command's output of that run. ``scripts/cell_kinds.py``
(final DEF and netlist)::

    placed cells 51089 (fill and tap cells left out; SRAMs counted apart: 8)
    kind                          cells        %
    registers                     10593    20.73
    clock gates                     762     1.49
    clock buffers                  1579     3.09
    hold cells                     3188     6.24
      port                          845     1.65
      register to register          741     1.45
      scan SI link                  693     1.36
      SRAM input                    401     0.78
      logic to register             277     0.54
      ring rotation                 222     0.43
      shared                          9     0.02
    repair buffers                 1530     2.99
    port buffers                    195     0.38
    logic inverters               12056    23.60
    logic                         21186    41.47

    unit                    reg      icg   clkbuf     hold   repair     port      inv    logic    total
    u_apb                    70        0       12        3        7       81       95      117      385
    u_array                4871      242      566     1009      320        3     6907     8395    22313
    u_cdc                   186       12       25       21       25        3      129      137      538
    u_drain                2196      157      287      698      406        1     2056     3675     9476
    u_gather                132       19       36       16      113        1       21      392      730
    u_line_banks              0        0        6       89       54        0      147       54      350
    u_norm                 2101      218      400      334      359       70     2398     7996    13876
    u_param_in              809      114      226      584      184       34      230      221     2402
    u_pixel_in              166        0       16      423       19        2       31       79      736
    u_reset_* (4)             8        0        1        8        0        0        4        0       21
    u_sequencer              54        0        4        3       43        0       38      120      262

A cell without a unit in its name (repair, hold and logic cells) is charged
to the unit of its loads, a clock cell to the unit of the clock pins below
it. Of the hold cells, 235 are port input buffers that hold repair resized
into delay cells.

``scripts/power_groups.py`` on the sign-off command's power per instance
(``test=workload``, mode func, TT); the group totals match the command's
within 0.001 mW::

    group (mW)                   cells   internal  switching    leakage      total
    SRAMs (Liberty)                  8     22.957      0.081      1.031     24.069
    clock network                 2341      4.800      4.537      0.008      9.345
    registers                    10593     11.648      1.785      0.029     13.463
    logic                        38155      3.175      4.837      0.030      8.042
    SRAMs fixed, 2 mW each           8                                      16.000
    total                                                                   70.919

    clock network: buffers ahead of the gates 346 cells 4.461 mW, clock gates
    762 cells 0.948 mW, buffers behind clock gates 1,233 cells 3.936 mW

    by unit (mW)         sram     clock  register     logic   leakage     total
    u_array             0.000     4.896     9.060     5.901     0.026    19.856
    u_drain             6.003     0.983     1.591     1.430     0.271    10.008
    u_line_banks       18.066     0.122     0.000     0.058     0.774    18.246
    u_norm              0.000     2.567     1.728     0.055     0.020     4.350
    (other units together under 2.5 mW)

Each SRAM drew 3.0 mW from its Liberty view, 2.869 mW of it on the clock pin
(1.345 pJ an edge, both edges, every cycle). The macro's view charges that
energy whether or not the chip enable is high, and ``scripts/clock_activity.py``
found the drain SRAMs enabled in 1.8% of cycles (56 clock edges per access)
and the line banks in 49% (2 edges per access). The 16 mW that the limits add
for the eight SRAMs does not move with anything in the block.

``scripts/clock_report.tcl`` on the final DEF and SPEF::

    clock pins 10462: registers 10454, SRAMs 8; tree cells 2303
    levels from the port: 8 (476 registers), 9 (9,930), 10 (48)
    leaf drivers 1348, registers per driver min 1, mean 7.8, max 20
      (415 drivers with 3 registers, 265 with 4)
    insertion at SS: min 339.3, mean 361.5, max 379.3, skew 40.0 ps
    insertion at FF: min 196.8, mean 210.4, max 231.0, skew 34.2 ps
    latest pins at SS: u_pixel_in.write_data_q[*] on clkbuf_leaf_2_clk_trunk_2_0_clk

The tree builder had built a small tree of its own behind each clock gate:
a BUFx16f or BUFx12f root and BUFx4 leaves of three or four registers, 1,233
of the 1,579 clock buffers and 3.9 mW, although a gate has about seven
registers. That is the low leaf fanout and the extra level.

Ideas, in the order tried
-------------------------

Each was judged on the routed ECO stage of a full layout run (about one
minute from synthesis on 4 threads), and the kept ones with the sign-off
command's ``slack``, ``power`` and ``clocks`` checks. Placed cells come from
``scripts/cell_kinds.py``, hold cells from ``scripts/hold_cells.py``; setup and
hold are the sign-off command's where it ran, else the flow's own.

1. **Trees from the trunk taps only** (``clock_tree_synthesis -clk_nets`` with
   the four tap nets; the builder then leaves the nets behind the gates
   alone). Placed cells 49,430, hold cells 2,661. Dropped: each tap became a
   tree of its own, unbalanced against the others. The west tap (163 sinks)
   reached its registers 60 to 80 ps before the rest: skew 103.2 ps at SS,
   pixel port registers 72.1 ps from the mean (our check allows 46.9 ps).
2. **Gate outputs kept from the builder** (``set_dont_touch`` on every gate's
   output net of up to 16 registers; gates sized by register count, ICGx1 to
   ICGx3). One tree, balanced with the gates' delay. Placed cells 49,503, hold cells 2,891, setup +59.0 ps and
   hold +7.1 ps in the flow; skew 53.2 ps at SS, over our 50 ps. Kept, with
   the next step.
3. **Tree skew aim of 20 ps** (``-max_skew 20``). Skew 44.0 ps at SS and 32.1
   ps at FF, port registers within 13.0 ps of the mean, placed cells 48,830,
   hold cells 1,977 (the builder adds depth to the early branches in place
   of hold cells). Kept.
4. **SRAM clock gates** (RTL, ``tpe_sram``): the macro is clocked through
   the kit's clock gate, enabled by chip enable, opened by ``scan_en``. The
   gate sits beside the clock pin and drives it; the buffer that fed each
   SRAM from its nearest leaf went away. Sign-off on this layout: power
   54.1 mW (SRAMs by Liberty 24.1 -> 9.6 mW), setup +51.3 ps, hold +10.9 ps
   (FF), placed cells 49,207. The ``clocks`` check failed: 196 register clock
   pins over 60 ps of slew at TT, up to 87.8 ps, behind gates sized by count
   whose registers lie far apart. Kept, with the next step.
5. **Gates sized by their edge** (``cts_gate_cells``, ``cts_gate_slew``): a
   first tree gives the gates real clock edges; each gate goes up a size
   until the slowest edge at its registers is within 65 ps at SS, and a gate
   that ICGx5 cannot serve gets buffers behind it (6 of 748); then the tree
   is built again. Kept. Figures in the table below (layout s2, the same as
   d9e94d3 builds).
6. **Hold cells of earlier stages taken out at the ECO stage** where the
   routed path keeps 7 + 2 ps without them, before the ECO's repair: 615 cells
   taken out, 1,237 put in again (696 without the step); 2,298 hold cells
   against 2,362. Dropped: 64 cells for a second routing of 1,200 nets.
7. **Spare setup slack given to power** (``repair_timing -recover_power 100
   -setup_margin 40`` after the clock tree stage's setup repair). It resized
   12 cells. Dropped.

8. **Hold of ``scan_en`` repaired in the layout.** The capture timing
   (``make capture-timing``) on the release 1.0 layout failed: hold -28.9 ps
   at SS and -22.9 ps at FF at the SE pin of ``u_cdc.working_eps_q[27]``,
   which hung on the ``scan_en`` input net without a buffer, since no mode
   that the repairs saw gave ``scan_en`` an input delay. The repairs now give
   it the capture budget's minimum (0 ps from each clock's mean arrival).
   Capture timing then passed: ``scan_en`` hold +59.4 ps at SS and +28.0 ps
   at FF. Kept.
9. **ECO hold margin 9 ps** in place of 7. The sign-off command read hold
   +6.8 ps at FF on the layout of step 8 (``u_pixel_in.write_data_q[117]``
   into an SRAM data pin), where the flow read +9.1 ps; the goal is 8 ps.
   With 9 ps: +10.2 ps at FF, 113 more hold cells. Kept.

The rtl check of the sign-off command failed on the clean build of d9e94d3:
"1 of 10601 registers' next states differ from the RTL: pos_pass". That is
the parameter input's pass count, of which synthesis keeps bit 0 alone, the
only bit that the drain reads; it toggles at every pass, as the count runs
over 48 passes. The equivalence check proved that final netlist equal to the
RTL with registers unpaired (``make equivalence
EQUIV_NETLIST=build/tpe/final.v``), and with ``pos_pass`` and
``u_param_in.pass_q`` under ``[[retimed]]`` the rtl check passed on the same
build (7 of 7 items). Listing ``pos_pass`` alone did not pass it.

Not tried: splitting the worst setup path's select bit
(``u_norm.l5_half_q``, 27 loads), as setup holds +57 ps; gating the
normalization stages' data registers on their valid bits. The clock activity
table shows those registers clocked in every cycle of the workload and
holding their value at 99.5% of the edges (1.4 of the 6.9 G edges a second
of all registers), because their gates' enable ``~skid_valid_q`` never fell;
it would need an RTL change in ``tpe_norm`` and a check that no stage's data
is read without its valid.

Release 1.1
-----------

``make release`` on a clean checkout of 7e4570d and an empty build folder, 4
layout threads, 8 sign-off jobs::

    tpe release
    commit: 7e4570d8914126037929abcf0bd8752227f9ecf3, work tree clean at the start and at the end
    wall time: 28:22.68 (m:ss or h:mm:ss)
    peak memory: 10093 MB, the largest single process
    steps:
      release-build: passed in 259 s
      release-signoff: passed in 1359 s
          SIGNOFF PASS tpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      measure-built: passed in 12 s
          slice distance: 4480 registers, farthest 0.000 um from its slot ...: PASS
          SLVT share: 327 of 49362 cells, 0.66 %, limit 32 %: PASS
          utilisation: 54.17 % (19344.1 of 35709.7 um2), limit 60 %: PASS
          clock tree at slow: PASS
          clock tree at fast: PASS
      scan-flush, four-state, check-floorplan-built, drain-access: passed
      capture-timing: passed in 53 s
          capture timing: slow PASS
          capture timing: fast PASS
      release-model-compare: passed in 6 s
          0 differences over 1 ps
      release-scan-chains: passed in 4 s
    RELEASE PASS

The sign-off command's goals check passed 16 of 16 goals, the four of release
1.1 among them, the rtl check 7 of 7 items with the ``[[retimed]]`` entry, the
faults check 8 of 8, the record check 18 of 18 against ``runs/signoff.csv``
as recorded from the layout of c700025 (7e4570d builds the same layout). The
figures line::

    figures: bench_row_cycles=65857 synth_cells=45055 die_area_um2=36810 core_area_um2=35710
      cell_area_um2=7939.1 wire_length_um=3.3204e+05 power_mw=53.736 period_ns=0.9375
      setup_slack_ns=0.052742 hold_slack_ns=0.010167 timed_endpoints=46302 exceptions=10
      excepted_endpoints=1380 max_delays_ns=0.9375 core_aspect=5

``make measure-tables`` on that build and the release run's sign-off output::

    placed cells 49362: registers 10593, clock gates 748, clock buffers 523, hold cells 2559
      (port 512, register to register 957, scan SI 576, SRAM input 354, logic 156, shared 4),
      repair buffers 1355, port buffers 297, logic inverters 12139, logic 21148

    group (mW)                   cells   internal  switching    leakage      total
    SRAMs (Liberty)                  8      8.527      0.080      1.031      9.638
    clock network                 1271      2.695      4.045      0.004      6.743
    registers                    10593     11.730      1.799      0.030     13.559
    logic                        37498      3.079      4.688      0.028      7.795
    SRAMs fixed, 2 mW each           8                                      16.000
    total                                                                   53.736

    per SRAM, internal power against the clock pin at every edge: drain 1.8%,
    line banks 48.9 to 49.0% (the share of cycles with chip enable)

    clk insertion at SS: min 337.5, mean 350.3, max 363.7, skew 26.2 ps
    clk insertion at FF: min 196.8, mean 205.3, max 212.4, skew 15.6 ps
    leaf drivers 990, registers per driver mean 10.6, max 32; tree cells 1236

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (194f735)
     - Layout s2 (d9e94d3)
     - Release 1.1 (7e4570d)
   * - Placed cells
     - 51,089
     - 49,243
     - 49,362
   * - Clock buffers, clock gates
     - 1,579, 762
     - 510, 748
     - 523, 748
   * - Hold cells
     - 3,188
     - 2,362
     - 2,559
   * - Hold cells: port, register, scan, SRAM, logic, ring, shared
     - 845, 741, 693, 401, 277, 222, 9
     - 631, 836, 382, 323, 188, 0, 2
     - 512, 957, 576, 354, 156, 0, 4
   * - Power, sustained workload
     - 70.9 mW
     - 53.7 mW
     - 53.7 mW
   * - SRAMs (Liberty, fixed 16.0 mW apart)
     - 24.1 mW
     - 9.6 mW
     - 9.6 mW
   * - Clock network
     - 9.3 mW
     - 6.7 mW
     - 6.7 mW
   * - Registers
     - 13.5 mW
     - 13.6 mW
     - 13.6 mW
   * - Logic
     - 8.0 mW
     - 7.8 mW
     - 7.8 mW
   * - Setup at SS, func
     - +58.9 ps
     - +57.2 ps
     - +52.7 ps
   * - Hold at SS, at FF
     - +28.3 ps, +11.4 ps
     - +25.8 ps, +10.0 ps
     - +29.2 ps, +10.2 ps
   * - clk insertion at SS (mean), skew at SS
     - 361.5 ps, 40.0 ps
     - 350.0 ps, 24.7 ps
     - 350.3 ps, 26.2 ps
   * - clk insertion at FF (mean), skew at FF
     - 210.4 ps, 34.2 ps
     - 203.0 ps, 16.6 ps
     - 205.3 ps, 15.6 ps
   * - Leaf drivers, registers per leaf (mean, max)
     - 1,348, 7.8, 20
     - 990, 10.6, 32
     - 990, 10.6, 32

Layout s2 is the layout of step 5, before steps 8 and 9. The clock gates' own
power rose from 0.9 to 2.0 mW, as they now drive the wires to their registers. The insertion delay fell by 11.5 ps only: the trunk
and the tree above the gates still take eight to nine levels.
