r11: hold repaired at its cause
===============================

The first sign-off pass (r10, 068140e) carried 6,747 hold buffers, all BUFx2
and BUFx4, which put the block at 55,298 placed cells against the
specification's 50,000. The stock don't-use pattern ``*xp*_ASAP7*`` of the
flow also bars the kit's hold cells HB1xp67 to HB4xp67, so hold repair built
its delay from chains of plain buffers. ``scripts/hold_cells.py`` counts the
hold cells of a netlist by master and by the class of the endpoint that they
delay. On the final netlist of r10 it gave::

    cells 55306, hold cells 6747
    by master:
      BUFx2_ASAP7_75t_L              5304
      BUFx4_ASAP7_75t_L              1443
    by endpoint class (cells, endpoints):
      scan SI link                   2667   2479
      SRAM input                     1159    358
      ring rotation                   984    855
      port                            914    371
      register to register            606    702
      shared                          278      0
      logic to register               139    108

Every buffered scan link crossed from one leaf of the clock tree to another
(2,479 of 5,990 such links were buffered, and none of the 4,560 links within
one leaf). The chains had been stitched in a serpentine by location before
the tree was built, so 57% of their links crossed leaves. The ring's
rotation had the same cause one level up. Synthesis gives an enable one
clock gate for every seven registers or so, grouped by bit index, so entry
e+1 of a ring bit shifts into entry e under another gate. One such path at
FF had 28 ps between the two gates' arrivals (ring_q[132] to ring_q[100]).

Fixes
-----

All were judged at the routed ECO stage, on the placed database of 068140e,
in about 40 s a try (4 and 8 threads).

* Hold repair takes the hold cells, freed only around ``repair_timing -hold``
  (``repair_hold`` in ``flow/route_timing.tcl``). With the cells freed in
  every stage, port buffering took HB1 as the input buffer, so the other
  stages keep them out. Alone, this took the clock tree stage's hold cells
  from 3,628 to 2,463.
* Clock gates of one family (same clock, enable and test enable, traced
  through buffers and inverters) get their registers dealt again before the
  tree, one shift chain to a gate. A first try traced the enable through
  buffers only; the enable's buffer tree split the ring's gates into several
  families and left most of the ring as it was (738 hold cells on the ring).
  Traced through inverters too, 327 chains were regrouped and 235 gates
  removed, and the ring fell to 146 hold cells.
* After the tree, each chain is stitched again: nearest register on the same
  leaf first, then under the same gate driver, then anywhere, keeping its
  first and last register. Grouping by leaf in the old order first put 25 fF
  of scan wire on ``act_q`` outputs (322 ps slew, setup -46.9 ps before
  repair); the nearest-register order kept setup at +33.6 ps. Links between
  leaves fell from 5,635 to about 1,700, and the scan class from 2,667 to 344
  hold cells. ``scan_chains_cts.tsv`` holds the new order, which the scan
  flush reads, and ``scripts/scan_chains.py`` traced the same order in the
  final DEF.
* SRAM clocks. Feeding each SRAM's buffer one level higher in the tree would
  have clocked the SRAMs ahead of their 50 ps input hold (SRAM class 1,159 to
  273 cells), but on the line banks that level is a trunk tap. Five SRAM
  buffers on tap 2_0 (38 fF) slowed the tap's next buffer by 23 ps and put the
  pixel port registers 62 ps after the mean at FF, which moved the hold
  buffers to the ports. The SRAM buffer now sits beside the nearest leaf of
  the free-running tree (a gated leaf is never taken), is fed from that leaf's
  input and drives the long wire itself. An SRAM more than 15 um from any leaf
  is fed one level higher, which its wire makes up: the drain SRAMs had been
  the latest clock pins (skew 57.8 ps at SS against our 50 ps).
* The ECO hold margin went from 5 to 7 ps, since at 5 ps sign-off read only
  3.9 ps at FF (run of 6f0dd29 below).

Runs
----

``make signoff`` on a clean checkout of 6f0dd29 (margin 5 ps) passed every
check but record::

    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 8160.4, recorded as 8672.6 (within 173)
            fail power_mw: 70.867, recorded as 73.895 (within 1.48)
    figures: ... setup_slack_ns=0.058969 hold_slack_ns=0.003947 ...

and every own check passed (skew 40.0 ps at SS, scan flush, four-state).

The ECO margin then went to 7 ps (6bea6e4). A build of 1291ce7 (same flow)
recorded the moved figures with ``--only
slack,power,placement,routing,constrained,exceptions,size --record``
(fc8a9f8), and the release run (r12) rebuilt the same layout from a clean
checkout.

Before and after
----------------

``hold_cells.py`` on the final netlist of the release run::

    cells 51097, hold cells 3188
    by master:
      HB1xp67_ASAP7_75t_L            2561
      HB4xp67_ASAP7_75t_L             322
      HB2xp67_ASAP7_75t_L             213
      HB3xp67_ASAP7_75t_L              66
      BUFx4_ASAP7_75t_L                17
      BUFx2_ASAP7_75t_L                 9
    by endpoint class (cells, endpoints):
      port                            845    401
      register to register            741    649
      scan SI link                    693    629
      SRAM input                      401    313
      logic to register               277    200
      ring rotation                   222    164
      shared                            9      0

Of the 3,188, 234 are port input buffers that hold repair resized into HB
cells, which were counted as plain buffers before. The cells count of the
script includes the eight SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r10, 068140e
     - 6f0dd29, margin 5 ps
     - release, 5b2371f
   * - Hold cells (by master)
     - 6,747 (BUFx2 5,304, BUFx4 1,443)
     - 2,378 (HB1 1,751, HB4 322, HB2 213, HB3 66, BUF 26)
     - 3,188 (HB1 2,561, HB4 322, HB2 213, HB3 66, BUF 26)
   * - Hold cells: scan, SRAM, ring, port, register, other
     - 2,667, 1,159, 984, 914, 606, 417
     - 344, 382, 146, 808, 434, 264
     - 693, 401, 222, 845, 741, 286
   * - Placed cells
     - 55,298
     - 50,281
     - 51,089
   * - Cell area
     - 8,672.6 um2
     - 8,160.4 um2
     - 8,207.5 um2
   * - Setup at SS, func
     - +74.4 ps
     - +59.0 ps
     - +58.9 ps
   * - Hold at SS
     - +25.1 ps
     - +26.5 ps
     - +28.3 ps
   * - Hold at FF
     - +8.2 ps
     - +3.9 ps
     - +11.4 ps
   * - clk skew at SS (own)
     - 36.8 ps
     - 40.0 ps
     - 40.0 ps
   * - Power, sustained workload
     - 73.9 mW
     - 70.9 mW
     - 70.9 mW

Hold at SS for r10 comes from ``--only slack,power`` on the r10 layout, as
its record gives only the worst over both corners. The 7 ps margin put 810
hold cells back, most on links that sat between 5 and 7 ps (scan and
register to register). The placed cells stay about 2% over the 50,000 of the
specification.

What is left
------------

The port class is now the largest. Its registers take the pixel and
parameter streams straight from the pins, with the specification's input
budget of 0 ps minimum counted from the mean clock arrival, so every port
register clocked after the mean needs delay in front of it. The pixel
registers sit up to 20.6 ps after the mean at FF. Clocking them at the mean
would remove most of it; we have not tried it, since the trunk tap that
feeds them also feeds the line banks. The register-to-register class is
mostly the weight shadow into the active weights and the broadcast into
``act_q``, whose gates have different enables and cannot share a gate. The
SRAM class stays because the SRAM inputs need 50 ps of hold at both corners
from the typical-only view.

After the release we looked at the port class once more. A pixel port path
(``pix_tdata[50]`` to ``write_data_q[50]``) carries three hold cells and an
input buffer resized to HB1, and reads +32.4 ps at FF and +104.9 ps at SS on
the routed database. The clock tree stage put HB3 and HB2 on it (44.6 ps for
a need of 33.4 ps, as the cells come in steps), and the later stages added
more against their own estimates, which never take a cell out. The budget
reference that the flow picks before and after the parasitics are estimated
gave the same slack within 2 ps, so it is not the cause. Repairing only hold
worse than -15 ps before routing and the rest at the ECO stage gave 51,040
cells in the final netlist (3,135 hold cells) against 51,097, with 5.6 ps
less setup in the flow, so the margins stayed as they were.

Worst paths of the release run
------------------------------

Setup at SS in ``func`` (+58.9 ps) runs from ``u_norm.l5_half_q`` to
``u_norm.l6_low_q[49]`` through 25 cells of the normalization's sixth stage::

    0.3623 ^ u_norm.l5_half_q$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
    0.4688 ^ rebuffer1496/Y (BUFx5_ASAP7_75t_SL)        fanout 27, 26.9 fF
    0.6180 ^ _070064_/Y (INVx1_ASAP7_75t_L)              fanout 16, 113 ps slew
    0.7838 v _070081_/SN (FAx1_ASAP7_75t_L)              70.9 ps
    0.8537 ^ _070082_/CON (FAx1_ASAP7_75t_L)             69.9 ps
    1.1761 v u_norm.l6_low_q[49]$_DFFE_PP_/D
    0.0589   slack (MET)

The select bit fans out to 27 loads, and the adder's full-adder cells take
the rest. Next we would split the select's fanout by hand, since the RTL is
frozen and the router does not duplicate registers.

Setup at SS in ``shift`` (+304.2 ps) is the reset's ``set_max_delay`` of one
period from ``rst_n`` to ``u_norm.token_q[0]``, through the reset bypass and
its inverter tree (0.614 ns of arrival against 0.9185 ns required). No scan
path comes near it. Nothing needs doing.

Hold at SS (+28.3 ps) and at FF (+11.4 ps) is the same scan link, from
``u_array.first_q[7]`` QN straight to ``act_q[39]`` SI under one leaf
(``clkbuf_leaf_80``), with no hold cell::

    FF: 0.1867 ^ u_array.first_q[7]$_DFF_P_/CLK
        0.2126 v u_array.g_col[2].u_column.act_q[39]$_DFF_P_/SI
        0.2172 ^ act_q[39] CLK, +8.0 uncertainty, -29.8 CRPR, +5.9 hold time
        0.0114   slack (MET)

It is limited by the flop's clock-to-output (25.6 ps at FF) against the
uncertainty and the SI hold time. A scan link is the shortest path in the
block, and the ECO margin of 7 ps decides how far repair lifts it.
