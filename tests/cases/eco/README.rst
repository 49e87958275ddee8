Cases of the metal-only ECO
===========================

``base/`` is a hand-made base build of a block with two registers (``r0_q`` and ``r2_q``),
two output inverters and one cluster of spare cells, ``c00``, whose inputs are tied to
``spare_c00_low``. It holds the synthesized netlist, the final netlist after scan swap and
clock buffering, the DEF and the spare list. ``new_synth.v`` is the changed netlist: it adds
the register ``r1_q`` (next state ``r0_q & a``), feeds ``r1_q`` into the next state of
``r2_q`` (``c | r1_q``) and changes the output ``y`` to ``r0_q & c``. ``tiny.map`` is the
register map that the patch must give. The added flop goes on the chain between ``r0_q``
and ``r2_q``, which share the leaf clock net.

``make eco-cases`` runs every line below from the project root and leaves its output in
``$(BUILD_DIR)/eco_cases``. The patch passes on the good case, and each bad case exits with 1
and prints the message shown as its last line.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Last line
   * - ``--spares base/spares.tsv``
     - ``eco patch: PASS``
   * - ``--spares spares_missing.tsv`` (lists ``spare_c00_nand2_9``, which the netlist lacks)
     - ``eco patch: FAIL spare missing: spare_c00_nand2_9``
   * - ``--spares spares_short.tsv`` (the list without its flop)
     - ``eco patch: FAIL needs 1 flop spares, 0 free``
   * - ``--base-final unchained_final.v`` (the final netlist with the SI of ``r2_q`` on
       ``scan_en``, so no chain link joins two flops)
     - ``eco patch: FAIL no chain link between two flops of one leaf clock net of clk for r1_q``
   * - ``--prior-map prior_free/register_map.tsv`` (an earlier change whose flop ``r9_q`` is
       ``spare_c00_flop_0``, which is free in the base)
     - ``eco patch: FAIL spare_c00_flop_0 of the earlier change is not a used spare flop of the base``
   * - ``--prior-map prior_unstored/register_map.tsv`` (the same map, with a report that does not
       say how the flop stores its register)
     - ``eco patch: FAIL tests/cases/eco/prior_unstored/report.txt gives no storage for spare_c00_flop_0``
   * - ``eco_base.py check --base base --record released.sha256``
     - ``eco base: PASS``
   * - ``eco_base.py check --base fake_base --record released.sha256``
     - ``eco base: FAIL tests/cases/eco/fake_base is not the released base``
   * - ``--swaps --base-slack base_slack.tsv`` (the grade's options; ``_02_`` has 95 ps of
       setup slack, and the list holds no buffer for its tap)
     - ``eco patch: PASS``, after ``taps on base nets under 150 ps of setup slack: 1, 0 of them
       through a spare buffer``
   * - ``--swaps --base-slack base_slack_short.tsv`` (the list without ``_02_``)
     - ``eco patch: FAIL base net _02_ is not in the slack list``
   * - ``make eco-trial-base ECO_BASE=tests/cases/eco/base`` (a base folder without the
       database of a finished build)
     - ``eco trial: FAIL the base tests/cases/eco/base has no final.odb``
   * - ``eco_paths.tcl`` with ``ECO_SLACK`` on ``base/`` (no SPEF)
     - ``eco paths: FAIL cannot read tests/cases/eco/base/final_slow.spef``

``trials/`` holds the summary lines of a metal-only trial: the timing of both corners
(``slow.log``, ``fast.log``), the patch log and the spare eco report. ``make eco-cases`` gives
them to the trial verdict of ``flow/eco.mk``, which must pass on them, fail on
``fast_short_hold.log`` (hold through the new cells +7.9 ps at FF) and on ``slow_block.log``
(the block's setup -15.0 ps at SS), and fail with ``FAIL no timing summary at both corners`` on
``fast_unparsed.log``, which lacks its summary line.

``released.sha256`` holds the digests of ``base/final.def`` and ``base/final.v``, so it must
be written again with ``eco_base.py record`` whenever those files change. ``fake_base/`` is
the base with the D pin of ``r2_q`` moved to another net.
