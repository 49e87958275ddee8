r16: the 1200 MHz grade, from the RTL of release 1.3 to a closed layout
=======================================================================

The grade runs ``clk`` at 833.3 ps in the outline, pins and SRAMs of the
1066.7 MHz part ("Tubelet embedding engine: specification", section "Speed
grade of 1200 MHz"). This record follows it from the first placement of the
RTL of release 1.3 at 833.3 ps to the settings of the grade's base. All runs
were made with ``make GRADE=1200`` in build folders of their own, at four
layout threads unless a line says eight, and the sign-off runs with ``signoff
run signoff/tpe_1200.toml -D build=FOLDER``.

Deficit by unit
---------------

``make deficit-table`` (``scripts/deficit_paths.tcl`` and
``scripts/deficit_by_unit.py``) lists every ``clk`` endpoint within 400 ps of
failing at its worst path, by the unit of its endpoint, with the SRAM read into
the gather and the drain SRAM inputs apart. It ran on three placed databases,
timed at 833.3 ps with ideal clocks and placement wires, before any timing
repair. Depth is the cells of the worst path.

The netlist of release 1.3 (``rtl/`` synthesized for 937.5 ps, placed by
the 1066.7 MHz flow) has 97 endpoints below zero and 318 below +25 ps::

    unit                          below 0 below +25  worst ps  depth  worst path
    u_array                            58       195     -40.3     21  act_q[50] -> prod_q[110]
    u_norm                             28       102     -33.5     16  l1_c_high_q[17] -> l2_low_q[32]
    u_drain                             9        17     -30.4     18  product_low_q[47] -> square_sum_q[32]
    port paths (pix_)                   2         4      -2.8      8  pix_tuser -> pix_tready_q
    port paths (tok_)                   0         0      63.6      9  tok_tready -> out_data_q[30]
    port paths (prm_)                   0         0      76.6      5  prm_tvalid -> prm_tready_q
    u_sequencer                         0         0      86.2     15
    u_gather                            0         0     105.3     12
    drain SRAM address                  0         0     208.7      8
    line-bank read through the gather   0         0     225.6      5  rd_out[127] -> unfold_q[87]
    clock gating                        0         0     268.2     10

The same RTL synthesized for 833.3 ps (first grade run, LVT as in the
1066.7 MHz part) meets the clock in every unit at placement::

    unit                          below 0 below +25  worst ps  depth  worst path
    u_norm                              0         1      24.8     13  l1_c_high_q[36] -> l2_low_q[62]
    u_array                             0         1      24.8     21  prod_q[48] -> part_q[16]
    u_drain                             0         0      26.4     17  z_q[13] -> product_cross_q[14]
    port paths (tok_)                   0         0      80.4      8  tok_tready -> out_data_q[6]
    port paths (pix_)                   0         0      83.7      8  pix_tuser -> stripe_loaded_q
    u_gather                            0         0      88.2     10
    port paths (prm_)                   0         0     109.7      5
    line-bank read through the gather   0         0     199.2      5  rd_out[7] -> unfold_q[87]
    drain SRAM address                  0         0     278.9     13  write_word_q[0] -> addr_in[7]
    clock gating                        0         0     305.4      8

So the measure that each unit called for was synthesis at the grade's clock,
and no unit needed a pipeline stage: the array's and the normalization's
stages, all short at 937.5 ps, fit 833.3 ps once their adders are built for
it. The RTL is the RTL of release 1.3, so the block of record and the grade
share ``rtl/`` with no parameter or define between them. The two port paths
of the plan also moved clear: ``pix_tvalid`` to ``address_q`` is not among
the pixel port's worst, which is +83.7 ps, and ``tok_tready`` reads +80.4 ps.
Synthesis paid for it in cells. It split full adders into XOR and majority
gates (FAx1 4,622 to 4,079, XOR2x2 630 to 1,220, MAJx2 221 to 496), 46,895 cells
against 45,159 at 937.5 ps.

First grade run
---------------

The first run (RTL of release 1.3, the 1066.7 MHz flow and settings at
833.3 ps, eight threads) went to GDS, and its sign-off gave::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_tvalid
    FAIL  goals
            fail die_width_um/max: 427.41 (at most 424.72)
            fail die_height_um/max: 87.21 (at most 86.68)
            fail placed_cells: 51255 (at most 50000)
    figures: setup_slack_ns=0.04423 hold_slack_ns=0.010179 power_mw=56.882 synth_cells=46887
    SIGNOFF FAIL tpe_1200 (not signed off): 27 passed; failed: electrical, goals, record

Three faults, each with its cause:

* A setup repair tied logic (``remap2384``, ``remap2386``) straight to
  ``pix_tvalid``, past its port buffer. The nets between the data ports and
  their buffers are now kept from the repairs (``flow/scan_stitch.tcl``).
* The floorplan sized the outline from this netlist's larger cell area. The
  grade now takes the outline, SRAM places, regions and pins of the base of
  release 1.2 (``flow/plan_release_1_2.json``, written by ``make
  frozen-plan``), and ``signoff/tpe_1200.toml`` holds its ports, pins, pin
  order and outline to the block of record (``[frozen]``).
* 51,255 placed cells, 1,255 over the ceiling, from the 1,736 more cells of
  synthesis.

Cells
-----

Synthesis into LVT and SLVT (flip-flops in LVT) took 44,830 cells, and at high
effort 43,247, met by its estimate with 2 ps to spare. The placed database then
reads -39.7 ps before repair::

    unit                          below 0 below +25  worst ps  depth
    u_array                            14       105     -39.7     22  act_q[97] -> prod_q[206]
    u_drain                            10        24     -35.4     20  product_low_q[17] -> square_sum_q[22]
    u_norm                              4        31     -19.3     24  second_q -> l1_c_high_q[18]
    u_sequencer                         0         0      60.9     13

These 28 endpoints are small and sparse deficits of the kind that sizing and
SLVT close: the repair after the clock tree, which now aims at 28 ps for the
grade's goal of +25 ps, took the block to +28.3 ps at the clock tree stage and
+38.4 ps after the routed ECO in the flow's own timer, with 10,068 SLVT cells
(20.9%, against 32%).

Hold at its cause
-----------------

Hold cells by class (``scripts/hold_cells.py`` on each final netlist). The
class of the ring rotation, 190 cells at 1.2, has no cells in any grade run,
as the ring's gates still hold one shift chain each.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Run
     - Placed cells
     - Hold cells
     - Scan SI
     - Port
     - SRAM input
     - Register
     - Logic
   * - First run, LVT
     - 51,263
     - 2,280
     - 574
     - 629
     - 344
     - 613
     - 118
   * - LVT, SRAM and port gates raised
     - 51,232
     - 2,123
     - 571
     - 492
     - 198
     - 567
     - 294
   * - SLVT, high effort, SRAM, port gates and pixel leaves raised
     - 48,071
     - 2,200
     - 667
     - 232
     - 226
     - 667
     - 402
   * - Frozen outline, pixel leaves raised, sibling leaves
     - 48,083
     - 2,290
     - 641
     - 657
     - 332
     - 506
     - 153
   * - The same, gates sized to a 50 ps edge (settings of the base)
     - 48,255
     - 2,517
     - 579
     - 521
     - 385
     - 858
     - 172

What was read for each class, and what came of it:

* Scan SI links. Of 551 SI endpoints with hold cells, 523 had a clock skew of
  -5 to +5 ps between the two flops and only 5 over 10 ps; none was within one
  leaf. A link between leaves loses 5 to 10 ps at FF to the derates on the
  part of the tree that the two leaves do not share, and the block keeps 8 ps of
  hold over the 8 ps uncertainty, so each such link takes a cell. The chains
  already keep each leaf together (1,187 links between leaves remain of
  4,551); they are set by the gated groups, over 800 of them. A stitch that
  preferred a later leaf to an earlier one across leaves changed nothing (573
  against 574 cells) and is not kept. Preferring a sibling leaf under the same
  buffer is kept: the scan class went from 669 to 641 cells, in a run whose
  outline changed at the same time, so its gain was not measured alone.
* Port paths. ``u_pixel_in.write_data_q`` and ``u_param_in.skid_data_q`` take
  ``pix_tdata`` and ``prm_tdata`` straight, with a minimum input delay of 0 at
  the mean clock arrival. ``write_data_q[5]`` was clocked 17 ps after the mean
  at FF. Its leaves are now fed one level higher (``cts_raised_leaf_registers``),
  which puts the pixel registers up to 23 ps before the mean at SS, inside
  the 41.7 ps window. Raising the gates of ``skid_data_q`` too took the port
  class to 232 cells but put them 47.6 ps from the mean, over the window, so
  that is not kept.
* SRAM inputs. The SRAMs need about 50 ps of hold. Feeding each SRAM gate one
  level higher took the class from 344 to 198 cells, but clocked the SRAMs up to
  60 ps before the latest register (spread 82.1 ps at SS against our 50 ps), so
  it is not kept.
* Hold repair on the routed estimates only (none at the clock tree stage) was
  tried on the settings of the base and saved nothing (48,294 cells), so the
  stages repair hold as before.

Sizing the gates to a 50 ps edge (``cts_gate_slew``) took the ``clk`` spread at
SS from 50.2 ps, over our 50 ps, to 37.2 ps, for 227 more hold cells. The
placed cells stay 1,745 under 50,000.

Not run or left open here
-------------------------

* Sign-off was run whole on the first grade run only; the later trials were
  judged by the flow's timer, the hold cell count and our clock measurement.
* The grade's spare mix and the metal-only trials on it are in the release
  record of 1.4.
