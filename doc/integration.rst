Integration guide
=================

Batken-RUDP is a hard block of 483.408 x 243.810 um in ASAP7, one flat
``rudp`` cell with its signal pins on the south and west edges and its
supply mesh up to M9. This guide is for you if you place it in the baseband.
The ports, registers and the decoder word stream are specified in the
Interface specification. The figures here come from the final database of
run r20 (release 1.2.1) and the views written from it.

Pins
----

Every signal pin sits on the die edge, 0.24 um deep and one track wide: the
south pins on M5, the west pins on M4. The north and east edges have no pins.
The south edge faces the demapper and the decoder, and each segment port lies
under the page column of its segment. West to east:

.. list-table:: South edge (M5, 768 pins)
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Pin centres, x (um)
   * - segment 0
     - ``seg0_llr[0]`` to ``seg0_llr[119]``, ``seg0_valid``, ``seg0_first``
     - 17.148 to 92.652
   * - segment 1
     - the same for ``seg1``
     - 110.652 to 186.156
   * - decoder
     - ``dec_llr[0]`` to ``dec_llr[119]``, ``dec_valid``, ``dec_ready``,
       ``dec_first``, ``dec_last``, ``dec_err``, ``dec_count[0]`` to ``[5]``,
       ``dec_offset[0]`` to ``[10]``, ``dec_tag[0]`` to ``[17]``,
       ``dec_llr[120]`` to ``dec_llr[239]``
     - 194.796 to 288.540
   * - segment 2
     - the same for ``seg2``
     - 297.228 to 372.732
   * - segment 3
     - the same for ``seg3``
     - 390.732 to 466.236

Within a group the pins are spread evenly over the M5 tracks. The west edge
holds its 145 pins four M4 tracks (0.192 um) apart, from y = 3.180 um at
``clk`` to y = 30.828 um at ``scan_out[15]``:

.. list-table:: West edge (M4, 145 pins)
   :header-rows: 1

   * - Order
     - Pins, south end first
   * - 0 to 3
     - ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``
   * - 4 to 109
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[0]`` to
       ``[11]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[0]`` to
       ``[31]``, ``s_axi_wstrb[0]`` to ``[3]``, ``s_axi_bvalid``,
       ``s_axi_bready``, ``s_axi_bresp[0]`` and ``[1]``, ``s_axi_arvalid``,
       ``s_axi_arready``, ``s_axi_araddr[0]`` to ``[11]``, ``s_axi_rvalid``,
       ``s_axi_rready``, ``s_axi_rdata[0]`` to ``[31]``, ``s_axi_rresp[0]``
       and ``[1]``
   * - 110 to 112
     - ``irq``, ``test_mode``, ``scan_en``
   * - 113 to 144
     - ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``

Pin ``n`` of the west edge is centred at y = 3.180 + 0.192 n um.

Supplies
--------

The block has one supply, VDD and VSS, and you connect it from above on M9.
Its mesh ends in vertical M9 straps, 1.6 um wide and 21.6 um apart for each
net, over the full core height (y = 2.151 to 241.659 um). Horizontal M8
straps of the same width and pitch lie under them, between x = 6.888 and
472.856 um. Both are pins in the abstract:

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps, x of the left edge (um)
     - M8 straps, y of the lower edge (um)
   * - VSS
     - 11.36 + 21.6 k, k = 0 to 21
     - 11.36 + 21.6 k, k = 0 to 10
   * - VDD
     - 14.96 + 21.6 k, k = 0 to 21
     - 14.96 + 21.6 k, k = 0 to 10

Each net thus has 22 straps on M9 and 11 on M8. Below them, inside the
obstruction, the block's own mesh carries 44 vertical M7 straps per net,
0.544 um wide at a pitch of 10.8 um.

Drop V9 from the Pad layer onto the M9 straps. If your own mesh runs on M8
and M9 across the block, put it on the same pitch and offsets so that its
straps land on the block's. No signal of the block uses M8 or M9, so your
routes may cross the block there, between the straps. M1 to M7 are
obstructed from the south-west corner to x = 481.248 um and y = 241.673 um,
which covers every shape of the block.

Clocks
------

Feed ``clk`` (833.3 ps, 1.2 GHz) and ``axi_aclk`` (1,666.6 ps, 600 MHz) from
one PLL so that every rising edge of ``axi_aclk`` coincides with a rising
edge of ``clk``. The block times the paths between them as synchronous paths
and has no synchronizer between the two domains, so a clock with another
phase or frequency will fail.

The insertion delay is the mean clock arrival at the block's registers,
counted from the clock pin. The figures below were measured on the final
database of run r20 with extracted parasitics, an ideal edge at the pin and
no derate (``logs/views_SS.log`` and ``views_FF.log`` of ``make views``).
The pages are clocked early on purpose, for their hold budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Registers, earliest to latest (ps)
     - Skew (ps)
     - Pages (ps)
   * - ``clk``
     - SS
     - 530.1
     - 492.3 to 616.3
     - 124.0
     - 399.3 to 478.4
   * - ``clk``
     - FF
     - 342.2
     - 319.5 to 393.5
     - 74.0
     - 264.2 to 306.2
   * - ``axi_aclk``
     - SS
     - 579.8
     - 572.5 to 594.2
     - 21.7
     - \-
   * - ``axi_aclk``
     - FF
     - 340.2
     - 334.9 to 348.6
     - 13.7
     - \-

A real driver on the clock pin adds its own delay and slew. With the
``BUFx4_ASAP7_75t_R`` that the block's sign-off constraints put on each clock
pin, the means at SS are 543.6 ps on ``clk`` and 590.4 ps on ``axi_aclk``
(the final stage's ``reports/final_clocks.txt``).

Balance your tree to these figures: clock the registers that talk to the
block at the block's mean arrival, which means the edge must reach the block's
clock pin one insertion delay earlier than your own registers.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.
An input budget is the time your side may use after that arrival, up to the
moment the signal reaches the block's pin. An output budget is the time your
side needs from the block's pin to the next mean arrival. The minimum
budgets are 0: an input must not change before the mean arrival, and your
side of an output needs no hold time past it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget outside (ps)
   * - ``seg*``
     - ``clk``
     - in
     - 330
   * - ``dec_ready``
     - ``clk``
     - in
     - 375
   * - ``dec_*`` other than ``dec_ready``
     - ``clk``
     - out
     - 375
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[13]``
     - ``clk``
     - in
     - 416.65 (half a period)
   * - ``scan_out[0]`` to ``[13]``
     - ``clk``
     - out
     - 416.65
   * - ``s_axi_*`` inputs
     - ``axi_aclk``
     - in
     - 900
   * - ``s_axi_*`` outputs, ``irq``
     - ``axi_aclk``
     - out
     - 900
   * - ``axi_aresetn``, ``scan_in[14]``, ``scan_in[15]``
     - ``axi_aclk``
     - in
     - 833.3 (half a period)
   * - ``scan_out[14]``, ``scan_out[15]``
     - ``axi_aclk``
     - out
     - 833.3

The hand-off constraints turn each budget into a delay from the ideal edge
at the clock pin: an input delay of budget plus insertion, and an output
delay of budget less insertion. At SS the segment inputs thus get an input
delay of 330 + 530.1 = 860.1 ps, and the decoder outputs an output delay of
375 - 530.1 = -155.1 ps. The budgets assume loads of 4 fF on the segment and
decoder ports and 10 fF on the rest, with 25 ps of setup and 8 ps of hold
uncertainty.

Resets
------

Both resets are active low and synchronized inside the block by two
flip-flops of their own clock, with synchronous assertion and release. To
reset the block:

1. Keep both clocks running, and hold ``test_mode`` and ``scan_en`` low.
2. Pull ``rst_n`` low for at least 16 ``clk`` cycles and ``axi_aresetn``
   low for at least 8 ``axi_aclk`` cycles.
3. Release them. Each domain leaves reset at the third rising edge of its
   clock after its pin rises, and accesses are honoured from that edge.

Each domain enters reset at the third rising edge after its pin falls. An AXI
handshake that is in progress when ``axi_aresetn`` falls can still complete
in those two cycles, which differs from the AXI rule that a slave's VALID
outputs are low during reset. Your interconnect should ignore a response in
the first two cycles of a reset. ``test_mode`` routes both reset pins around
their synchronizers and is meant for the tester only.

Demapper and decoder
--------------------

Program the PPDU, SEG_TONES and descriptor registers, write CTRL.start, and
send the first tone only once STATUS.busy reads 1. On each used segment send
exactly SEG_TONES(g) tones per symbol, in ascending subcarrier order, with
``seg{g}_first`` on the first. A symbol must not start before the read side
has freed the copy that it needs, or it is lost. With ``dec_ready`` high, a
full-band 4096-QAM symbol is drained about 1,990 cycles after its last tone,
well inside an OFDM symbol period. An MRU with subblocks of unequal size is
read more slowly, one unit per cycle, and a 3x996+484 symbol at 4096-QAM with
two streams takes about 6,800 cycles.

For such an MRU, set m(g) in RU_CFG to the proportional ratio of the segment
parser for each subblock, and give the smaller subblock's tone map in
TONE_MAP2 with its segment in the second map mask.

Register ``dec_ready`` in the decoder and keep room for six words after the
edge at which you lower it. Join words by ``dec_tag`` and ``dec_offset``. A
word can be short at a symbol turn, and with repetition the flush words of a
codeword (from position 0 upward) come last. A codeword cut by the end of a
PPDU or by an abort has no word with ``dec_last``.

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/flow/views`` (set ``FLOW`` for another run folder) and then reads each
one back. It takes about five minutes with the eight threads that the
Makefile gives OpenROAD: 15 s for the abstract and the netlists, about a
minute for each corner's timing view, and under two minutes for the
read-back.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Size
   * - ``rudp.lef``
     - abstract: pins, M8 and M9 supply straps as pins, M1 to M7 obstructed
     - 0.14 MB
   * - ``rudp.v``
     - netlist without fill, decap and tap cells
     - 13 MB
   * - ``rudp_pg.v``
     - netlist with supply connections and every cell
     - 33 MB
   * - ``rudp_SS.lib``, ``rudp_TT.lib``, ``rudp_FF.lib``
     - timing models, one corner each, with VDD and VSS as supply pins
     - 0.7 MB each
   * - ``rudp_SS.sdc``, ``rudp_TT.sdc``, ``rudp_FF.sdc``
     - hand-off constraints with that corner's insertion delays
     - 4 kB each
   * - ``rudp_SS.spef.gz``, ``rudp_TT.spef.gz``, ``rudp_FF.spef.gz``
     - parasitics
     - 65 MB each

The GDS (``6_final.gds``) comes from ``make gds``. The pages are empty cells
in it, since the kit ships the SRAM without layout.

Each timing model is written in an OpenROAD session that holds that corner's
libraries alone, because with several corners loaded the fast model gets the
slow clock-to-output. The constraints it is written from are the project's
functional constraints without driving cells and derates: a driving cell on
the clock port would be counted into every arc. The kit has one extraction
corner, so the three SPEF files hold the same extraction. The SRAM has a
typical view only, which every corner uses.

The read-back loads the abstract under a top of its own in OpenROAD and
checks its pin edges, layers, supply pins and obstructions, links both
netlists against the kit's cells, reads each SPEF, and times each model in
OpenSTA under its hand-off constraints. Its summary is written to
``views/readback.txt``. The port slack of each model must agree with that of
the layout within 1 ps, except hold at the outputs. Each timing session
also checks that its mean clock arrival agrees with the one that the sign-off
constraints count from. ``make views-fault`` shows that the read-back fails
on a timing model cut in half, on the model of another corner, on the model
as OpenSTA writes it (with VDD and VSS as signal inputs), and on the abstract
as OpenROAD writes it (with obstructions on every layer), and that a timing
session stops when its mean is taken from the late arrivals alone.

Note the following limits of the models before you sign off a top with them:

- A model has one clock-to-output per arc, the late one. Hold at the block's
  outputs therefore reads better with the model than with the layout, by
  27.6 ps at SS, 18.9 ps at TT and 13.7 ps at FF. Check hold at the outputs
  with the netlist and SPEF, or keep that margin.
- The models carry no derate. Apply your own derate to the ``rudp`` arcs as
  to any other cell.
- The views are of the functional mode, with ``scan_en`` and ``test_mode``
  held low, so these two pins have no arcs. Neither have ``s_axi_bresp[0]``
  and ``s_axi_rresp[0]``, which are constant. Scan shift at the top is timed
  on the netlist. In the shift mode ``scan_en`` is timed as a ``clk`` input
  with the budgets of the other test inputs (at most 3 ns after the mean
  clock arrival, and at the earliest at it).
