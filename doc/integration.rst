Integration notes
=================

The TPE is delivered as one flat ASAP7 hard macro, ``tpe``, 424.71 x 86.67 um.
It sits between the ISP scaler rows to the north and the NPU shared SRAM to the
south, with pixels coming in on the west edge and tokens leaving on the east
edge. This page gives what the chip team needs to place, route, time and test
it. The ports and their protocols are in :doc:`interface`, and the floorplan
and clocking in :doc:`plan`.

Parts
-----

The block comes in two parts for the same slot. They share the RTL, the
outline, the pins and pin order, the SRAMs and the port budgets, so one LEF
footprint serves both, and the chip picks the part by the clock of its NPU
fabric. The figures are those of the release run of release 1.6
(e2b09a2, ``runs/r19_release_1_6.rst``). Release 1.6 is an all-layer
revision of both parts: every mask layer changes from 1.5, and each part is a
drop-in for the slot of 1.5, with the same outline, pins and pin order, without
the status crossing erratum, and with STATUS[4] (DRAIN_SAT) in native logic.
Its function at the ports equals that of 1.5.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1066.7 MHz part
     - 1200 MHz grade
   * - ``clk`` period, minimum reset length
     - 937.5 ps, 43 ``clk`` and 4 ``pclk`` cycles
     - 833.3 ps, 48 ``clk`` cycles (4 ``pclk`` cycles)
   * - Block
     - whole flow from ``rtl/`` (release 1.6), every mask layer new
     - the same, at 833.3 ps
   * - Views
     - ``build/tpe/`` (``make gds views``)
     - ``build/tpe_1200/`` (``make GRADE=1200 gds views``)
   * - Sign-off configuration
     - ``signoff/tpe.toml``, frozen in ports, pins, pin order and outline
       against the base of 1.2
     - ``signoff/tpe_1200.toml``, frozen against the 1066.7 MHz part
   * - Setup in func at SS, hold at SS / FF
     - +71.5 ps, +29.4 / +11.5 ps
     - +44.4 ps, +29.3 / +11.6 ps
   * - Setup in shift at SS
     - +306.8 ps
     - +234.7 ps
   * - ``clk`` insertion at SS (range), spread at SS
     - 337 ps (301 to 350), 49.7 ps
     - 327 ps (295 to 342), 46.7 ps
   * - Port registers from the mean ``clk`` arrival at SS
     - within 8.8 ps
     - within 14.6 ps
   * - Power on the sustained workload, IR drop
     - 51.47 mW, 0.90%
     - 55.57 mW, 0.91%
   * - Placed cells, SLVT share
     - 49,869, 2.09%
     - 48,478, 16.24%
   * - Time per patch row (65,857 cycles)
     - 61.74 us
     - 54.88 us
   * - Spares free for a metal-only change
     - 529 (digests of the block in ``eco/base_1_6.sha256``)
     - 529 (``eco/grade_1_6.sha256``)

The sections below give the 1066.7 MHz part's figures where they name a
release run of release 1.3. The grade's clock tree is built the same way, and its hand-off
constraints, model comparison and chain file are written by the same rules
into ``build/tpe_1200/``. The hand-off SDC of each part holds its own period
and reference arrivals, so a file of one part must not be used for the other.

Views
-----

Each part of release 1.6 is built by the whole flow from ``rtl/``. ``make gds
views`` builds the 1066.7 MHz part and every view from a clean checkout, and
``make signoff`` also runs the sign-off command and our checks on both parts.
All paths are under ``build/tpe/`` (``build/tpe_1200/`` for the grade).

The block is timed in two ways. Its own timing, flat or alone, uses the
netlist, the parasitics of one corner and the hand-off constraints of the mode
at that corner. The top's timing uses the Liberty models, and the top places
the block by its LEF.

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
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) for the top's
       timing, each written in a session of its own from the routed block and
       its parasitics
   * - ``final.v``
     - Netlist after scan, clock tree and repair
   * - ``final_slow.spef``, ``final_fast.spef``
     - Extracted parasitics of the routed block
   * - ``views/handoff/func_slow.sdc``, ``func_fast.sdc``,
       ``shift_slow.sdc``, ``shift_fast.sdc``
     - Hand-off constraints of each mode at each corner, for the block's own
       timing with ``final.v`` and the SPEF of the same corner
   * - ``views/scan_chains.tsv``
     - Order, clock and polarity of every scan chain (see Test)
   * - ``views/spares.tsv``
     - Every spare cell with its master, kind, cluster, location and
       orientation (see "Spare cells and metal-only changes")
   * - ``views/constraints/func.sdc``, ``shift.sdc``
     - The project's constraints without ``set_driving_cell``, from which the
       timing models are written. They call the budget helper of the sign-off
       install and are not for hand-off.
   * - ``flow/slices.tcl``
     - Slice script that places the array and unfold registers

The timing models are written from constraints without a driving cell, since
write_timing_model would otherwise count the port driver into every arc and
show the top a better hold than flat timing does.

The project's constraints count each port budget from the mean clock arrival
at the registers. A helper of the sign-off install picks the register whose
clock arrival is nearest the mean and names its clock pin as the reference of
every port delay. The hand-off files write that register's arrival as a
number instead. Its late arrival is added to each ``-max`` input delay and
taken from each ``-max`` output delay, and its early arrival is used in the
same way for ``-min``. For example, the 375 ps pixel budget at SS becomes an
input delay of 698.41 ps, as the reference register's late arrival is 323.41
ps (release run of release 1.3, 2481543). The arrivals differ between corners, so
each file holds for its own corner only, and a session that reads one must
load exactly that corner. The files
source nothing and need only the kit's Liberty, ``final.v`` and the SPEF. The
header of each names its reference registers and their arrivals.

``flow/handoff_sdc.tcl`` writes the files in OpenSTA, the timer of the
sign-off command. The router's timer picked another reference register and
took an output delay's reference arrival at the opposite side, so its figures
differ from sign-off's. Each file is then read alone in a new session, and the
rule fails unless every port's worst setup and hold slack equals that of the
mode's own constraints within 0.01 ps. The rule also fails if a file sources
anything or names the install, its helper or a reference pin, and
``make views-cases`` shows that check failing on a hand-made file. On the
routed block of the release run of release 1.3 (2481543) the four files gave the
figures below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
     - Largest gap at a port
   * - func
     - SS
     - 57.88 ps
     - 30.44 ps
     - 0.001 ps
   * - func
     - FF
     - 281.13 ps
     - 12.91 ps
     - 0.000 ps
   * - shift
     - SS
     - 223.26 ps
     - 30.44 ps
     - 0.001 ps
   * - shift
     - FF
     - 569.26 ps
     - 12.91 ps
     - 0.000 ps

Each of the 437 ports had the same worst setup and hold slack with the
hand-off file as with the mode's own constraints. These figures rest on the
flow's SPEF, whereas the sign-off command extracts its own parasitics, so the
worst func setup slack at SS reads 57.88 ps here and +57.0 ps at sign-off,
and the worst FF hold slack 12.91 ps here and +12.1 ps at sign-off.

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
     - 323 ps (300 to 334)
     - 192 ps (178 to 199)
     - 33.7 ps
   * - ``pclk``
     - 10 ns
     - 161 ps (157 to 165)
     - 83 ps (80 to 85)
     - 7.4 ps

These figures come from ``scripts/clock_tree.tcl`` on the routed block (``make
measure``) in the release run of release 1.3 (2481543, ``runs/r15_drain_sat_eco.rst``).
``clk`` enters at the middle of the south edge and runs on a trunk of three
levels of BUFx16f cells (1, 2 and 4) along the long axis at mid height, on
wires of twice the width and spacing, to four taps; below them the tree has
two to four more levels of buffers and clock gates, six to eight in all from
the port to a register. Each clock gate drives its registers directly, and
each SRAM is clocked through a gate of its own beside its clock pin, which
passes the clock only in cycles with chip enable. The port registers of
``clk`` lie within 16.4 ps of the mean insertion at SS (7.9 ps at FF), so the
top should balance its own registers to the mean. The external
delays that the block assumes are the specification's: 375 ps on the pixel
stream, 470 ps on the parameter stream, 420 ps on the token stream and 4.0 ns
on APB, with a ``BUFx2_ASAP7_75t_R`` driver and 10 fF of load on every port.

``clk`` and ``pclk`` are asynchronous. The block synchronizes every crossing
itself, so the top needs no exception between them beyond declaring the two
clocks asynchronous. ``rst_n`` and ``presetn`` are asserted asynchronously
and synchronized in each domain. They are timed by ``set_max_delay`` alone,
and each must stay low for at least 43 ``clk`` cycles and 4 ``pclk`` cycles,
which is 48 ``clk`` cycles on the 1200 MHz grade.

Status reads at the start of a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parts of releases 1.0 to 1.4 have a defect in the status crossing, found by
the core reset sweep of ``tests/cdc_status`` (``make cdc-status``). When
``rst_n`` falls 10 ns to about 27 ns after a status request (clk cycles 10 to 27
of a transfer at 937.5 ps, 11 to 31 at 833.3 ps), a STATUS or ROWS read whose
setup phase is sampled at the second or third rising ``pclk`` edge after the
fall returns 0 with ``apb_pslverr`` low, which :doc:`interface` does not allow.
The core reset clears the core's acknowledge while the request is still up, so
the held status loads its reset values and the acknowledge already in the APB
synchronizer hands them over as valid, one or two edges before the reset
reaches the APB side. Every other read around the reset behaves as specified,
and the first read without ``apb_pslverr`` after the reset always holds fresh
status. In the sweep 2,553 of 13,152 cases hit the window, at both clock
periods, for every reset length swept.

On parts of 1.0 to 1.4, software avoids it as follows. Software that drives
``rst_n`` itself holds it low until a CFG_STATUS read returns CORE_RESET = 1,
and reads neither STATUS nor ROWS in between. Where a core reset can come
without software knowing, a STATUS read without ``apb_pslverr`` that clears a
sticky bit, or a ROWS read lower than the read before it (other than by
wrapping), is taken as the sign of a core reset and not as a value, and the
register is read again until a read without ``apb_pslverr`` returns. The wrong
zero comes only within the first three ``pclk`` edges of a reset, so that read
is fresh.

Release 1.5 fixes the defect on both parts, in metal and vias alone, and
release 1.6 carries the fix in its base layers: the held status loads only
outside the core reset, the full sweep passes, and no software rule is needed.
A 1.5 or 1.6 part can be told from an earlier one only by its release, since ID
and GEOMETRY did not change.

At sign-off the worst hold slack inside the block is +11.5 ps at FF on the 1066.7 MHz part and +11.6 ps on the grade (release 1.6). Flat
timing of the chip can read hold inside a block a few picoseconds worse than
the block alone, so a top that changes the clock arrival at the block's pins
should rerun flat timing rather than rely on the models.

``make model-compare`` (``scripts/model_compare.tcl``) times one instance of
each timing model, and the routed block itself from ``final.v`` and the SPEF
of the corner, in a session for each. Both are under the hand-off constraints
of func mode at that corner. It writes ``reports/model_compare.txt`` and fails
if any figure is missing. For an input it gives setup and hold, and for an
output the latest and earliest clock-to-output, each in ps from the clock edge
at the block's clock pin, as a Liberty model states them. The table below came
from the routed block of the release run of release 1.3 (2481543) and its
models. The model and the block agree within 0.8 ps on every figure.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 12 12 12 12

   * - Interface
     - Port
     - Figure
     - Model, SS
     - Block, SS
     - Model, FF
     - Block, FF
   * - pixel
     - ``pix_tvalid``
     - Setup
     - 106.06
     - 106.01
     - 26.69
     - 26.68
   * - pixel
     - ``pix_tvalid``
     - Hold
     - 188.11
     - 187.91
     - 123.94
     - 123.82
   * - pixel
     - ``pix_tready``
     - Clock to output, latest
     - 595.31
     - 595.05
     - 332.67
     - 332.41
   * - pixel
     - ``pix_tready``
     - Clock to output, earliest
     - 498.99
     - 499.44
     - 285.73
     - 285.99
   * - parameter
     - ``prm_tvalid``
     - Setup
     - -92.38
     - -92.42
     - -71.66
     - -71.54
   * - parameter
     - ``prm_tvalid``
     - Hold
     - 206.00
     - 205.81
     - 137.15
     - 137.03
   * - parameter
     - ``prm_tready``
     - Clock to output, latest
     - 492.54
     - 493.00
     - 278.41
     - 278.35
   * - parameter
     - ``prm_tready``
     - Clock to output, earliest
     - 415.11
     - 415.65
     - 240.41
     - 240.75
   * - token
     - ``tok_tready``
     - Setup
     - 46.68
     - 46.64
     - 9.64
     - 9.64
   * - token
     - ``tok_tready``
     - Hold
     - 184.48
     - 184.34
     - 124.31
     - 124.21
   * - token
     - ``tok_tvalid``
     - Clock to output, latest
     - 562.08
     - 561.86
     - 313.65
     - 313.52
   * - token
     - ``tok_tvalid``
     - Clock to output, earliest
     - 477.53
     - 478.25
     - 272.30
     - 272.52
   * - APB
     - ``apb_psel``
     - Setup
     - 280.82
     - 280.69
     - 147.56
     - 147.57
   * - APB
     - ``apb_psel``
     - Hold
     - 30.87
     - 30.75
     - 19.36
     - 19.28
   * - APB
     - ``apb_pready``
     - Clock to output, latest
     - 340.12
     - 340.52
     - 174.24
     - 174.28
   * - APB
     - ``apb_pready``
     - Clock to output, earliest
     - 286.59
     - 287.09
     - 149.96
     - 150.20
   * - scan
     - ``scan_in[0]``
     - Setup
     - -112.44
     - -112.47
     - -86.23
     - -86.23
   * - scan
     - ``scan_in[0]``
     - Hold
     - 205.30
     - 205.08
     - 134.45
     - 134.33
   * - scan
     - ``scan_out[0]``
     - Clock to output, latest
     - 512.14
     - 512.35
     - 286.66
     - 286.73
   * - scan
     - ``scan_out[0]``
     - Clock to output, earliest
     - 441.77
     - 442.21
     - 250.65
     - 251.01

A negative setup means that data may arrive after the clock edge at the pin,
since the clock reaches the registers some 320 ps later at SS. The same
insertion gives the long hold and clock-to-output figures.

The model's delay arcs take the top's derates, but its setup and hold tables
behave as if they already held the 5% derates of the constraints it was
written from. The SS model and block were timed once more with the derates
taken out of the hand-off file, on a layout before release 1.0 (not repeated
since). The clock-to-output still agreed within 0.7 ps,
while the model's setup and hold at the five inputs were 12 to 28 ps more
pessimistic than the block's. A top that derates every cell by 5%, as the
hand-off constraints do, therefore reads the block's own figures from the
model. A top without derates stays safe but loses that margin at the inputs.

Test
----

The block has 9 scan chains. Chains 0 to 7 are clocked by ``clk`` and chain 8
by ``pclk``, and no chain mixes the two. The scan flip-flops (SDFHx1 to
SDFHx4) have only an inverting output, so every flop inverts the data it
shifts on. The clock tree stage stitches each QN straight to the next SI, and
hold cells on a link do not invert. The repairs of release 1.2 put inverters
on a few links of chains 2, 3, 4, 6 and 7, always in pairs. The trace of
release 1.3 still counts 2 to 6 more inverting stages on those chains than
flops, so a chain of an even number of flops still passes data through
uninverted, and one of an odd number inverts it. ``views/scan_chains.tsv``
gives the polarity at each SI.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 12 32

   * - Chain
     - Flops
     - Input
     - Output
     - Clock
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,306
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - Not inverted
   * - 1
     - 1,307
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - Inverted
   * - 2
     - 1,308
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - Not inverted
   * - 3
     - 1,313
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - Inverted
   * - 4
     - 1,309
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - Inverted
   * - 5
     - 1,309
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - Inverted
   * - 6
     - 1,309
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - Inverted
   * - 7
     - 1,307
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk``
     - Inverted
   * - 8
     - 140
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``pclk``
     - Not inverted

All 10,608 scan flip-flops of the design lie on a chain, and the 79 spare
flip-flops that are left lie on none (see "Spare cells and metal-only
changes"). The 15 flops that the change of release 1.3 added are on chains 2
to 6 and 8. ``views/scan_chains.tsv`` lists each chain's flops in order from
``scan_in``, with the polarity at each SI against ``scan_in``, for test
pattern generation. ``scripts/scan_chains.py``
traces it in the final DEF from each ``scan_in`` through SI and QN, across any
buffers and inverters on the links, to ``scan_out``. The order can change
after the stitch, so it is never copied from the stitcher's list. The trace
fails if a chain stops short of its ``scan_out``, branches, ends on another
chain's output or reaches a flop twice. The table comes from the routed block
of the release run of release 1.3 (2481543). The clock tree stage stitches the chains
again in the order of the tree, so the order differs from the stitcher's list,
and ``scan_chains_cts.tsv`` in the base's build folder
(``build/base/src/build/tpe``) holds it. The trace in the final DEF gave the
same order with the 15 new flops inserted.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` at 937.5 ps, ``pclk`` at 10 ns
   * - Shift
     - 1
     - 1
     - ``clk`` and ``pclk`` from the tester, both at 10 ns
   * - Capture
     - 1
     - 0
     - ``clk`` and ``pclk`` from the tester, both at 10 ns

In shift mode every flop takes SI and every clock gate is open, as
``scan_en`` is also the test enable of the gates. ``scan_mode`` selects the
reset bypass and nothing else (its six loads in the final netlist are all in
the reset multiplexers), so ``rst_n`` and ``presetn`` act on the registers
from their pins. In capture mode the gates follow their functional enables
and the engine works as in functional mode. Capture runs at the shift period;
at-speed capture is not claimed, so the block is not timed for
transition-fault patterns.

The registers reset synchronously, so the bypass is a data path to the D pins
of 477 registers from ``rst_n`` and 77 from ``presetn``, with no recovery or
removal check. Two kinds of path in capture are timed by neither func nor
shift: the switch of ``scan_en`` at the SE pins, and the hold of the reset
bypass. The table gives the mode that times each path of capture.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Path
     - Clock
     - Timed in
   * - Register to register through D, clock gate enables
     - ``clk``, ``pclk``
     - func (937.5 ps; hold does not depend on the period)
   * - Chains through SI, ``scan_in`` and ``scan_out``
     - Chain's clock
     - shift
   * - ``rst_n`` and ``presetn`` to the registers, setup
     - ``clk``, ``pclk``
     - shift (937.5 ps bound)
   * - ``rst_n`` and ``presetn`` to the registers, hold
     - ``clk``, ``pclk``
     - none; see below
   * - ``scan_en`` to the SE pins of 10,608 flops and 861 clock gates
     - ``clk``, ``pclk``
     - capture
   * - ``scan_mode``
     - none
     - none; static through a test

The capture constraints (``constraints/capture.sdc``) hold ``scan_mode`` at 1
and leave ``scan_en`` free, with the scan ports' budget of 0 to 4.0 ns against
the mean arrival of each clock, and time the first three rows again as well.
The sign-off command does not run this mode: it holds every path between
``clk`` and ``pclk`` to 937.5 ps and allows no false path there, and
``scan_en`` feeds both domains from one pin, so a budget against either clock
becomes such a path into the other domain (its tree takes 1.3 ns at SS to the
farthest ``clk`` flop). ``make capture-timing`` times the mode in OpenSTA
instead, one corner a session, and fails on a negative slack, a missing input
or any warning while it reads the SPEF or the constraints. The layout's hold
repair gives ``scan_en`` the same minimum budget, so that no SE pin hangs on
the input net unbuffered.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Worst setup
     - Worst hold
     - ``scan_en`` setup
     - ``scan_en`` hold
   * - SS
     - 223.26 ps
     - 30.44 ps
     - 4,743.53 ps
     - 56.84 ps
   * - FF
     - 569.26 ps
     - 12.91 ps
     - 5,296.54 ps
     - 25.35 ps

These figures come from the release run of release 1.3 (2481543). The worst
setup is the reset bypass, as in shift. On the layout of release 1.0 the
check failed: hold of ``scan_en`` at the SE pin of
``u_cdc.working_eps_q[27]``, which hung on the input net unbuffered, read
-28.87 ps at SS and -22.93 ps at FF. The tester may change
``scan_en`` from the mean clock arrival at the registers on.

The reset bypass has no hold check in any mode, because the resets are
asynchronous in functional mode. On the layout of release 1.0, a change of
either reset at a rising edge of ``clk`` at the block's pin would reach a
register 317 ps too early at SS (200 ps at FF), and at a rising edge of
``pclk`` 108 ps too early (64 ps at FF). The tester must therefore change
``rst_n`` and ``presetn`` only with the clocks stopped, or at least 0.35 ns
after a rising edge of either clock at the block's pins.

Spare cells and metal-only changes
----------------------------------

Each part holds 529 spare cells, about 1% of its placed cells, so that a logic
change after the base layers are fixed needs only new metal and via masks.
Release 1.6 places them anew on both parts, since the changes of 1.3 and 1.5
had spent the spare flip-flops around the drain and the crossing of the block
of record. ``views/spares.tsv`` lists every spare with its master, kind,
cluster, lower-left corner in micrometres and orientation. Every spare is
fixed and named ``spare_<cluster>_<kind>_<n>``, so ``spare_*`` finds all of
them.

.. list-table:: Spares of release 1.6
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - Kind
     - Master
     - 1066.7 MHz
     - Grade
     - Use
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 106
     - 127
     - New register or synchronizer stage, in ``clk`` or ``pclk``
   * - inv, inv_fast
     - INVx1_ASAP7_75t_L, INVx2_ASAP7_75t_SL
     - 90, 0
     - 65, 11
     - Inversion, polarity of a spare flop's QN
   * - nand2, nor2 (and the fast ones)
     - NAND2x1, NOR2x1 (NAND2x2, NOR2x2 SLVT)
     - 83, 83
     - 58, 47 (22, 22)
     - A control qualified by another signal
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 40, 43
     - 51, 18
     - An and-or in one stage, such as a set or clear of a sticky bit or a
       new input of a read multiplexer
   * - and2, or2, xor2, buf (buf_fast)
     - AND2x2, OR2x2, XOR2x1, BUFx2 (BUFx4 SLVT)
     - 7 each
     - 7 each (11)
     - One in each control unit's cluster; buffers isolate the taps of base
       nets with little setup slack
   * - delay
     - HB2xp67_ASAP7_75t_L
     - 6
     - 11
     - A hold fix made by hand; the ECO patch never maps logic onto one
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - 43, 7
     - 51, 7
     - A constant changed; each cluster's tie-low cell also holds the
       cluster's spare inputs

On the 1066.7 MHz part, 33 clusters of 11 cells lie on a grid of about 40 um
along every strip of rows, three across the height of the core, one cluster of
19 lies at the middle of each control unit (``u_apb``, ``u_cdc``,
``u_sequencer``, ``u_param_in``, ``u_pixel_in``, ``u_drain`` and ``u_norm``),
and three clusters of 11, each with four flops and two delay cells, are spread
over the drain (two) and the crossing (one). The grade keeps two flops a grid
cluster and spreads eleven clusters of 15 over the drain, the normalization,
the crossings and the APB, with SLVT cells of twice the drive. On both parts no
row site is more than 23.3 um from a spare flop. The slice columns are kept
clear. The metal-only trials of 1.6 (``runs/r19_release_1_6.rst``) closed the
small change (``row_seen``) on both parts and missed the margins of the large
drain change (``drain_under``) on both.

Every input of a spare, a flop's CLK, SE and SI included, is tied to its
cluster's tie-low net ``spare_<cluster>_low``, and every output is open. An
unused spare flop therefore has no clock edge and draws only leakage. A metal
change takes a pin off the tie net and joins it to the new net, so no cell is
added, moved or resized.

A spare flop is clocked from a leaf net of the clock tree of its domain, a
net that drives register clock pins directly (the output of a leaf buffer).
The extra pin adds well under a picosecond to that leaf, and its timing is
checked at sign-off like any other. A used spare flop goes on a scan chain in
metal too: one link of a chain between two flops of that same leaf net is
broken, the spare's SI takes the QN net that drove the second flop's SI, the
second flop's SI takes the spare's QN, and the spare's SE joins the second
flop's branch of ``scan_en``. Both neighbours share the spare's clock net, so
the new links have no skew to hold against. The chain is then one flop longer
with one more inversion, so ``views/scan_chains.tsv`` and the test patterns
must be generated again.

A metal-only change can add a few registers and gates of the kinds above near
a cluster, change a constant, or requalify, invert or reroute a control. It
cannot change a port or a pin, an SRAM or its connections, the slice
registers' data path or add logic at the array's speed, since the spares are
spread thinly and a gate of spares has slow, long wires. It cannot add more
cells of a kind than a neighbourhood holds, size a cell up or use another
threshold voltage.

Release 1.3 is such a change. It adds STATUS[4] (DRAIN_SAT, see
:doc:`interface`, section "APB registers") to the base of release 1.2 with 114
spare cells: 15 flip-flops (four column registers each for the rounding clip,
the add clip and the -32,769 test of the shifted value, the sticky flag, its
held copy for the status transfer and its copy in ``pclk``), 31 inverters, 23
NAND2, 23 NOR2, 14 AOI21, 6 OAI21 and 2 XOR2, in 18 clusters, and the new
input of the STATUS read. All 15 flip-flops are on the scan chains, which now
hold 10,608 flops. The change needs new masks for M2 to M7 and V1 to V6, and
no base layer differs from the GDS of release 1.2. ``views/spares.tsv`` marks
each used spare with its nets. Of the spares, 415 are left (79 flip-flops);
the farthest row site from a free spare flop is now 38.0 um, against 23.3 um
from any spare flop in the base, since the change used every flop of the
clusters around the drain. The run record is ``runs/r15_drain_sat_eco.rst``.

Release 1.5 is a second such change, on both parts. The held status of the
status crossing loads only outside the core's reset (:doc:`plan`, section
"Status crossing erratum"). A NAND2 and an inverter drive a new enable for the
three clock gates of the held bits, and on the block of record also the select
of the STATUS[4] hold logic of 1.3. On the block of record the change needs
new masks for M2 to M6 and V1 to V5, on the grade for M2 to M4 and V1 to V3,
and no base layer differs. 413 spares are left on the block of record (79
flip-flops), 527 on the grade.

Release 1.6 folds both changes into the base layers. ``make metal-eco``, given
the commit of a released base (``ECO_RELEASE``), the map of the change
(``ECO_MAP``) and the sign-off configuration of the changed block
(``ECO_SIGNOFF``), rebuilds the base from its commit and checks it against the
digests recorded at its release (``eco/base_1_6.sha256`` and
``eco/grade_1_6.sha256`` for the bases of 1.6), takes the change as the
difference between the base's RTL and ``rtl/``, synthesizes ``rtl/``, maps the
logic that differs onto the nearest free spares, moves and swaps them along
the routes and buffers the taps of base nets with little setup slack, rewires
them on the base database, routes only the nets that it touched and writes
the database, netlist, GDS, SPEF and views of the changed block. At 8f0f18a
the same target rebuilds the changed blocks of 1.5 under
``signoff/tpe_eco.toml`` and ``signoff/tpe_1200_eco.toml``. The trial change
of release 1.2 (``tests/eco/``) stays as data.

Power
-----

Release 1.6 draws 51.47 mW on the sustained workload on the 1066.7 MHz part
(5.85 mW in the clock network) and 55.57 mW on the grade (6.27 mW), with a
static drop of 0.90% and 0.91% (release run of e2b09a2). The breakdown below
is that of release 1.3.

On the sustained workload the block draws 52.6 mW, of which the sign-off
command puts 25.6 mW in the eight SRAMs (16.0 mW of it the fixed 2.0 mW per
SRAM), 6.8 mW in the clock network, 12.1 mW in the registers and 1.1 mW in
leakage (release run of release 1.3, 2481543). The static drop inside the
block is 0.88% of the supply, with ideal supplies at its M9 pins and each SRAM
counted at the specification's 2.0 mW. The drop of the top's grid adds to
it, and the two together must stay within the chip's budget. Both figures
rest on the SRAM's typical-only view and are estimates.
