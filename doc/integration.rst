Integration notes
=================

The TPE is delivered as one flat ASAP7 hard macro, ``tpe``, 424.71 x 86.67 um.
It sits between the ISP scaler rows to the north and the NPU shared SRAM to the
south, with pixels coming in on the west edge and tokens leaving on the east
edge. This page gives what the chip team needs to place, route, time and test
it. The ports and their protocols are in :doc:`interface`, and the floorplan
and clocking in :doc:`plan`.

Views
-----

``make views`` builds every view from a clean checkout (``make signoff`` also
runs the sign-off command on them). All paths are under ``build/tpe/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``final.gds``
     - Layout, the SRAMs as their kit abstracts
   * - ``views/tpe.lef``
     - Abstract with pins, M1 to M9 obstructed over the whole block
   * - ``views/tpe_slow.lib``, ``views/tpe_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written
       in a session of its own from the routed block and its parasitics
   * - ``final.v``
     - Netlist after scan, clock tree and repair
   * - ``final_slow.spef``, ``final_fast.spef``
     - Extracted parasitics of the routed block
   * - ``views/constraints/func.sdc``, ``shift.sdc``
     - Constraints of the two modes, without ``set_driving_cell``
   * - ``flow/slices.tcl``
     - Slice script that places the array and unfold registers

The timing models are written from constraints without a driving cell, since
write_timing_model would otherwise count the port driver into every arc and
show the top a better hold than flat timing does.

Placement and routing
---------------------

Pins sit on M4 (west and east edges) and M5 (south edge). The pixel stream is
on the west edge, the token stream on the east edge, and the parameter stream,
APB, clocks, resets and scan ports on the south edge in the middle third. The
bus order follows the register columns and SRAM pins behind each edge, as
placed by ``flow/floorplan.py``.

Signals inside the block use M2 to M7, and M8 and M9 carry only the power
straps. The supplies ``VDD`` and ``VSS`` are pins on M9 straps (21 and 22
shapes), which the top grid should join along their length. The top must not
route over the block, because the abstract obstructs every layer.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - Clock
     - Period
     - Insertion at SS
     - Insertion at FF
     - Skew at SS
   * - ``clk``
     - 937.5 ps
     - 361 ps (344 to 381)
     - 210 ps (198 to 226)
     - 36.8 ps
   * - ``pclk``
     - 10 ns
     - 156 ps (154 to 161)
     - 81 ps (79 to 83)
     - 6.4 ps

These figures come from ``scripts/clock_tree.tcl`` on the routed block (``make
measure``) in the run of 068140e recorded in ``runs/``. The port registers of
``clk`` lie within 18.7 ps of the mean insertion at SS, so the top should
balance its own registers to the mean. The external delays that the block
assumes are the specification's: 375 ps on the pixel stream, 470 ps on the
parameter stream, 420 ps on the token stream and 4.0 ns on APB, with a
``BUFx2_ASAP7_75t_R`` driver and 10 fF of load on every port.

``clk`` and ``pclk`` are asynchronous. The block synchronizes every crossing
itself, so the top needs no exception between them beyond declaring the two
clocks asynchronous. ``rst_n`` and ``presetn`` are asserted asynchronously
and synchronized in each domain. They are timed by ``set_max_delay`` alone,
and each must stay low for at least 43 ``clk`` cycles and 4 ``pclk`` cycles.

At sign-off the worst hold slack inside the block is +8.2 ps at FF. Flat
timing of the chip can read hold inside a block a few picoseconds worse than
the block alone, so a top that changes the clock arrival at the block's pins
should rerun flat timing rather than rely on the models.

Test
----

The block has 9 scan chains: chains 0 to 7 on ``clk`` (1,306 or 1,307
flip-flops each) and chain 8 on ``pclk`` (139). The scan flip-flops have only
an inverting output, so each chain inverts between ``scan_in`` and
``scan_out``. In shift mode both clocks come from the tester at 10 ns, with
``scan_mode`` = 1 and ``scan_en`` = 1. ``scan_mode`` bypasses the reset
synchronizers, and ``scan_en`` is also the test enable of every clock gate.
In functional mode both must be 0.

Power
-----

On the sustained workload the block draws 73.9 mW, of which the sign-off
command puts 40.1 mW in the eight SRAMs, 11.4 mW in the clock network and 1.1
mW in leakage. The static drop inside the block is 1.22% of the supply, with
ideal supplies at its M9 pins and each SRAM counted at the specification's 2.0
mW. The drop of the top's grid adds to it, and the two together must stay
within the chip's budget. Both figures rest on the SRAM's typical-only view
and are estimates.
