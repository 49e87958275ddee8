Design review
=============

The plan was reviewed against the requirements alone, by reading and
arithmetic, before any design work. A second review of the plan followed
(R2 below), and a third of the plan's 1200 MHz speed grade (SG below), with
slacks projected from the sign-off output of release 1.3 by taking 104.2 ps off
each. A fourth covered the status crossing erratum of release 1.5 (ER below),
read against the plan and the project at release 1.4; it traced the fix through
``rst_n`` alone at each phase of the handshake, ``presetn`` alone, both resets,
back-to-back minimum resets and the scan bypass, and found an allowed response
in each, so its findings are in how the fix is proved, signed off and run in CI. A
fifth read the plan's section for the all-layer tape-out of release 1.6 (RT
below) against the requirements and the plan, with the budgets recomputed from
the plan's figures. Each finding has a failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs (see ``tests/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - N = 4. Pass k drains in the first tile of pass k + 1, but pass k + 1's
       positional words arrive about 20 cycles before that drain reads the
       single staging area, so every pass adds the next pass's terms. Holding
       ``prm_tready`` instead blocks tile 0's weights, and the engine deadlocks.
     - High
     - Positional words of pass ``p`` follow the last weight word of pass
       ``p - 1`` and go to one of two staging areas, chosen by the pass count
       since reset, in the SRAM that does not take that pass's results.
     - ``test=workload`` (a distinct positional term for every token and
       channel, bit-exact), ``test=stalls``
   * - DR-2
     - The drain ran in the first tile of every pass and once more after the
       last, so a row drained P + 1 times, and after reset the ring's unknown
       contents were drained into row 0.
     - High
     - A flag marks a ring that holds an undrained pass. The first drain of a
       row is in pass 1, and 14 drain-only cycles follow the last pass. The
       ring rotates on valid or drain cycles.
     - ``test=workload`` (consecutive rows with different data, bit-exact).
       The four-state check after reset runs on the final netlist.
   * - DR-3
     - With A = 7,000 um2, 5 H^2 x 0.53 = A + 11,236 um2 gives H = 82.96 um
       (307 rows), but an upright SRAM needs 312 rows.
     - High
     - The floorplan script computes H from the synthesized area. The R90
       arrangement that the plan offered for fewer rows has no pin access, so
       the SRAMs always stand upright and the rows are raised to 312 where 53%
       gives fewer.
     - The floorplan record in ``runs/`` and the CI floorplan check
   * - DR-4
     - After two APB writes the toggle request and the core's copy are both
       0, so a core reset alone brings back the old shift while APB reads the
       new one. A short ``rst_n`` pulse can fall between two ``pclk`` edges.
     - High
     - Each domain synchronizes the other's reset, both ends of the
       handshakes are held in reset while either domain is, and the core's
       configuration is invalid until it has been sent again. Each reset lasts
       at least 43 ``clk`` and 4 ``pclk`` cycles.
     - ``test=reset`` (seeds 1 and 2: each reset alone and both together at
       the minimum length, in mid-traffic, with an access in the first cycle
       after each reset), ``test=reset_sweep`` (each reset started in each
       cycle of a transfer), ``test=apb_map``
   * - DR-5
     - The shift changes in drain cycle 7 of pass 20, so two halves of a pass
       are rounded differently.
     - Medium
     - The core's working copy loads at the start of a stripe.
     - ``test=workload`` (SHIFT and EPS written during row 0),
       ``test=malformed`` (a restarted stripe takes the new values)
   * - DR-6
     - Tile t + 1 swaps in cycle 3 of its reads, but at the full stream rate
       tile t + 2's first words arrive earlier and overwrite its shadow
       weights.
     - Medium
     - A shadow-full flag per column, cleared by the swap. A tile starts only
       when all flags are set, and an N-word buffer takes words early.
     - ``test=workload`` (distinct weights in every tile, parameter stream
       always valid)
   * - DR-7
     - A source that paces the weight words at one per 3.5 cycles falls 24.5
       cycles behind per pass, because of the positional words, and a row
       takes 67,032 cycles.
     - Medium
     - The interface states the supply per tile as a deadline for each word.
     - ``test=workload`` prints ``FIGURE row_cycles``,
       ``test=supply_limit`` prints ``FIGURE row_cycles_limit``
   * - DR-8
     - For N = 5 a pass holds 8.75 words of results, which needs a masked
       write, and the staging area was sized for N = 4.
     - Medium
     - P = ceil(192 / N), dead columns write zero, results packed through a
       carry register, word map checked for N = 3 to 6.
     - ``tests/run_ncol.sh`` (N = 3, 5 and 6 against the model)
   * - DR-9
     - The region widths summed to 437 um against a 421 um core, and the
       drain strip sat near 100% density while the array sat at 25%.
     - Medium
     - Each region is sized from its own cells at one common density.
     - The region report in the first placed run's record
   * - R2-1
     - Row r runs with shift 8, and shift 10 is written for row r + 1. Row
       r + 1's load starts the cycle after row r's last bank read and loads the
       working copy, so row r's last pass, drained later, uses 10, and so does
       its normalization.
     - High
     - The drain copies SHIFT when pass 0 starts and the normalization copies
       EPS when it starts.
     - ``test=workload`` (SHIFT 8 to 10 written during row 0, row 1's load
       starting the cycle after row 0's last bank read)
   * - R2-2
     - Only ``rst_n`` is pulsed while APB holds shift 9 and the first pixel
       word waits. The core accepts the word before the configuration has been
       sent again, and the row runs with the reset value.
     - High
     - ``pix_tready`` stays low until a configuration transfer has completed
       after the last reset of either domain.
     - ``test=reset`` (core reset alone while APB holds SHIFT 9 and the first
       word of the next stripe is held valid)
   * - R2-3
     - The source delivers 391 words per pass but pauses 40 cycles once per
       pass. Each pause inserts an idle tile, and a row takes 66,528 cycles.
     - Medium
     - The interface gives each word's deadline and the longest pause (24
       cycles at N = 4).
     - ``test=supply_limit`` (each tile's words at their deadline, and a
       24-cycle pause)
   * - SG-1
     - The timing plan was sized on one path, when about 400 endpoints fall
       short. Release 1.3's slacks less 104.2 ps give 134 endpoints below zero
       and 417 under +30 ps (the normalization 207, the array 172, the drain
       25, the pixel input 10), and the array's stages from ``prod_q`` to
       ``sum_q`` are all short, so useful skew has nothing to borrow.
     - High
     - The deficit is read by unit at a first placement at 833.3 ps, and each
       unit gets the measure that it calls for, switched off for the
       1066.7 MHz part.
     - The deficit table by unit in the grade's first run record
       (``runs/r16_grade_1200.rst``)
   * - SG-2
     - The last build of this RTL placed 49,812 cells, 188 under 50,000, and
       hold cells move by about 300 between similar runs, so more spares,
       repair buffers and hold cells pass the ceiling.
     - High
     - The same 529 spares, placed anew. Cells are counted by class after the
       clock tree, hold is fixed at its cause first (SRAM and port register
       clocks), and the grade is synthesized into LVT and SLVT.
     - Placed cells by class in the grade's sign-off and run record
   * - SG-3
     - No evidence that a metal-only change closes on the new base: the
       spare-built path ``round_token_q`` to ``add_clip_q[2]`` of 1.3 reads
       about -47 ps at 833.3 ps, and spare joins reached 131.5 um.
     - Medium-high
     - Before the base is frozen, the trial change of ``tests/eco`` and a
       drain trial of 1.3's size are made on it at 833.3 ps and must close at
       +25 ps, with SLVT and higher-drive cells in the spare mix.
     - ``make eco-trials GRADE=1200`` and its run record
   * - SG-4
     - The plan gave the SRAM a minimum period of 780.5 ps, which is the slack
       of the minimum-period check at 937.5 ps; the view gives 157 ps. The
       real SRAM paths were hidden.
     - Medium
     - The plan gives the line-bank read through the gather and the drain SRAM
       address setup, as estimates on the typical-only view.
     - The SRAM rows of the grade's deficit and path tables
   * - SG-5
     - The power budget read as logic alone. The macros draw 25.6 of 52.62 mW
       at 1.3, of which 16 mW is fixed; scaling 1.3 gives about 57.2 mW, so
       1.2 to 2.0 mW are left, not 5 mW.
     - Medium
     - The budget is the 37.7 mW that is not the fixed SRAM share, scaled by
       1200 / 1066.7, plus the 16 mW (58.4 mW).
     - The power goal of ``signoff/tpe_1200.toml`` and the power table by
       group in the run record
   * - SG-6
     - ``make metal-eco`` takes the difference between ``rtl/`` and the RTL of
       1.2, so a pipeline stage in ``rtl/`` would become part of a metal-only
       change.
     - Medium
     - A stage would be switched by a parameter left at its 1.3 value. The
       grade needs none: it is built from the RTL of 1.3.
     - ``make signoff``: the block of record's final DEF and netlist equal the
       digests of 1.3 (``eco/block_1_3.sha256``)
   * - SG-7
     - The bench runs at the first clock of the design description, and the
       power check compares the workload's period with the mode's, so a grade
       configuration on the 1066.7 MHz description runs at 937.5 ps.
     - Medium
     - ``signoff/tpe_1200.toml`` names ``design_1200.json``, whose ``clk``
       runs at 0.8333 ns.
     - The bench and power checks of the grade's sign-off
   * - SG-8
     - ``pix_tvalid`` to ``address_q`` projects to about +4 ps and
       ``tok_tready`` to ``out_data_q`` to about +23 ps, and skew cannot help
       port registers. A period written as 0.83333 ns exceeds the locked
       0.8333 ns.
     - Low
     - The grade's synthesis at 833.3 ps shortens the logic behind those port
       registers; the SDC writes 833.3 ps.
     - The port rows of the grade's path table, and the sdc check
   * - ER-1
     - The defect shows only when ``rst_n`` falls in clk cycles 10 to 27 of a
       64-cycle status transfer at 937.5 ps (11 to 31 of 73 at 833.3 ps) and
       the read is sampled at the second or third ``pclk`` edge after. No port
       shows the request, so a bench reset at a fixed time passes on the faulty
       RTL.
     - High
     - The bench takes its mark at the ports (the first STATUS read without
       ``apb_pslverr`` after a reset) and steps the fall through every clk
       cycle of one status period (73), with a read at each of the first four
       ``pclk`` edges after it.
     - ``test=reset_sweep``, seen to fail on the RTL of 1.4 at both clocks and
       to pass on 1.5 (``runs/r18_release_1_5.rst``)
   * - ER-2
     - The bench lists twelve runs, the cap. Folding the stall seeds frees one
       place and the saturation run takes it, so a separate status reset run
       would be the thirteenth.
     - High
     - The status reset cases go into ``test=reset_sweep``.
     - The design and bench checks of both sign-off configurations at the
       release
   * - ER-3
     - ``tpe_1200`` holds a ``[frozen]`` table against the block of record, and
       included files cannot override one another, so a change configuration
       that includes it cannot hold the change to its base.
     - Medium-high
     - The grade's common entries are in ``signoff/tpe_1200_common.toml``,
       which has no ``[frozen]`` table. ``tpe_1200`` and ``tpe_1200_eco``
       include it, and ``tpe_1200_eco`` holds ports, placement, base layers,
       pins, pin order and outline to the grade base's final DEF.
     - SIGNOFF PASS of ``tpe_1200_eco`` under ``--release``
   * - ER-4
     - Cutting the parameter input's six-bit pass count to the one bit that is
       read changes the function at N = 5, where 39 passes make bit 0 no
       toggle, and the N = 5 runs check one row only.
     - Medium
     - No clean-up. The ``[[retimed]]`` entry and its reason stay.
     - The runs at N = 3, 5 and 6 as before
   * - ER-5
     - CI took 18 to 21 minutes, and the full sweep adds about two minutes on
       two cores.
     - Medium
     - CI runs a reduced sweep (the minimum reset length, two slots and one
       ``pclk`` phase at each clock, 274 cases) and its bad input. ``make
       signoff`` and ``make release`` run the full 13,152 cases.
     - The CI step times in the README, and the full sweep's verdict in the
       release record
   * - RT-1
     - The section said the power targets were those of 1.5, which read as the
       goals of 1.5 (53.7 and 58.4 mW), while its table gave 52.6 and 56.6 mW.
       A grade at 57.0 mW passed one reading and failed the other.
     - High
     - One pair, the figures measured on 1.5 (52.62 and 56.60 mW), named beside
       the goals of 1.5 and the grade respin's 56.75 mW. They are the power
       goals of ``signoff/tpe_common.toml`` and ``signoff/tpe_1200_common.toml``.
     - The goals check of ``tpe`` and ``tpe_1200`` under ``--release``, and the
       release record (``runs/r19_release_1_6.rst``)
   * - RT-2
     - The plan quoted 49,812 placed cells from an older build, which with
       2,000 hold cells puts the grade over 50,000 before any change.
     - High
     - The section gives the respins' placed and synthesized counts (48,885 and
       48,707; 47,505 and 46,232 outside the hold class). The budget by class
       after the clock tree now stops both parts' flows before hold cells are
       spent.
     - The cell budget at the clock tree stage and the placed-cell goal
   * - RT-3
     - With every ``clk`` sink in a 50 ps spread, SRAMs clocked about 50 ps
       early fail it by construction, and so does the sign-off fault that runs
       it, while an early SRAM clock gains on the read paths and loses on every
       input path of the eight SRAMs.
     - High
     - No early SRAM clock. Our clock check stays on every sink, SRAM clock pins
       included, and the SRAM input hold is paid in delay cells inside the hold
       budget.
     - Our clock check (``make measure-clock``) and the SRAM input paths in the
       sign-off timing at both corners
   * - RT-4
     - The change of 1.3 alone took the block of record from 30 to 38.0 um
       from a free spare flip-flop, and the plan checked 30 um only before any
       spare was used and asked the trial to close setup only.
     - Medium
     - More spare flip-flops in clusters over the drain and the crossing, delay
       cells in both parts' mix, and ``make eco-trials`` on each new base, whose
       verdict now holds setup, hold at SS and FF and the distance from a free
       spare flip-flop after the trial (``ECO_TRIAL_REACH``, 30 um).
     - ``make eco-trials`` in ``make release`` on both parts, before the base
       digests are checked, and its bad cases (``make eco-cases``)
   * - RT-5
     - ``tpe_eco`` includes ``tpe`` and carries its own ``[frozen]`` table, so
       a ``[frozen]`` table in ``tpe`` makes two; at 1.6 the metal-only levels
       would name bases that only the 1.6 run makes.
     - Medium
     - ``tpe``'s common entries are in ``signoff/tpe_common.toml`` without
       ``[frozen]``; ``signoff/`` holds only ``tpe`` and ``tpe_1200``; the
       metal-only levels come back with the next metal-only change.
     - SIGNOFF PASS of ``tpe`` and ``tpe_1200`` under ``--release`` with their
       frozen checks, and ``signoff lock``
