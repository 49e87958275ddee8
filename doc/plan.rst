Tubelet embedding engine: specification
=======================================

The tubelet embedding engine turns a 16-line stripe of two video frames into 14
embedded tokens of 192 channels, one token for each 2 x 16 x 16 RGB tubelet. It
is one flat hard macro in ASAP7, clocked at 1066.7 MHz (937.5 ps), or at
1200 MHz (833.3 ps) in the speed grade of that name, with six
line-bank SRAMs at the west end, a 16 x N weight-stationary INT8 array in the
middle, and two drain SRAMs at the east end. Pixels enter on the west edge and
tokens leave on the east edge, so data moves west to east along the long axis
of a 5:1 outline. The ports, stream framing and registers are in
:doc:`interface`. The reference model in ``model/`` computes every result
bit-exactly, and this document says what it computes.

N, the number of output columns, is a parameter of the RTL from 3 to 6. This
build uses N = 4. P = ceil(192 / N) passes make a patch row (48 at N = 4), and
W = ceil(14 N / 8) words hold one pass of results (7).

Schedule
--------

A patch row is processed in three phases.

Stripe load
   The pixel stream writes 16 lines of frame 0 and then 16 lines of frame 1,
   42 words a line, at one word per cycle. Word ``j`` of line ``l`` of frame
   ``f`` has the stripe index ``w = 42 l + j`` and goes to line bank
   ``3 f + (w mod 3)`` at address ``w div 3``. A frame uses addresses 0 to 223 of
   its three banks. The load takes 1,344 cycles.

Passes
   Each pass computes N embedding channels for all 14 tokens. It runs 96 weight
   tiles, one for each (frame, line, colour channel), in that order. A tile is
   held for 14 cycles, one for each token. In the cycle for token ``p`` the line
   banks read the words ``42 l + 3 p`` to ``42 l + 3 p + 2`` of line ``l``. Since
   42 and ``3 p`` are multiples of 3, the three words sit at the same address
   ``14 l + p`` in the three banks of the frame, so the 48-byte span reads in one
   cycle with no conflict. The gather takes every third byte of the span from
   byte ``c`` (the colour channel), which gives the 16 pixels of that channel,
   and converts each to INT8 by inverting its top bit. This 16-byte vector goes
   to all N columns. Each column multiplies it by its 16 weights, sums the 16
   products and adds the sum into the INT32 accumulator of token ``p``. A pass
   takes 96 x 14 = 1,344 cycles.

Drain and normalization
   When the last tile of a pass ends, each accumulator is shifted right by
   SHIFT, rounded half to even, saturated to INT16, added to its positional
   term with saturation, and written to the drain SRAMs. A value that either
   saturation clips sets the sticky status bit DRAIN_SAT, so that software can
   see a SHIFT too small for the weights. The per-token sum and
   sum of squares are updated at the same time. After the last pass a
   normalization pass reads every token back, normalizes it with the layer-norm
   scale and bias, and sends INT8 channels on the token stream.

The line banks are free from the cycle after the last read of a row's last
pass, so the next stripe load overlaps the last drain and the normalization
pass. A row then takes (P + 1) x 1,344 cycles plus one cycle of hand-over
between the load and the first tile, 65,857 cycles at N = 4, against the
specification's 66,000. That leaves about 140 cycles per row, so a tile change
and a pass change must cost no cycle (a lost cycle per tile costs 4,608 per
row). The array does 16 N = 64 products per cycle.

Where N does not divide 192 (N = 5), the last pass has ``192 - N (P - 1)`` live
columns. The other columns get zero weights, and their results are written as
zero and are left out of the statistics and the output.

Pipeline
--------

Bank read to array input is four cycles, within the architecture's limit of
six. Cycle numbers count from the cycle in which the read address is presented
to the banks.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Read address and chip enable from the sequencer's registers into the three
       banks of the frame.
   * - 1
     - SRAM output (about 230 ps after the clock, typical view) through frame
       select and channel pick into the unfold register ``unfold_q``.
   * - 2
     - Unfold register to the broadcast register ``bcast_q`` at the west edge of
       the array.
   * - 3
     - Broadcast register to the activation operand registers ``act_q`` of all N
       columns, about 170 um at N = 4.
   * - 4
     - Operand and active weight registers through the multipliers into the
       product registers ``prod_q``.
   * - 5
     - Product registers through four 4-input adders into the partial sums
       ``part_q``, one for each group of four array rows.
   * - 6
     - Partial sums through a 4-input adder into the column sum ``sum_q``.
   * - 7
     - Column sum plus ring head into the ring tail (``ring_q``).

A partial sum is 18 bits wide, because four products of -128 x -128 add up
to 2^16, and the column sum is 20 bits. The tree is split in two because its
single-cycle form, eleven full adders deep, left no setup margin after
placement (``runs/``, adder tree record).

A valid bit, a first-tile bit and a drain bit travel with each cycle. The swap
strobe of a tile is issued with its first read and delayed three cycles, so the
active weights take the shadow values at the end of cycle 3, the same clock edge
at which the first activation of the tile enters ``act_q``. The strobe is
registered once per column, next to the column, and drives the enables of the
column's clock gates (one per group of four array rows), not 512 flip-flop
enables.

Tile start
~~~~~~~~~~

The sequencer starts a tile (issues its first read) in a cycle where all of
these hold:

* the previous tile has issued its 14 reads,
* every column's shadow-full flag is set,
* for pass 0, the stripe is loaded and the previous row's drain-only cycles have
  been issued,
* for pass 1, the previous row's normalization pass has finished with the drain
  SRAMs.

Tiles of a pass whose weights are ready follow each other with no idle cycle,
and so do passes. A shadow-full flag is set when the column's word moves from
the parameter buffer into its shadow register, and cleared by the column's swap
strobe. A word can move into a free shadow register in the cycle after it
enters the buffer, so the latency from an accepted last word to the tile's first
read is at most 4 cycles (:doc:`interface`, "Supply rate", which also says when
a word taken behind a waiting positional or norm word counts as accepted).

Accumulator ring
~~~~~~~~~~~~~~~~

Each column keeps the 14 accumulators of a pass in a ring that rotates by one
entry on every valid or drain cycle, and only then. The entry of token ``p`` is
at the head in the cycle in which token ``p``'s column sum arrives, so no 14-way
multiplexer is needed. In the first tile of a pass the head is loaded with the
new sum instead of adding it, and the old head goes to the drain if the ring
holds an undrained pass. A flag marks that state. Reset and each drain clear it,
and the end of a pass sets it. The first drain of a row is therefore in the
first tile of pass 1, never of pass 0. After the last pass the sequencer issues
14 drain-only cycles, which rotate the ring without a new sum. A row drains
exactly P times. The largest column sum over a pass is 1,536 x 128 x 128, about
2^24.6, so INT32 cannot overflow.

Parameter path
~~~~~~~~~~~~~~

One weight word carries the 16 weights of one column, so a tile is N words. Each
column has a buffer register, a shadow register and the active weight registers.
A word for column ``k`` enters the buffer of column ``k`` when it is empty, and
moves on to the shadow register when that is empty. The shadow values must stay
until the swap at the end of cycle 3 of the tile, so the next tile's words can
only reach the shadow registers after it. The buffer lets the stream deliver
those words early, so the source can run two tiles ahead.

Positional and norm words go to the drain. The parameter input parses the
stream as :doc:`interface` describes. While a positional or norm word waits
for the drain SRAMs, it takes at most one more word, into its skid register,
and then holds ``prm_tready`` low until the waiting word has been written.

Memories
--------

All eight SRAMs are the kit's ``fakeram_256x128`` (16.72 x 84.0 um, one port,
read data on the clock edge after the address, all pins on one 84 um edge on
M4). Its Liberty view is typical only, so timing applies a 10% derate to it, and
every SRAM timing or power figure is an estimate. Its read data is undefined
after a cycle without chip enable, so the gather captures it only in the cycle
after a read. The wrapper ``tpe_sram`` hides the macro and its clock gate.

Line banks
~~~~~~~~~~

Six banks, three per frame, hold the stripe with the map given under
"Schedule". Bank ``3 f + m`` holds words with ``w mod 3 = m`` of frame ``f``.
During a pass only the frame of the current tile reads, and during a load only
one bank writes in a cycle.

Drain SRAMs
~~~~~~~~~~~

The SRAMs have no write mask, so every word is written once and whole. A pass's
14 N results are packed into W words. Value ``v = N p + k`` (token ``p``,
column ``k``) is lane ``v mod 8`` of word ``v div 8``, an INT16 in bits
``16 (v mod 8) + 15`` to ``16 (v mod 8)``. Lanes past ``14 N - 1`` are zero. A
carry register in the drain holds the values that do not fill a word until the
next token's values arrive. Positional words use the same packing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Words
     - SRAM
     - Contents
   * - 0 to ``W ceil(P/2) - 1``
     - ``p mod 2``
     - Results of pass ``p`` at word ``W (p div 2) + i``
   * - 192 to 223
     - ``1 - p mod 2``
     - Positional words of pass ``p``, area ``g mod 2`` at word ``192 + 16 (g mod 2) + i``
   * - 224 to 247
     - 0
     - Layer-norm scale, word ``224 + i`` holds channels ``8 i`` to ``8 i + 7``
   * - 224 to 247
     - 1
     - Layer-norm bias, same layout

Here ``p`` is the pass within the row and ``g`` counts passes since the core
reset. The results fit in 192 words for every N from 3 to 6 (192, 168, 180
and 176 words). At N = 4 each SRAM holds 168 result words, 14 staging words and
24 norm words, 206 of 256.

The staging areas solve two hazards. The positional words of pass ``p + 1``
arrive while pass ``p`` runs, before pass ``p`` has drained, so they need an area
of their own (``g`` alternates). Positional words sit in the SRAM that does not
take the same pass's results, so a drain reads one SRAM and writes the other.
For N = 4 a drain window writes 7 words into one SRAM and reads 7 from the
other within 14 cycles.

The normalization pass reads, for each output word of token ``p`` (eight
channels), the results of the passes that hold those channels and one scale and
one bias word. At N = 4 that is one result word from each SRAM and then the
scale word from SRAM 0 and the bias word from SRAM 1, four reads in two cycles.
The normalization pass therefore takes 14 x 24 x 2 = 672 cycles, well inside the
next stripe load.

Arithmetic
----------

``rhe(a, k)`` is ``a / 2^k`` rounded to the nearest integer, ties to even:
with ``q = floor(a / 2^k)`` and ``r = a - q 2^k``, the result is ``q + 1`` if
``r > 2^(k-1)``, or if ``r = 2^(k-1)`` and ``q`` is odd, and ``q`` otherwise.
``rhe(a, 0) = a``. ``sat16`` and ``sat8`` clamp to the signed 16-bit and 8-bit
ranges.

Embedding
   With ``x[f][l][i][c]`` the pixel byte of pixel ``i`` of line ``l`` of frame
   ``f``, colour ``c``, and ``w[o][f][l][c][i]`` the INT8 weight, the
   accumulator of token ``p`` and output channel ``o`` is
   ``a = sum over f, l, c, i of w[o][f][l][c][i] (x[f][l][16 p + i][c] - 128)``.

Drain
   ``y = sat16(rhe(a, SHIFT))`` and ``z = sat16(y + pos)``, with ``pos`` the
   INT16 positional term of token ``p`` and channel ``o``. ``z`` is stored.
   A value is clipped when ``rhe(a, SHIFT)`` lies outside the INT16 range, or
   when ``y + pos`` does, so that ``z`` differs from ``rhe(a, SHIFT) + pos``.
   For example, with SHIFT = 1 an accumulator of 65,535 gives
   ``rhe = 32,768`` and ``y = 32,767``, which is clipped, while -65,537 gives
   ``rhe = -32,768`` exactly, which is not. A clipped value of a live column
   sets STATUS.DRAIN_SAT. The columns that are written as zero past channel
   191 never set it.

Statistics
   For each token, ``S1 = sum of z`` and ``S2 = sum of z^2`` over the 192
   channels. S1 fits 24 signed bits and S2 38 unsigned bits.

Normalization
   For each token, ``D = 192 S2 - S1^2 + EPS`` (at most 47 bits, never
   negative). A zero ``D`` is taken as 1. With ``e`` the position of the
   leading one of ``D``, ``j = floor(e / 2)``. The mantissa ``t`` is ``D``
   shifted right by ``2 j - 6``, or left by ``6 - 2 j`` when that is negative,
   so ``64 <= t <= 255``. ``R = RSQRT[t]`` is the integer nearest to
   ``2^18 / sqrt(t)`` (no ties occur). Then ``R 2^-(15 + j)`` is the reciprocal
   square root of ``D``. For each channel, with scale ``gamma`` and bias
   ``beta`` (INT16, 8 fraction bits),

   * ``c = 192 z - S1`` (25 bits signed),
   * ``u = rhe(c R, j + 3)``, the standardized value with 12 fraction bits
     (17 bits signed),
   * ``out = sat8(rhe(u gamma + beta 2^12, 20))``.

   The table ``RSQRT`` is generated by the model and held as a constant table
   in the RTL.

The numbers fit as stated because ``|z - mean| / sigma`` is at most
``sqrt(191)``, so ``|u|`` stays below 2^16.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.9375 ns (functional), 10 ns (scan shift)
     - Everything except the APB registers
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB slave and configuration registers

The two clocks are asynchronous. Configuration crosses from ``pclk`` to
``clk`` in a four-phase request and acknowledge handshake through two-flop
synchronizers, with the data held stable from the request until the acknowledge
returns, so the crossing is qualified. Status returns the same way, in a
handshake that the APB side restarts as soon as the previous one ends. Every
crossing has a maximum delay of one ``clk`` period and no hold check.

Each domain has its own active-low reset. ASAP7 has no scan flip-flop with an
asynchronous reset, so every register resets synchronously from a two-flop reset
synchronizer of its own domain. Each domain also synchronizes the other's reset,
and both ends of both handshakes are held in reset while either domain is. The
minimum reset length and the effect of each reset are in :doc:`interface`.

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns, ``scan_en`` and ``scan_mode`` are 1, and only the scan paths are timed.
Every register is on a scan chain. The core domain has 8 chains and the APB
domain 1, stitched by placement, with no chain crossing a domain and none
ending on a synchronizer's first stage. The kit's scan flip-flops have only an
inverting output, so the chains invert. The test enable of every clock gate is
``scan_en``, and ``scan_mode`` makes each synchronized reset follow its reset
pin directly.

Floorplan
---------

The outline is five times as wide as it is tall. It is set from a 53%
utilization of the cells after scan insertion, the taps and the macros over the
core. With ``A`` the cell and tap area and H the core height,
``5 H^2 x 0.53 = A + 11,236 um2`` (eight SRAMs of 1,404.5 um2). An upright SRAM
(84 um tall) needs at least 312 rows of 0.27 um (84.24 um), which holds only for
``A`` of 7,570 um2 or more. The floorplan script computes H from ``A`` and
rounds the rows down. With the RTL at N = 4 ``A`` is about 7,800 um2, which
gives 313 rows, a core of 422.6 x 84.5 um and 53.8% utilization (``runs/``).

The SRAMs stand upright in one band. The line banks form three facing pairs at
the west end, frame 0 bank ``m`` mirrored with its pins east and frame 1 bank
``m`` with its pins west, around a channel that holds the frame select for bank
``m``. The drain SRAMs stand at the east end with their pins west.

The plan also allowed every SRAM turned R90, three to a slot, for a design
whose ``A`` gives fewer than 312 rows. That arrangement was tried and fails.
The pins of a turned SRAM lie on a horizontal edge inside its M1 to M4
obstruction, and the router found no access point on any of them, even with the
macros aligned to the M4 and M5 tracks (``runs/``, floorplan record). The
script therefore keeps the upright band, and where 53% gives fewer than 312
rows it raises the rows to 312. Near this design's size that lowers the
starting utilization by less than a point.

From west to east the regions are the west port strip, the line banks, the
gather (``unfold_q`` byte ``r`` at the height of array row ``r``), the array
(N column blocks side by side, array row ``r`` a horizontal band at the same
height in every block; the sequencer lands at its north edge, next to the SRAM
address pins, and the parameter input and APB logic along its south edge), the drain and normalization, the drain SRAMs and the east port
strip. Each logic region is sized from its cells at one common density.

The parameter, APB, clock, reset and test pins sit on the south edge in the
middle third, under the array, so weight words drop straight into the column
blocks. The pin order of each bus follows the bit order of the register column
or SRAM pins that it feeds. The slice script places ``act_q``,
``wgt_shadow_q``, ``wgt_active_q``, ``prod_q``, ``ring_q`` and ``unfold_q`` as
fixed bit slices, one column of cells per operator and one row per bit, in the
manner of the data-path organization of the Alliance tutorial, Part 2, section
8. Every slice register must end within 2 um of its slot in the routed database.

The power grid uses M1 and M2 rails, M5 and M6 straps (M5 straps over each SRAM
reach its M4 supply pins), and M8 and M9 straps, with the block's supply pins
on M9. Signals route on M2 to M7. The static drop limit is 3% per rail, with
each SRAM counted at 2.0 mW. The clock enters at the south middle and runs east
and west along a trunk, so both ends of the block see a balanced tree. The SRAM
clock pins hang on the register tree, each through a clock gate of its own
beside the pin, which passes the clock only in cycles with chip enable: the
macro's view charges its clock energy on every edge, enabled or not. Every
clock gate drives its registers without buffers behind it, and the tree
balances the gates with their own delay.

Spare cells
-----------

The base layout carries spare cells, so that a logic change after tape-out can
be made in the metal and via masks alone. The mix follows the changes that a
block like this meets late:

* a new sticky status bit from the core, read over APB, needs a flip-flop in
  ``clk``, a two-flop synchronizer in ``pclk``, a gate or two for its set and
  clear, and an input of the read multiplexer (an AOI or OAI merges it into an
  existing read bit);
* a control that must be qualified by another signal or inverted needs
  two-input NAND and NOR gates and inverters, and AOI21 and OAI21 for an
  and-or in one stage;
* a constant that must change needs a tie cell of the other value.

Every cluster therefore holds a tie-low and a tie-high cell, two scan
flip-flops of the design's own master (SDFHx1), two inverters, two NAND2, two
NOR2, an AOI21 and an OAI21 (12 cells). A cluster at the middle of each control
unit (``u_apb``, ``u_cdc``, ``u_sequencer``, ``u_param_in``, ``u_pixel_in``,
``u_drain`` and ``u_norm``) holds 19, with four flip-flops, a third inverter,
an AND2, an OR2, an XOR2 and a buffer, since most late changes land there. The
clusters lie on a grid of about 40 um along each strip of rows between the
SRAMs and the slice columns, three to a strip, which leaves no row site more
than 30 um from a spare flip-flop, so that a new flip-flop of either clock
finds a leaf of its clock tree within a few micrometres. The slice columns and
their 0.5 um clearance are left free.

``scripts/spares.py`` plans the clusters on the global placement, before the
clock tree, and writes the list that the detailed placement reads. The cells
are placed there, fixed and named ``spare_<cluster>_<kind>_<n>``, so that the
pattern ``spare_*`` finds every one. All inputs of a cluster, the flip-flops'
clock, scan enable and scan input included, are tied to the cluster's tie-low
cell, and all outputs are open. An unused spare therefore never switches, and
an ECO frees a pin by moving it from the tie net to a new net, a metal change.
The same script checks the placed and the routed block: every listed spare in
place, fixed and unmoved, no other cell under the spare names, at least 1% of
the placed cells spare, and the farthest row site from a spare flip-flop
within 30 um. On a changed block it also reports the spares that a change
used and the farthest row site from a free spare flip-flop.

Release 1.3 built STATUS[4] from 114 spares around the drain, ``u_cdc`` and
``u_apb``, its 15 flip-flops among them, so the next change near the drain
has fewer spares at hand: the farthest row site from a free spare flip-flop
is 38.0 um there. Release 1.5 took two more, a NAND2 in ``c33`` and an
inverter in ``c34``, for the status fix, and on the grade a NAND2 and a fast
inverter in ``c48``.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells at N = 4, estimate
   * - Array multipliers (64)
     - 16,000 to 20,000
   * - Adder trees and accumulators
     - 8,000
   * - Array registers (about 4,900 flip-flops)
     - 4,900
   * - Gather, line banks, sequencer, parameter input
     - 3,000
   * - Drain lanes and statistics
     - 5,000
   * - Normalization
     - 6,000
   * - APB, crossings, clock gates
     - 1,500

Clock tree, hold and repair buffers bring the estimate to about 50,000 placed
cells. Each extra column adds about 8,500. N is set from the first synthesis to
come nearest 50,000 placed cells (see ``runs/``).

The timing budget is the period less 28 ps of setup uncertainty, with a 5%
derate on cells and nets at SS (0.63 V, 100 C) and 10% on the SRAMs. LVT is the
default, for flip-flops and the clock tree too, and SLVT is allowed on up to 32%
of cells. Long paths are fixed in the RTL until placed timing at SS, with scan
flip-flops, clock gates, OCV and uncertainty, is within 5% of the period
(-47 ps).

Speed grade of 1200 MHz
-----------------------

A second part of the block runs the core at 1200 MHz (833.3 ps), the
LPDDR5X-9600 data rate over eight, for the faster grade of the NPU fabric. It
drops into the same slot as the 1066.7 MHz part: it has the same RTL and so the
same function bit for bit, the same cycle counts and latencies as given in
this document, the same outline (core 422.55 x 84.51 um), pins, pin order and
SRAMs, and N = 4. Its limits are the specification's for the grade, and its
sign-off configuration is ``signoff/tpe_1200.toml``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1066.7 MHz part
     - 1200 MHz grade
   * - ``clk`` in func
     - 937.5 ps
     - 833.3 ps, written ``833.3`` (ps) in the SDC, which is the limit's
       0.8333 ns
   * - Crossing and reset bound (longest ``set_max_delay``)
     - 937.5 ps
     - 833.3 ps
   * - ``pclk``, shift mode, uncertainty, OCV, corners
     - 10 ns, 10 ns, 28 / 8 ps, 5%, SS and FF
     - the same
   * - Port budgets
     - ``pix_`` 375 ps, ``prm_`` 470 ps, ``tok_`` 420 ps, ``apb_`` 4.0 ns
     - the same, in ps
   * - Cycles per patch row
     - at most 66,000
     - at most 66,000
   * - Time per patch row at 65,857 cycles
     - 61.74 us
     - 54.88 us
   * - Minimum reset length (4 ``pclk`` cycles)
     - 43 ``clk`` cycles
     - 48 ``clk`` cycles
   * - Power on the sustained workload
     - at most 53.7 mW
     - at most 58.4 mW
   * - Placed cells, the 529 spares included
     - at most 50,000
     - at most 50,000
   * - Setup goal in func at SS, hold goal
     - +30 ps, +8 ps
     - +25 ps (3% of the period), +8 ps

One set of constraints serves both parts. ``constraints/tpe_grade.sdc`` sets
the core period from ``TPE_GRADE`` in the environment of the tool that reads
the constraints (1066 or 1200, and 1066 when it is not set), and the modes take
the functional period and the crossing bound from it. ``make GRADE=1200``
builds the grade in ``build/tpe_1200``.

The reset rule of :doc:`interface` (at least 43 ``clk`` cycles and at least 4
``pclk`` cycles) is unchanged. At 833.3 ps the four ``pclk`` cycles are 40 ns,
or 48 ``clk`` cycles, so they set the length.

Power budget
~~~~~~~~~~~~

The eight SRAMs are counted at a fixed 2.0 mW each, 16 mW in all, whatever the
clock. The other 37.7 mW of the part's 53.7 mW is energy per cycle, which the
grade spends 1200 / 1066.7 times as often, so the grade's budget is

    37.7 mW x 1200 / 1066.7 + 16 mW = 42.4 mW + 16 mW = 58.4 mW.

The SRAMs' own Liberty energy is inside the 37.7 mW and scales with it. Scaling
the 52.6 mW of release 1.3 the same way gives about 57.2 mW, so the grade has
about 1.2 mW for the cells that the faster clock needs.

Timing budgets at 833.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are the outside's share of a port path and stay in ps, so the
share inside the block shrinks by the whole 104.2 ps. The inside share is the
period less the budget and the 28 ps of setup uncertainty, counted from the
mean clock arrival at the port registers. It holds the input buffer, any logic
and the capturing register's setup for an input, and the launching register's
clock-to-output, any logic and the output buffer for an output.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Port group
     - Budget
     - Inside share at 937.5 ps
     - Inside share at 833.3 ps
   * - ``pix_`` (and ``scan_in``, ``scan_out`` in func)
     - 375 ps
     - 534.5 ps
     - 430.3 ps
   * - ``prm_``
     - 470 ps
     - 439.5 ps
     - 335.3 ps
   * - ``tok_``
     - 420 ps
     - 489.5 ps
     - 385.3 ps
   * - ``apb_`` (``pclk``, 10 ns)
     - 4.0 ns
     - 5,972 ps
     - 5,972 ps

Register to register, a path has 833.3 ps less 28 ps of uncertainty and the
5% late derate on its cells and wires. The grade's setup goal of +25 ps keeps
3% of the period for the chip's flat timing. The SRAMs do not bound the grade:
the macro's minimum period is 157 ps, and the line-bank read through the gather
and the drain SRAM address setup keep well over 100 ps at 833.3 ps on the
macro's typical-only view with its 10% derate (estimates, ``runs/``).

How the grade meets its clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.3 synthesized for 937.5 ps and timed at 833.3 ps after
placement has about a hundred endpoints below zero, most in the array, the
normalization and the drain, each with all of its stages short. Synthesized for
833.3 ps, the same RTL meets the clock at placement in every unit, so the grade
needs no pipeline stage and no RTL change. Synthesis into LVT alone pays for
the speed in cells (full adders split into XOR and majority gates), which put
the placed block over 50,000 cells. The grade is therefore synthesized into
LVT and SLVT at high effort, with the flip-flops in LVT, and repaired to 28 ps
of setup. Its layout settings are ``flow/settings_1200.tcl``. They take the
outline, SRAM places, regions and pins of the base of release 1.2
(``flow/plan_release_1_2.json``) instead of sizing them from the grade's own
netlist. The leaves of the pixel capture registers sit one level higher in the
clock tree, so that those registers are clocked ahead of the mean arrival and
need fewer hold cells, scan chains that leave a leaf go to a sibling leaf first,
and clock gates are sized to a 50 ps edge. The run record gives the deficit
table by unit and the figures of each step.

Status crossing erratum
-----------------------

Releases 1.0 to 1.4 of both parts carry one functional defect in the status
crossing. When ``rst_n`` falls while a status transfer is in flight, the core's
reset clears ``status_acknowledge_q`` while the APB request is still seen, so
``status_send`` rises again inside the reset and ``status_hold_flags_q`` and
``status_hold_rows_q`` load the reset values of the flags and the row counter.
The acknowledge that is already in the APB side's synchronizer then makes that
side take those zeros as a valid snapshot, one or two ``pclk`` edges before
its own copy of the core reset clears ``status_valid``. A STATUS or ROWS read
sampled at the second or third ``pclk`` edge after the fall returns 0 with
``apb_pslverr`` clear, which :doc:`interface` (section "APB registers") does
not allow. Software would read a sticky STATUS bit as cleared and ROWS as
restarted. The window is ``rst_n`` falling in clk cycles 10 to 27 of the
64-cycle status period at 937.5 ps, and 11 to 31 of 73 at 833.3 ps, counted
from the ``pclk`` edge that raises the request. The core reset sweep
(``make cdc-status``) fails 2,553 of its 13,152 cases on that RTL.

The fix is that the snapshot loads only outside the core's reset: every held
bit loads on ``status_send`` and not ``core_clear``. The old snapshot then
stays in the hold registers until the reset ends, the APB side may still take
it in its three edges of grace, which the interface allows, and the first
transfer after the reset carries fresh values. ``core_clear`` is a register
output of the core's reset synchronizers ORed with the synchronized APB reset,
so the new enable is an ordinary ``clk`` path of a few gates. With
``scan_mode`` = 1 the synchronizers are bypassed, and the test rule that
``rst_n`` changes with the clocks stopped covers it. The parameter input's
six-bit pass count stays as it is: only its bit 0 is read, to select the SRAM
of the positional words (SRAM ``1 - p mod 2``, with ``p`` the pass in the row,
section "Drain SRAMs"), but at an odd pass count (39 passes at N = 5) that bit
is not a toggle.

Release 1.5 makes the fix in metal and vias alone on each part's tape-out
database, since a part in production takes such a change without new base
masks.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - 1066.7 MHz part
     - 1200 MHz grade
   * - Base
     - block of record of 1.3 (the 1.2 base with the change of 1.3),
       rebuilt and held to ``eco/block_1_3.sha256``
     - grade base of 1.4, rebuilt and held to ``eco/base_1200.sha256``
   * - Change
     - ``rtl/`` of 1.5 against ``rtl/`` of 1.3
     - the same
   * - Sign-off configuration
     - ``tpe_eco``, frozen against the block of record of 1.3
     - ``tpe_1200_eco``, frozen against the grade base of 1.4
   * - Setup in func at SS, hold at SS and FF
     - at least +30 ps at 937.5 ps, at least +8 ps
     - at least +25 ps at 833.3 ps, at least +8 ps
   * - Power on the sustained workload
     - at most 53.7 mW
     - at most 58.4 mW

In both bases, synthesis gave the 21 held bits three clock gates on one enable
net. The new enable reads ``core_clear``, which comes from the reset pins through
the scan bypass, and synthesis leaves such an enable ungated, so a synthesis of
the new RTL loads those bits through multiplexers instead. The change in metal
keeps the base's three gates and moves their enable pins to a new net, the old
enable ANDed with the inverse of ``core_clear``, so one patch of two spare cells
serves all 21 bits and no D pin moves. On the block of record, STATUS[4]'s hold
flip-flop and its load logic were built from spares by the change of 1.3, with
a select that reads the old enable net. That select moves to the new net as
well. The change adds no flip-flop.

Release 1.6: all-layer tape-out of both parts
---------------------------------------------

Release 1.5 ships two changed blocks whose base layers date from 1.2 and 1.4.
Their RTL, that of 1.5, did not close by the whole flow: the respins recorded
with it (``runs/r18_release_1_5.rst``) missed hold at FF by 0.15 ps on the
1066.7 MHz part and went over our 50 ps ``clk`` spread on both parts (52.2 and
56.6 ps at SS). The block of record carries 2,399 hold cells and the grade
2,609, and the changes of 1.3 and 1.5 spent the spare flip-flops around the
drain and the crossing (38.0 um from a free one, against 30 um). A block in
production folds its metal changes into its next full mask set, with its
spares restored. Release 1.6 is that revision of both parts: each is built by
the whole flow from ``rtl/``, in the outline, ports, pins and pin order of the
block of record, and signed off whole with ``--release``. Every mask layer
changes. The part drops into the same slot, without the status crossing
erratum, with STATUS[4] (DRAIN_SAT) in native logic.

What it folds in:

* The RTL of 1.5 (STATUS[4] of 1.3 and the status fix of 1.5) is built as
  logic, not as spares; ``rtl/`` is that of 1.5.
* No RTL change. The synthesis report of the RTL of 1.5 leaves the 21 held
  status bits without a clock gate ("21 with a late or untimed enable"),
  because their enable reads ``core_clear``, which reaches the reset pins
  through the scan bypass, and loads them through multiplexers. An enable read
  from the two ``clk`` reset synchronizers' outputs instead (``released`` of
  ``u_reset_core`` and ``u_reset_apb_core``, equal to ``~core_clear`` in
  functional mode) was tried (49b5402): synthesis gated all 21 bits, and the
  bench, the full status sweep, the property checks and the equivalence check
  passed, but the synthesized netlist then reached
  ``u_cdc.cfg_acknowledge_q`` and ``u_cdc.status_acknowledge_q`` from
  ``presetn`` in functional mode, through an AO221 term of the merged bypass
  that the ``scan_mode`` constant does not block, and sign-off's crossing check
  failed the reset crossing. The change was reverted (a2ba1fa), so the 21 bits
  stay on multiplexers, as in the respins of 1.5. An enable that keeps the fix
  and the crossing would need the bypass kept apart from the enable's logic.

Closure by class. Each item below comes from the respins' reports or the first
builds of 1.6, and the run record gives the figures.

* ``clk`` spread. The earliest sinks are the weight registers' gates that the
  tree stage hangs one level up, so that ``wgt_active_q`` loads
  ``wgt_shadow_q`` without hold cells, and the latest are registers behind the
  slowest gates and leaf buffers (the accumulator ring behind ICGx2 at 65 ps of
  gate slew). Both parts size the gates to 50 ps, the raised gates to their own
  75 ps bound so that the largest gate serves them without buffers (at 50 ps
  the grade's respin left all sixteen buffered, unraised, and 406 of their
  registers took hold cells), and a trim after the tree takes the leaf buffers
  (or gates) of the latest sinks up a size and the raised gates of the earliest
  down one, until the placement estimate is within 46 ps. The grade no longer
  clocks the pixel capture registers early: that saved 139 hold cells on their
  port inputs but cost 272 on the line-bank SRAM inputs that they launch, and
  its leaf was the earliest sink of the grade's respin. Our clock check stays
  on every ``clk`` sink, SRAM clock pins included.
* SRAM clock. The SRAMs are not clocked early; their input hold is paid in
  delay cells inside the hold budget, and our clock check holds them to the same
  50 ps as the registers (the design review's RT-3). Sign-off reads the SRAM
  input hold from the typical-only view below the flow's own figure (+6.4 ps
  at sign-off against +9.2 ps in the flow on a grade build), so the grade's
  repairs time hold at the SRAM clock pins with 11.5 ps of uncertainty instead
  of 8; the sign-off and hand-off constraints keep 8 ps.
* Hold. A register that launches a path short of the hold margin and has at
  least 100 ps of setup on every path takes the RVT master of its size before
  each hold repair (after the tree, on the global routes and on the routed
  block), since its longer clock-to-output delay is a fix without a cell; the
  masters share footprint and pins. Scan chains that leave a leaf go to the
  leaf that shares the most of the tree with it within 15 um of the nearest
  register, as the scan links that took hold cells were links between leaves
  alone. Hold repair takes delay cells, not small buffers.
* Power. Both trees take BUFx4 and BUFx8 only: with the BUFx12f as well the
  tree builder took it for most leaves, and the parts drew 53.03 and 56.83 mW
  against the 52.62 and 56.60 mW of 1.5. The deeper tree costs setup through
  its derate, so the 1066.7 MHz part's setup repair aims at 38 ps, and the
  grade's clusters are 30 um, on which its tree of the RTL of 1.5 balances.
* Cells. The budget by class after the clock tree stops the flow before hold
  cells are spent, on both parts now.

Spares. Each part places its 529 spares anew. On the 1066.7 MHz part the grid
clusters give up their tie-high cell (the control clusters keep seven) for
three clusters of eleven spread over the drain (two) and the crossing (one),
each with four flip-flops and two delay cells: 106 spare flip-flops against
94. A first mix that also took a NAND2, a NOR2 and the OAI21 from each grid
cluster left the drain trial short of them, and it joined far spares. On the
grade each of the eleven spread clusters holds three flip-flops instead of one
and a delay cell, with one more fast NAND2 and NOR2 (127 flip-flops against
105). The ECO patch never maps logic onto a delay cell, which is kept for a
hold fix made by hand, and on both parts now moves and swaps its spares and
buffers the taps of base nets under 150 ps of setup slack. The metal-only
trials run on each new base before its digests are recorded (``make
eco-trials``): a trial of the size of 1.3's, made in the drain, must close
setup at +30 ps (1066.7 MHz) or +25 ps (grade) and hold at +8 ps at SS and FF
through its new cells, and leave every row site within 30 um of a free spare
flip-flop. The release records a trial that misses a margin as a target
missed and stops where a trial gives no figures.

Sign-off levels. ``signoff/tpe_common.toml`` holds the entries of the 1066.7
MHz part that any of its levels shares, without a ``[frozen]`` table, as
``signoff/tpe_1200_common.toml`` does for the grade. ``tpe`` includes it and
holds one ``[frozen]`` table: ports, pins, pin order and outline against the
base of 1.2 inside the block of record of 1.5, rebuilt from its commit by
``make frozen-base`` and held to ``eco/base.sha256``. ``tpe_1200`` stays frozen
against ``tpe``'s final DEF. At 1.6 ``signoff/`` holds only these two levels,
which ``make signoff`` and ``make release`` run. ``tpe_eco`` and
``tpe_1200_eco`` stay buildable at 8f0f18a and come back, against the digests
of 1.6 (``eco/base_1_6.sha256`` and ``eco/grade_1_6.sha256``), with the next
metal-only change; the ECO rules take the base, map and configuration given to
them. The equivalence checker proves each part's final netlist equal to the
RTL in ``make signoff`` and ``make release``, every compare point included,
where the sign-off command's rtl check leaves the array's ``part_q`` to random
cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target of release 1.6
     - 1066.7 MHz part
     - 1200 MHz grade
   * - Setup in func at SS, 0.63 V, 100 C, 5% OCV, 28 ps
     - at least +30 ps at 937.5 ps
     - at least +25 ps at 833.3 ps
   * - Hold at SS and FF, 8 ps, every mode
     - at least +8 ps
     - at least +8 ps
   * - ``clk`` spread at SS (our check, every sink)
     - at most 50 ps
     - at most 50 ps
   * - Hold cells
     - at most 1,500
     - at most 2,000
   * - Power on the sustained workload
     - at most 52.62 mW (measured on 1.5; the goal of 1.5 was 53.7 mW)
     - at most 56.60 mW (measured on 1.5; the goal of 1.5 was 58.4 mW; the
       grade's respin drew 56.75 mW)
   * - Placed cells, the 529 spares included
     - at most 50,000
     - at most 50,000
   * - Farthest row site from a free spare flip-flop, after the trial
     - at most 30 um
     - at most 30 um
   * - SLVT share; IR drop; DRC; signal layers
     - at most 32%; at most 3%; 0; M2 to M7
     - the same
   * - Outline, ports, pins, pin order
     - those of the block of record
     - the same

The hold budgets come from the respins' counts: 48,885 and 48,707 placed cells,
of which 1,380 and 2,475 hold cells, so 47,505 and 46,232 outside the hold
class; with 1,500 and 2,000 hold cells the parts place about 49,000 and 48,200,
within the 50,000. Hold cells move by about 300 between similar runs. Both parts
keep cycles per row within 66,000, the full status sweep at 0 of 13,152
failing, coverage of at least 90% of lines and branches, and the mutants that
the limits ask for.

RTL freeze
----------

The RTL was frozen at commit 65d02c5, at N = 4. The changes since then keep
the same cycle counts. For release 1.1, each SRAM got a clock
gate of its own in ``tpe_sram`` (ef6bcb5), called for by the power table of
release 1.0 (``runs/r13_area_power.rst``). For release 1.2, the data registers
of the normalization stages in ``tpe_norm`` load only when the stage before
holds a word, called for by the clock activity table of release 1.1 in the
same record, with a property check that the change alters no output
(``tests/README.rst``). For release 1.3, the drain reports a clipped value in
STATUS[4] (DRAIN_SAT), which ``tpe_cdc`` keeps with the other sticky bits and
sends with them (``tpe_drain``, ``tpe_cdc``, ``tpe_apb``). It is built on the
base of release 1.2 from its spare cells, in metal and vias alone. For release
1.5, the held status in ``tpe_cdc`` loads only outside the core's reset,
called for by the core reset sweep (section "Status crossing erratum"), and is
made in metal on both parts. Coverage of the bench at the freeze was 100% of lines and
99.75% of branches, against 90% for both. From the freeze on, a change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, named in its commit, and the
coverage check runs in every CI run.

The outline at the freeze follows "Floorplan" above:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Die
     - 424.71 x 86.67 um
   * - Core
     - 422.55 x 84.51 um, 313 rows of 0.27 um
   * - Utilization at the floorplan
     - 53.8%
   * - SRAMs
     - eight, upright in one band: six line banks in three facing pairs at
       the west end, two drain SRAMs at the east end with their pins west
