Metal-only trial changes
========================

Each trial is a patch of ``rtl/`` and the register map that the ECO patch must give for it.
None of them lands in ``rtl/``. ``make GRADE=1200 eco-trials`` applies each to a copy of
``rtl/`` and makes the change in metal on a finished build of the grade (``ECO_TRIAL_BASE``,
by default ``build/tpe_1200``), in ``ECO_TRIAL_DIR`` (by default the base folder with
``_trials`` appended), and prints one verdict line per trial.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Trial
     - Change
   * - ``row_seen``
     - A sticky bit, set when a row is done, carried to the APB domain through a two-flop
       synchroniser and read at bit 2 of ``CFG_STATUS``. Written for release 1.2 and taken
       onto the RTL of the grade with the same lines.
   * - ``drain_under``
     - ``DRAIN_UNDER`` at bit 5 of ``STATUS``: a nonzero value that the shift and the rounding
       leave as zero. One register per column at the round stage, from the shift registers
       alone, and the sticky flag, its snapshot and its APB copy as for ``DRAIN_SAT``.

A trial passes with setup of at least +25 ps in func at SS and hold of at least +8 ps at SS and
FF on every path through its new cells or into its new flops, while the whole block keeps
non-negative setup at SS and hold at both corners. A patch must still apply to ``rtl/``
without fuzz; when the RTL around it changes, it is written again with the same added and
removed lines.
