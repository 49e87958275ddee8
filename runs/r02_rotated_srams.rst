r02: SRAMs turned R90 have no pin access
========================================

The plan allowed two SRAM arrangements: upright in one band when the 53%
outline gives 312 rows or more, and every SRAM turned R90, three to a slot,
when it gives fewer. The first floorplan runs tried the second one on a
development netlist with the same ports and eight SRAMs (31,405 cells, 289
rows), before the RTL was complete.

The router's pin access check found no access point on any of the 2,136
connected SRAM pins::

    DRT-0073  2,136 SRAM pins without access point

Aligning the first pin of each turned SRAM to an M4 track (y) and an M5 track
(x) did not help. A turned ``fakeram_256x128`` has its M4 pins on a horizontal
edge inside its full M1 to M4 obstruction. The M4 enclosure of the M4 to M5 via
runs along the edge and overlaps the obstruction, and planar M4 access along the
edge passes through the neighbouring pins. Upright SRAMs, plain or mirrored,
reached all 2,128 connected pins.

On the full netlist the turned arrangement never applies anyway. At 56%
utilization (fewer than 312 rows) the three slots take 252 um of the width and
the logic needs 171.8 um at full density where 157 um are left. At 53.1% and
below the rows reach 312 and the SRAMs stand upright.

The floorplan script therefore always uses the upright band and raises the
rows to 312 where the 53% outline gives fewer. The plan and the design review
(DR-3) say so.
