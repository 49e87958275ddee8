Runs
====

One line for each run that decided something. WNS and TNS are setup slack
at SS (0.63 V, 100 C) with 5% OCV and 28 ps of uncertainty. Up to detailed
placement they come from the flow's own timer with ideal clocks; for routed
runs they are the sign-off command's figures with extracted parasitics, and
hold is the worst over SS and FF. Area is the standard-cell area with taps,
SRAMs excluded. Records are in this folder.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 12 9 9 8 8 6 10 14

   * - Run
     - RTL and flow
     - Stage reached
     - Cells
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - r01
     - RTL before 186a178
     - synthesis
     - 44,889
     - -70.9
     - -4,584
     - 
     - 
     - 
     - 6,552
     - :doc:`r01_first_synthesis`
   * - r02
     - development netlist
     - floorplan, failed
     - 31,405
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r02_rotated_srams`
   * - r03
     - RTL before 186a178
     - detailed placement
     - 51,823
     - -11.8
     - -32.9
     - 
     - 0
     - 
     - 
     - :doc:`r03_first_placement`
   * - r04
     - as r03, scan flops sizable
     - detailed placement
     - 51,760
     - +66.3
     - 0
     - 
     - 0
     - 
     - 
     - :doc:`r03_first_placement`
   * - r05
     - 373d949
     - detailed placement
     - 51,579
     - -9.9
     - -29.9
     - 
     - 
     - 
     - 7,816
     - :doc:`r05_adder_tree`
   * - r06
     - 373d949, no FAx1 in synthesis
     - detailed placement
     - 59,969
     - +24.2
     - 0
     - 
     - 
     - 
     - 8,812
     - :doc:`r05_adder_tree`
   * - r07
     - 65d02c5
     - detailed placement
     - 52,628
     - +72.8
     - 0
     - 
     - 0
     - 
     - 7,972
     - :doc:`r05_adder_tree`
   * - r08
     - 65d02c5
     - GDS, whole sign-off
     - 61,007
     - +75.9
     - 0
     - +8.5
     - 0
     - 0
     - 8,706
     - :doc:`r08_first_route`
   * - r09
     - 9b9b891, e727963
     - whole sign-off, clean checkout
     - 55,298
     - +74.4
     - 0
     - +8.2
     - 0
     - 0
     - 8,673
     - :doc:`r09_clean_signoff`
   * - r10
     - fd658c7, 20fa000, 068140e
     - SIGNOFF PASS, clean checkout
     - 55,298
     - +74.4
     - 0
     - +8.2
     - 0
     - 0
     - 8,673
     - :doc:`r10_signoff_pass`
   * - r11
     - 6f0dd29, 6bea6e4
     - whole sign-off, clean checkout (6f0dd29); ECO stage
     - 51,089
     - +58.9
     - 0
     - +11.4
     - 0
     - 0
     - 8,208
     - :doc:`r11_hold_at_cause`
   * - r12
     - 5b2371f
     - release, failed on a planted fault
     - 51,089
     - +58.9
     - 0
     - +11.4
     - 0
     - 0
     - 8,208
     - :doc:`r12_release`
   * - r12
     - 194f735
     - release 1.0, SIGNOFF PASS under --release
     - 51,089
     - +58.9
     - 0
     - +11.4
     - 0
     - 0
     - 8,208
     - :doc:`r12_release`
   * - r13
     - 7e4570d
     - release 1.1, SIGNOFF PASS under --release
     - 49,362
     - +52.7
     - 0
     - +10.2
     - 0
     - 0
     - 7,939
     - :doc:`r13_area_power`
   * - r14
     - 464c9ce
     - release 1.2, SIGNOFF PASS under --release
     - 49,795
     - +71.9
     - 0
     - +12.1
     - 0
     - 0
     - 8,073
     - :doc:`r14_spares_eco`
   * - r14 ECO
     - 464c9ce with ``tests/eco/row_seen.patch``
     - metal-only ECO on the 1.2 base, its sign-off passed
     - 49,795
     - +71.9
     - 0
     - +12.1
     - 0
     - 0
     - 8,073
     - :doc:`r14_spares_eco`
   * - r15
     - 2481543
     - release 1.3, block of record (1.2 base, change in metal), SIGNOFF PASS under --release
     - 49,795
     - +57.0
     - 0
     - +12.1
     - 0
     - 0
     - 8,073
     - :doc:`r15_drain_sat_eco`
   * - r15 respin
     - 4162383, whole flow from ``rtl/``
     - all-layer respin of the RTL of 1.3, every check but record passed
     - 49,812
     - +42.6
     - 0
     - +8.0
     - 0
     - 0
     - 8,060
     - :doc:`r15_drain_sat_eco`
   * - r16
     - 97620c2, 1200 MHz grade, RTL of 1.3 synthesized in LVT, own outline
     - whole sign-off, failed on port buffer, outline and cells
     - 51,255
     - +44.2
     - 0
     - +10.2
     - 0
     - 0
     - 8,265
     - :doc:`r16_grade_1200`
   * - r16 base
     - c5847bf, grade in LVT and SLVT, outline of 1.2, spares of the grade
     - whole sign-off with --record, first base, replaced after a clock buffer without loads
     - 48,247
     - +42.9
     - 0
     - +10.6
     - 0
     - 0
     - 8,001
     - :doc:`r16_grade_1200`
   * - r17
     - 972cd8e, 1200 MHz grade
     - release 1.4, grade, SIGNOFF PASS under --release
     - 48,310
     - +43.4
     - 0
     - +10.6
     - 0
     - 0
     - 8,004
     - :doc:`r17_release_1_4`
   * - r17
     - 972cd8e, 1066.7 MHz part (block of record of 1.3)
     - release 1.4, block of record, SIGNOFF PASS under --release
     - 49,795
     - +57.0
     - 0
     - +12.1
     - 0
     - 0
     - 8,073
     - :doc:`r17_release_1_4`
   * - r18
     - 1.5 (b051370), block of record of 1.3 with the status fix in metal
     - SIGNOFF PASS tpe_eco (record run, then the release)
     - 49,795
     - +57.0
     - 0
     - +12.1
     - 0
     - 0
     - 8,073
     - :doc:`r18_release_1_5`
   * - r18
     - 1.5 (b051370), grade base of 1.4 with the status fix in metal
     - SIGNOFF PASS tpe_1200_eco (record run, then the release)
     - 48,310
     - +43.4
     - 0
     - +10.6
     - 0
     - 0
     - 8,004
     - :doc:`r18_release_1_5`
   * - r18
     - 1.5 (8f11689), all-layer respin of the 1066.7 MHz part
     - sign-off, FAIL (hold at FF 0.15 ps short, clock spread 52.2 ps)
     - 48,885
     - +51.6
     - 0
     - +7.9
     - 0
     - 0
     - 7,990
     - :doc:`r18_release_1_5`
   * - r18
     - 1.5 (8f11689), all-layer respin of the grade
     - sign-off, FAIL (clock spread 56.6 ps, record)
     - 48,707
     - +40.4
     - 0
     - +8.8
     - 0
     - 0
     - 7,995
     - :doc:`r18_release_1_5`
   * - r19
     - 1.6 (e2b09a2), 1066.7 MHz part, whole flow from the RTL of 1.5
     - SIGNOFF PASS tpe (record run, then the release)
     - 49,869
     - +71.5
     - 0
     - +11.5
     - 0
     - 0
     - 8,063
     - :doc:`r19_release_1_6`
   * - r19
     - 1.6 (e2b09a2), 1200 MHz grade, whole flow from the RTL of 1.5
     - SIGNOFF PASS tpe_1200 (record run, then the release)
     - 48,478
     - +44.4
     - 0
     - +11.6
     - 0
     - 0
     - 7,937
     - :doc:`r19_release_1_6`

Release history
---------------

Releases 1.0 to 1.4 by the figures of their release runs, as the README gave
them until release 1.6 (whose README gives 1.5 and 1.6 side by side). Each
release stays buildable from its commit.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 14 14 13

   * - Target (specification)
     - Release 1.0 (194f735)
     - Release 1.1 (7e4570d)
     - Release 1.2 (464c9ce)
     - Release 1.3 (2481543), 1066.7 MHz part of 1.4
     - Release 1.4, 1200 MHz grade (972cd8e)
     - Source
   * - Setup in func at SS, 0.63 V, 100 C, 5% OCV, 28 ps
     - +58.9 ps at 937.5 ps (shift +304.2)
     - +52.7 ps at 937.5 ps (shift +290.5)
     - +71.9 ps (shift +242.2)
     - +57.0 ps (shift +225.1)
     - +43.4 ps at 833.3 ps (shift +219.2)
     - sign-off
   * - Hold at SS and FF, 8 ps uncertainty, every mode
     - +28.3 / +11.4 ps
     - +29.2 / +10.2 ps
     - +30.3 / +12.1 ps
     - +30.3 / +12.1 ps
     - +27.1 / +10.6 ps
     - sign-off
   * - Cycles per patch row, time per row
     - 65,857 (65,859)
     - 65,857 (65,859 at the supply limit)
     - 65,857 (65,859)
     - 65,857 (65,859), 61.74 us
     - 65,857 (65,859), 54.88 us
     - bench
   * - Placed cells, spares included from 1.2
     - 51,089 (44,963)
     - 49,362 (45,055 at synthesis)
     - 49,795 (44,989)
     - 49,795, none added (45,151 at synthesis of ``rtl/``)
     - 48,310 (43,239 at synthesis), 2,609 hold cells
     - sign-off
   * - Power on the sustained workload
     - 70.9 mW
     - 53.7 mW
     - 52.5 mW
     - 52.6 mW
     - 56.6 mW
     - sign-off (estimates)
   * - SLVT share of cells
     - 0.89%
     - 0.66%
     - 1.05%
     - 1.05%
     - 20.76%
     - ``make measure``
   * - Static IR drop per rail, SRAMs at 2.0 mW
     - 1.32%
     - 0.86%
     - 0.88%
     - 0.88%
     - 0.90%
     - sign-off
   * - Outline 5:1, die at most 36,810 um2; pins and pin order
     - core 422.55 x 84.51 um, die 36,810 um2
     - core 422.55 x 84.51 um, die 36,810 um2
     - the same
     - the same
     - the same, pins and pin order held to the 1.3 block by sign-off
     - sign-off
   * - Signal routing on M1 to M7, M8 and M9 power only
     - M2 to M7, 0 DRC markers
     - M2 to M7, 0 DRC markers
     - M2 to M7, 0 DRC markers
     - M2 to M7, 0 DRC markers
     - M2 to M7, 0 DRC markers
     - sign-off
   * - Slice registers within 2 um of their slots
     - 0.000 um, all 4,480 fixed
     - 0.000 um, all 4,480 fixed
     - the same
     - the same
     - the same
     - ``make measure``
   * - Spare cells (from 1.2)
     - none
     - none
     - 529, farthest site 23.3 um
     - 114 used, 415 left, 38.0 um from a free spare flip-flop
     - 529 free, 23.3 um
     - ``make measure``
   * - Metal-only change on the base at its clock
     - none
     - none
     - trial: setup +71.9 ps, hold +12.1 ps
     - STATUS[4] from 114 spares, SIGNOFF PASS frozen against 1.2
     - two trials: +551.9 and +109.5 ps setup, hold at FF +17.4 and +13.9 ps through new cells
     - ``make eco-trials``
   * - Clock insertion and spread at SS (own figures)
     - 362 ps, 40.0 ps
     - 350 ps, 26.2 ps
     - 323 ps, 33.4 ps
     - 323 ps, 33.7 ps
     - 328 ps (305 to 342), 36.7 ps; port registers within 22.6 ps
     - ``make measure``
   * - Scan flush, four-state, drain SRAM access, capture timing (own checks)
     - pass, capture not timed
     - pass
     - pass
     - pass, 19 runs
     - pass, 9 chains, 19 runs at 833.3 ps, ``scan_en`` hold +60.1 ps at SS
     - own checks
   * - Coverage, mutants
     - 100% lines, 99.75% branches; 30 of 30, 17 of 20 control
     - 100% lines, 99.75% branches; 30 of 30, 17 of 20 control
     - the same
     - 100%, 99.76%; the same
     - 100%, 99.76%; 100%, 85% control
     - sign-off
