Interface of the tubelet embedding engine
=========================================

The engine has three AXI4-Stream interfaces and an APB3 slave. Pixels come in
on the west edge, parameters (weights, positional terms, layer-norm scale and
bias) on the south edge, and normalized tokens leave on the east edge. The APB
slave holds the two configuration values and reads back status. This document
gives everything that can be seen at the ports and registers. The arithmetic
that produces the tokens is defined in the plan (:doc:`plan`, section
"Arithmetic") and by the reference model in ``model/``.

N is the number of output columns (4 in this build), P = ceil(192 / N) is the
number of passes per patch row (48), and W = ceil(14 N / 8) is the number of
128-bit words that hold one pass of results (7).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 937.5 ps
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``pix_tvalid``, ``pix_tready``
     - in, out
     - clk
     - Pixel stream handshake
   * - ``pix_tdata[127:0]``
     - in
     - clk
     - 16 pixel bytes of a line
   * - ``pix_tlast``
     - in
     - clk
     - Last word of a line
   * - ``pix_tuser``
     - in
     - clk
     - First word of a stripe
   * - ``prm_tvalid``, ``prm_tready``
     - in, out
     - clk
     - Parameter stream handshake
   * - ``prm_tdata[127:0]``
     - in
     - clk
     - Weight, positional or norm word
   * - ``prm_tlast``
     - in
     - clk
     - Last weight word of a pass, or last norm word
   * - ``prm_tuser[1:0]``
     - in
     - clk
     - Word kind: 0 weight, 1 positional, 2 norm, 3 reserved
   * - ``tok_tvalid``, ``tok_tready``
     - out, in
     - clk
     - Token stream handshake
   * - ``tok_tdata[63:0]``
     - out
     - clk
     - Eight INT8 channels of a token
   * - ``tok_tlast``
     - out
     - clk
     - Last word of a token
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - Byte address, bits 1 and 0 are ignored
   * - ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - in, out
     - pclk
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - Completion and error
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 
     - Test mode, selects the reset bypass
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``pclk``

All streams follow the AXI4-Stream rules. A word is transferred in a cycle
where both ``tvalid`` and ``tready`` are high, and a master keeps ``tvalid``
and its data stable until the transfer. Every output of the engine comes
straight from a register. In functional mode ``scan_en`` and ``scan_mode``
must be 0.

Pixel stream
------------

A stripe is 16 lines of frame 0 followed by 16 lines of frame 1. A line is 224
pixels of interleaved 8-bit RGB, 672 bytes, sent as 42 words. Byte ``k`` of word
``j`` of a line (``pix_tdata[8k+7:8k]``) is line byte ``b = 16 j + k``, which is
colour channel ``b mod 3`` (0 red, 1 green, 2 blue) of pixel ``b div 3``.
A stripe is therefore 1,344 words.

``pix_tuser`` is 1 on the first word of a stripe and 0 on the others.
``pix_tlast`` is 1 on word 41 of each line and 0 on the others.

``pix_tready`` is high while a stripe load is allowed and the core holds a
valid configuration (see "Configuration crossing"). A load is allowed from the
cycle after the previous row's last line-bank read until the stripe's last
word. During a load the engine accepts one word in every cycle.

The engine counts words from the first word of a stripe and stores each word
by its count. Input that breaks the framing is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - A word with ``pix_tuser`` = 0 while the engine waits for the first word of a stripe
     - The word is accepted and dropped. STATUS.PIX_ORDER is set. A dropped
       word is not checked for framing.
   * - A word with ``pix_tuser`` = 1 in the middle of a stripe
     - The load starts again, and this word is word 0 of the stripe. The
       working configuration is loaded again. STATUS.PIX_ORDER is set.
   * - ``pix_tlast`` = 1 on a word other than word 41 of a line, or 0 on word 41
     - The word is stored by its count. STATUS.PIX_FRAMING is set.
   * - The stream stops in the middle of a stripe
     - The engine waits. There is no time-out.

Parameter stream
----------------

The parameter stream carries three kinds of 128-bit word, named by
``prm_tuser``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - ``tuser``
     - Kind
     - Layout
   * - 0
     - Weight
     - Byte ``i`` (``prm_tdata[8i+7:8i]``) is the INT8 weight of array row
       ``i``, which multiplies pixel ``16 p + i`` of token ``p``.
   * - 1
     - Positional
     - Lane ``m`` (``prm_tdata[16m+15:16m]``) of positional word ``i`` is the
       INT16 positional term of value ``v = 8 i + m`` of the pass, which belongs
       to token ``v div N`` and output channel ``N p + (v mod N)``.
   * - 2
     - Norm
     - Lane ``m`` of norm word ``i`` is an INT16 with 8 fraction bits. Words 0
       to 23 hold the scale of channels ``8 i + m``, words 24 to 47 the bias of
       channels ``8 (i - 24) + m``.

For each patch row, the stream holds P passes in order. Pass ``p`` is W
positional words followed by 96 N weight words. The weight words of a pass are
96 tiles in the order frame, line, colour channel (tile ``t = 48 f + 3 l + c``),
and each tile is N words, one for each column ``k = 0 .. N-1`` in order. The
word for column ``k`` of tile ``t`` of pass ``p`` holds the weights of output
channel ``N p + k`` for frame ``f``, line ``l`` and colour ``c``. In the last
pass, where N does not divide 192, the weights of columns at channel 192 and
above must be zero and their positional terms are ignored. ``prm_tlast`` is 1 on
the last weight word of each pass.

The 48 norm words are a sequence of their own, with ``prm_tlast`` on word 47.
They may be sent between any two words of the pass sequence, and must all have
been accepted before the normalization pass of the first row starts. The index
wraps, so a 49th norm word is word 0 of a new set, and a new set replaces the
old one word by word.

The engine counts words in each sequence. Input that breaks the order is handled
as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - A weight word where a positional word is expected, a positional word where
       a weight word is expected, or a word with ``tuser`` = 3
     - The word is accepted and dropped, and the expected position does not
       move. STATUS.PRM_KIND is set.
   * - ``prm_tlast`` that disagrees with the count (including a positional
       word with ``prm_tlast`` = 1)
     - The word is used by its count. STATUS.PRM_FRAMING is set. A word
       dropped for its kind is not checked for framing.
   * - The stream stops
     - The engine starts no tile until all N weight words of the tile are in
       its shadow registers, so a stall inserts idle cycles between tiles, never
       inside one.

Supply rate
~~~~~~~~~~~

A tile starts its first line-bank read at most 4 cycles after the cycle in
which the last of its N weight words was accepted, provided the previous tile
has issued its 14 reads. The engine holds one tile in the shadow registers and
one in an N-word buffer, so the source may run up to two tiles ahead. To lose no
cycle, every weight word of tile ``t`` of a pass that starts reading in cycle
``T0`` must be accepted by cycle ``T0 + 14 t - 4``. At N = 4 a source that sends
each tile's words together can pause for up to 24 cycles between two tiles. A
longer pause, even with the average rate met, costs at most the cycles beyond
it. The W positional words of a pass come on top of the 96 N weight words. At
N = 4 a pass needs 391 words in 1,344 cycles.

A positional or norm word is written to the drain SRAMs in a cycle in which
neither a drain window nor the normalization pass uses them. While such a word
waits, the engine takes at most one more word, which waits behind it, and
``prm_tready`` is then low until the waiting word has been written. A weight
word taken so counts as accepted, for the bound above, in the first cycle in
which ``prm_tready`` is high again. The order of the pass sequence makes this
wait short: the positional words of pass ``p + 1`` follow the last weight word
of pass ``p`` and reach the engine while pass ``p`` is still running, long after
pass ``p - 1`` has drained.

Token stream
------------

After the last pass of a patch row, the engine emits the row's 14 tokens in
order. A token is 192 INT8 channels in 24 words. Byte ``i`` of word ``w``
(``tok_tdata[8i+7:8i]``) is channel ``8 w + i``. ``tok_tlast`` is 1 on word 23
of each token. The engine offers one word every two cycles at N = 4 (three
at N = 6, six at N = 3 and 5) while ``tok_tready`` is high. A sink that holds
``tok_tready`` low stalls the normalization pass, and the engine does not start pass 1 of the next row until
that pass has read all its results from the drain SRAMs. At most four token
words of the row are then still to be sent.

APB registers
-------------

The APB slave answers every access with no wait state. Its outputs are
registered, so ``apb_prdata`` and ``apb_pslverr`` are valid in the access phase.
``apb_pready`` is 0 while the APB domain is in reset and rises with the
second edge of ``pclk`` that sees ``presetn`` high, so an access whose setup
phase falls in the first ``pclk`` cycle after the reset gets one wait state. Bits 1 and 0 of ``apb_paddr`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54504531
     - Constant, "TPE1"
   * - 0x004
     - GEOMETRY
     - RO
     - N, P
     - [7:0] N, [15:8] P
   * - 0x010
     - SHIFT
     - RW
     - 0
     - [4:0] right shift applied to each accumulator at drain
   * - 0x014
     - EPS
     - RW
     - 0
     - [31:0] added to the token's scaled variance before the reciprocal square root
   * - 0x020
     - CFG_STATUS
     - RO
     - 
     - [0] CFG_BUSY, a written value has not reached the core yet.
       [1] CORE_RESET, ``rst_n`` seen through a two-flop ``pclk``
       synchronizer (from the third rising ``pclk`` edge after it changes).
   * - 0x024
     - STATUS
     - RO, core
     - 0
     - [0] PIX_FRAMING, [1] PIX_ORDER, [2] PRM_KIND, [3] PRM_FRAMING,
       [4] DRAIN_SAT. Sticky until a core reset.
   * - 0x028
     - ROWS
     - RO, core
     - 0
     - [15:0] patch rows whose last token word has been sent since the core reset

Unused bits read 0. A read of an unmapped offset returns 0 with ``apb_pslverr``
set. A write to a read-only or unmapped offset changes nothing and sets
``apb_pslverr``. STATUS and ROWS come from the core domain. While the core is
in reset, and until their first transfer after a reset of either domain, a
read of either returns 0 with ``apb_pslverr`` set. Otherwise a read returns the
core's value as it was at most 200 ns earlier. A parameter word's error is set
in the core's STATUS when the engine takes the word on from its input
registers, which can be long after its transfer, since up to two tiles and two
more words wait there. The other bits are set within two ``clk`` cycles of
their cause.

The APB side learns of a core reset through a synchronizer, so the first reads
after ``rst_n`` falls may still be answered from before it. A STATUS or ROWS
read whose setup phase is sampled at one of the first three rising ``pclk``
edges after ``rst_n`` falls returns either the value from before the reset with
``apb_pslverr`` clear, or 0 with ``apb_pslverr`` set. Any other response there
is a fault, and 0 with ``apb_pslverr`` clear in particular. From the fourth
edge on, the rule above holds. Releases 1.0 to 1.4 break this rule (see the
integration notes, section "Status reads at the start of a core reset").

DRAIN_SAT is set when the drain writes a value of a live column that the INT16
saturation of the shift and round, or that of the positional add, clipped to
0x7FFF or 0x8000, so that the written value differs from the exact one (the
plan gives the arithmetic). It tells software that SHIFT is too small for the
weights. The columns that are written as zero past channel 191 never set it.
The normalization pass does not set it, and neither does the INT8 saturation
of the output.

Configuration crossing
----------------------

SHIFT and EPS live in the APB domain. A write sets CFG_BUSY, and the
configuration (both values together) is sent to the core by a request and
acknowledge handshake. The core holds it as its pending copy. CFG_BUSY clears
when the acknowledge returns and no newer write is waiting. In functional mode
CFG_BUSY clears within 10 ``pclk`` cycles of the last write or of the end of a
reset. A reset of either domain also sets CFG_BUSY, because the configuration
is then sent again. A second write while a transfer is in flight is sent in a
following transfer.

The core copies the pending values into its working copy when it accepts the
first word of a stripe, so a row never sees a change in flight. The drain takes
its own copy of SHIFT when pass 0 of the row starts, and the normalization pass
takes its own copy of EPS when it starts, so the next row's stripe load never
changes a row that is still draining or being normalized.

A row whose first pixel word is accepted after CFG_BUSY has read 0 uses the
values written before. A row whose first word was accepted before the write
uses the old values. A row that starts while the transfer is in flight may use
either, and both outcomes are correct.

The core's configuration is valid once a transfer has completed after the last
reset of either domain. ``pix_tready`` is low while it is not valid, so no row
can start with values that the APB registers do not hold.

Resets
------

Each domain has its own active-low reset. Each reset is synchronized by two
flip-flops in its own domain and also in the other one, and the configuration
and status handshakes are held in reset while either domain is. A reset must be
held low for at least 43 ``clk`` cycles and at least 4 ``pclk`` cycles (43
cycles of 937.5 ps are 40.3 ns), so that both domains see it. Every pipeline,
counter and handshake is cleared in the first cycle in which the synchronized
reset is active.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every register of the core is cleared. A row in flight is lost, and a
       token cut short has no ``tok_tlast``. ``pix_tready``, ``prm_tready`` and
       ``tok_tvalid`` fall at the first clock edge at which the synchronized
       reset is active (at most three ``clk`` cycles after ``rst_n`` falls) and
       stay low through the reset. A word transferred before that edge belongs
       to the traffic that the reset discards.
       The parameter sequences start again at positional word 0 of pass 0 and
       at norm word 0. The SRAM contents stay, so norm words written before the
       reset stay valid. A norm word that still waits for the drain SRAMs (see
       "Supply rate") is lost with the other traffic. The APB registers keep
       their values, CFG_STATUS.CORE_RESET reads 1, and STATUS and ROWS answer with ``apb_pslverr``. After the reset, the
       configuration is sent again, and ``pix_tready`` rises once it has arrived.
   * - ``presetn`` alone
     - The APB registers return to their reset values, and ``apb_pready`` is 0.
       The core keeps running the rows in flight with their own copies, but its
       configuration becomes invalid, ``pix_tready`` falls at most four ``clk``
       cycles after ``presetn`` falls and stays low until the reset values have
       been sent to it after ``presetn`` rises.
   * - Both
     - Both effects. The engine then waits for a stripe and the parameter
       stream. Norm words stay valid as after ``rst_n`` alone, and after
       power-up they must be sent.

With ``scan_mode`` = 1 each synchronized reset follows its pin, so the two
synchronizer edges drop out of every reset latency. ``pix_tready``,
``prm_tready`` and ``tok_tvalid`` are then low from the first rising edge of
``clk`` at which ``rst_n`` is low, CFG_STATUS.CORE_RESET follows ``rst_n`` at
every ``pclk`` edge, and ``apb_pready`` keeps its synchronizer. With
``scan_mode`` = 1 and ``scan_en`` = 0 the engine otherwise works as in
functional mode. A stream word offered in the first ``clk`` cycle after ``rst_n``
rises waits until the engine raises its ``tready``.

Drain SRAM accesses
-------------------

Five kinds of access share the two single-port drain SRAMs. The plan gives the
word map. The engine orders them as follows, so no two ever meet in one cycle.
A testbench assertion checks this for each drain SRAM in the RTL runs of
``make drain-access``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - When
   * - Result writes and positional reads (drain)
     - In the drain window of each pass, the first tile of the next pass or
       the 14 drain-only cycles after the last pass.
   * - Normalization reads (scale, bias, results)
     - During the normalization pass, which starts after the row's last drain
       and ends before the first drain of the next row.
   * - Positional and norm writes (parameter stream)
     - In any other cycle. A word that would meet a drain window or the
       normalization pass waits (see "Supply rate").

An APB write during a row, two writes in one transfer window, a stream that
stops, and a reset of one domain are covered in the sections above.
