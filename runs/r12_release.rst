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
