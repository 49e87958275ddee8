r12: release runs
=================

``make release`` builds from a clean checkout on an empty build folder, runs
``signoff run signoff/tpe.toml --release`` and then our own checks, and stops
at the first failure. It writes ``build/tpe/reports/release.txt``.

Release run of 5b2371f
----------------------

4 threads for the layout, 4 sign-off jobs, with CI running beside it for the
first 11 minutes::

    tpe release
    commit: 5b2371fa6385a1dfe0238c9a92f3da1041ceaaa5, work tree clean at the start and at the end
    wall time: 48:35.06 (m:ss or h:mm:ss)
    peak memory: 8660 MB, the largest single process (maximum resident set from /usr/bin/time -v of the whole run)
    steps:
      release-build: passed in 286 s
          scan chains: PASS, 9 chains written to build/tpe/views/scan_chains.tsv
      release-signoff: FAILED after 2629 s
    RELEASE FAIL at release-signoff

The sign-off command passed every check but one::

    PASS  goals        12 of 12 items passed, 0 s
    FAIL  faults       7 of 8 items passed, 22 s
            fail small_buffers_upsized: the command exited with 0 and did not print 'limit 60 %: FAIL'
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tpe (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The fault upsized every BUFx2 and BUFx4 of the final DEF to BUFx16f, which
lifted utilization over 60% on the layout of r10. Since r11 most of those
buffers are hold cells (339 BUFx2 and 850 BUFx4 are left), and the copy
stayed under the ceiling, so our check rightly passed and the fault planted
nothing that it could catch. 194f735 upsizes the 11,989 INVx1 too, which
reads 64.98% on a copy of this run's final DEF.

The figures of this run, which the record check found within 2% of
``runs/signoff.csv``::

    figures: bench_row_cycles=65857 bench_row_cycles_limit=65859 synth_cells=44963 die_area_um2=36810
      core_area_um2=35710 cell_area_um2=8207.5 wire_length_um=3.3963e+05 power_mw=70.919
      period_ns=0.9375 setup_slack_ns=0.058934 hold_slack_ns=0.011417 timed_endpoints=46330
      exceptions=10 excepted_endpoints=1380 max_delays_ns=0.9375 core_aspect=5

Static IR drop 1.32%, 0 DRC markers (38,712 markers in the 13 rules that
stock blocks break too, not judged), power 70.9 mW of which 40.1 mW in the
SRAMs, 9.3 mW in the clock network and 1.1 mW leakage. Our own checks did
not run in it, as the release stops at the first failure. ``make
release-checks`` on a build of 1291ce7 (same flow, same layout) passed all
of them: slice distance 0.000 um, SLVT 0.89%, utilization 54.92%, clock tree
at SS and FF, scan flush, four-state check, floorplan check, drain SRAM
access (12 of 12 runs), model comparison (0 differences over 1 ps) and the
chain trace and hand-off checks on their bad cases.

Release run of 194f735: release 1.0
-----------------------------------

4 threads for the layout, 8 sign-off jobs, nothing else running::

    tpe release
    commit: 194f735b4fbdd0e6485beda4ac20c4a0de2fa4cd, work tree clean at the start and at the end
    wall time: 31:39.09 (m:ss or h:mm:ss)
    peak memory: 10178 MB, the largest single process (maximum resident set from /usr/bin/time -v of the whole run)
    steps:
      release-build: passed in 263 s
      release-signoff: passed in 1609 s
          SIGNOFF PASS tpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      measure-built: passed in 11 s
          slice distance: 4480 registers, farthest 0.000 um from its slot (...), limit 2.0 um; 0 over, 0 not FIXED, 0 missing: PASS
          SLVT share: 454 of 51089 cells, 0.89 %, limit 32 %: PASS
          utilisation: 54.92 % (19612.5 of 35709.7 um2), limit 60 %: PASS
          clock tree at slow: PASS
          clock tree at fast: PASS
      scan-flush: passed in 1 s
      four-state: passed in 2 s
      check-floorplan-built: passed in 1 s
          check_floorplan: 6 passed, 0 failed
      drain-access: passed in 4 s
          drain SRAM access: PASS in 12 of 12 runs
      release-model-compare: passed in 5 s
          0 differences over 1 ps
      release-scan-chains: passed in 3 s
    RELEASE PASS

Every planted fault was caught (``faults`` 8 of 8)::

    line_bank_turned: the command exited with 2 and printed 'frame 0 bank 0 is N, FN (mirrored, pins east) wanted'
    tok_tvalid_buffer_open: ... printed 'tok_tvalid: FAIL'
    register_off_clock_tree: ... printed 'clock tree: FAIL'
    scan_flop_skipped: ... printed 'scan flush FAIL'
    inverters_and_scan_flops_slvt: ... printed 'limit 32 %: FAIL'
    slice_register_moved: ... printed '1 over, 0 not FIXED, 0 missing: FAIL'
    small_cells_upsized: ... printed 'limit 60 %: FAIL'
    norm_on_drain_window: ... printed 'drain SRAM 1: result write, normalization read in one cycle'

The layout, the routed picture, the chain file and the model comparison came
out the same as in the run of 5b2371f, and so did every figure of the
sign-off command (the ``figures`` line above). Against the README table:
setup +58.9 ps (shift +304.2 ps), hold +28.3 ps at SS and +11.4 ps at FF,
51,089 placed cells, cell area 8,207.5 um2, IR drop 1.32%, 0 DRC markers,
power 70.9 mW, clk skew 40.0 ps at SS, port registers within 17.8 ps of the
mean, 65,857 cycles per row. The run was about 17 minutes shorter than that
of 5b2371f with 8 sign-off jobs in place of 4 and no CI beside it; the
``rtl`` check is its longest part.

make signoff after the release
------------------------------

``make signoff`` on a clean checkout of dfc0fcd (documents only after
194f735), 4 threads, 22 min 9 s, at most 8.5 GB in one process, rebuilt the
same layout and passed::

    PASS  faults       8 of 8 items passed, 28 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SLVT share: 454 of 51089 cells, 0.89 %, limit 32 %: PASS
    scan flush PASS
    four-state check PASS
    drain SRAM access: PASS in 12 of 12 runs
    sign-off command and own checks passed
