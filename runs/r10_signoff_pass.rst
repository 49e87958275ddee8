r10: first SIGNOFF PASS, and the runs at RTL freeze
===================================================

With the bench fixed (r09), the pending list was emptied and ``make signoff``
ran on a clean checkout of fd658c7, on an empty build folder, with 4 threads.
It rebuilt the design from the RTL to GDS and the hand-off views, ran the
sign-off command and our measurements, and took 18 min 34 s::

    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 733 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slice distance: 4480 registers, farthest 0.000 um from its slot ... PASS
    SLVT share: 689 of 55298 cells, 1.25 %, limit 32 %: PASS
    utilisation: 56.22 % (20077.5 of 35709.7 um2), limit 60 %: PASS
    clock tree: PASS

The layout is the one of r09 (same RTL, constraints and flow), and every
recorded figure came out the same.

Two changes followed. The cases gained a four-row partial sum of +2^16 in
every column (3be0ff8), since no run reached it before and a 17-bit
``part_q`` passed the bench. The outline was added to ``signoff/tpe.toml`` as
goals at RTL freeze (20fa000). The whole run of 20fa000 (20 min 57 s) passed
28 checks and failed one::

    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): core_aspect
    SIGNOFF FAIL tpe (not signed off): 28 passed; failed: record

The new goal's figure had no recorded value. ``--only placement,goals
--record`` on that build added it to ``runs/signoff.csv`` (25448a8) and left
the other figures as they were. ``make signoff`` now also runs the scan flush
and the four-state check on the final netlist (068140e).

The whole run of 068140e on a clean checkout (20 min 57 s, 4 threads) then
passed everything::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock clk at slow: 10462 clock pins, insertion delay mean 361.1 ps (344.0 to 380.8)
      skew 36.8 ps, limit 50.0: PASS
      port registers 514, farthest 18.7 ps from the mean, limit 46.9: PASS
    scan flush PASS
    four-state check PASS
    sign-off command and own checks passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - fd658c7
     - 20fa000
     - 068140e
   * - Verdict
     - PASS
     - FAIL (record)
     - PASS
   * - Setup slack, SS, func
     - +74.4 ps
     - +74.4 ps
     - +74.4 ps
   * - Hold slack, FF
     - +8.2 ps
     - +8.2 ps
     - +8.2 ps
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Lines and branches covered
     - 100%, 99.75%
     - 100%, 99.75%
     - 100%, 99.75%
   * - Mutants, control mutants
     - 100%, 85%
     - 100%, 85%
     - 100%, 85%
   * - Power, sustained workload
     - 73.895 mW
     - 73.897 mW
     - 73.897 mW
   * - Static IR drop
     - 1.22%
     - 1.22%
     - 1.22%
   * - Placed cells
     - 55,298
     - 55,298
     - 55,298

The three control survivors (93, 98 and 107 in the normalization unit) remain,
as in ``tests/README.rst``. Power and IR drop rest on the SRAM's typical-only
view and the 2.0 mW per SRAM of the specification, and are estimates.
