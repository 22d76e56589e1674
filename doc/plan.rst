Batken-RUDP design plan
=======================

Batken-RUDP is the multi-RU receive deparser of a 2x2 Wi-Fi 7 client
baseband. It sits between the LLR demapper and the LDPC decoder, stores each
OFDM symbol's LLRs in sixteen 256x256 SRAM pages, and reads them back in
codeword order to present one 48-LLR word per cycle to the decoder. It is one
flat block, ``rudp``, in ASAP7 at 1.2 GHz. What the block does at its ports is
specified in the Interface specification. This document is the plan behind
it: units, pipeline, sizes, floorplan, clocks and power, with the figures they
rest on.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 833 ps (1.2 GHz)
     - segment ports, pages, read pipeline, decoder port
   * - AXI
     - ``axi_aclk``
     - 1,666 ps (600 MHz)
     - AXI4-Lite slave and its register file

Both clocks come from one PLL with coincident rising edges, so paths between
them are timed as synchronous paths and no synchronizer stands between them.
Descriptors are copied into core shadow registers at START, so the read side
never reads an AXI register that can change under it. The shadows, the
configuration check and the values that START uses (the first RU, the used
segments) load at the AXI edge after the START handshake, from the registers
as they stood at the handshake: the check and those values on ``axi_aclk``,
which gives the check a whole AXI cycle, and the shadows on ``clk``, whose
scan chains have room for them. No other write can land
before that edge, and an AXI reset entered at it clears the registers only
after the copy. A START that finds the core busy after that edge leaves the
shadows to the running PPDU. Only these registers, through at most the START
select, cross to ``clk``. Requests from the AXI
domain (start, abort, status clears) are one-cycle pulses of ``axi_aclk``,
which the core sees for exactly two cycles and detects by their rising edge.

Each domain's reset is synchronized by two flip-flops in ``rudp_reset_sync``,
which assert and release synchronously. Every flip-flop has a synchronous
reset or none, because no ASAP7 scan flip-flop has an asynchronous one.
Control state is reset; LLR data registers, pack registers, window slots and
the repetition store are not, since a valid bit or a count guards each of
them. Every clock gate (``rudp_clock_gate``, an ICG cell) opens while its
domain's reset is asserted, so that a register behind a closed gate is still
reset. ``test_mode`` routes each reset pin around its synchronizer for the
tester.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 833 ps, ``axi_aclk`` 1,666 ps
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 10 ns (100 MHz)
     - ``test_mode`` = 1; ``scan_en`` is timed as a ``clk`` input, since the
       tester changes it between shift and capture

Every flip-flop is a scan flip-flop in sixteen chains of at most 1,000
flops, fourteen on ``clk`` and two on ``axi_aclk``. Synthesis gives 11,084
core and 879 AXI flops, so the core chains hold 791 or 792 flops and the AXI
chains 439 and 440. No chain mixes the two clocks or ends on a synchronizer's
first stage. The test enable of every clock gate is ``scan_en``.

Synthesis maps every flop to ``DFFHQNx1``, and the flow rebuilds each one as
``SDFHx1`` under its own name before global placement (the kit's scan
replacement is not usable on ASAP7). The scan flop has only an inverted
output, so each stage inverts the shifted data. After global placement the
flops of each clock are cut by height into one stripe per chain. A chain runs
east through the lower half of its stripe and back west through the upper
half, so both of its ends lie near the scan pins on the west edge. This
matters because the scan pins keep half-period budgets in functional mode,
and the scan input of every flop is timed there too. The flow writes the chain
order to ``reports/scan_chains.txt``, which the scan shift simulation and the
layout check read.

Minimum reset lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``axi_aclk``
cycles for ``axi_aresetn``. The core figure covers the two synchronizer
stages and the six stages from read issue to the decoder port, twice over.
The AXI figure is the same 16 ``clk`` cycles, which clears a handshake in
flight.

Pages
-----

Each page is one ``fakeram7_256x256`` (single port, 256 words of 256 bits,
33.25 x 84 um, every signal pin on one 84 um edge on M4, 218 ps access in a
typical-only view, 50 ps setup and hold) behind ``rudp_page_ram``. The page
of segment ``g``, stream ``t`` and copy ``p`` is
``u_pair_g{g}_t{t}/u_page_p{p}/u_sram``. Word ``w`` holds tones ``4w`` to
``4w+3`` of one stream, tone ``4w+j`` in bits ``[60j+59:60j]``, and bits
``[255:240]`` are zero. 980 tones use words 0 to 244. The SRAM has no write
mask, so the writer packs four tones (or the last tones of a symbol) in a
240-bit register before it writes the word.

The two copies of a segment ping-pong by symbol. The writer fills one while
the read side drains the other, and ownership passes by the copy state, so a
page is never written and read in one cycle (``rudp_page_pair`` asserts it).
A copy is freed two cycles after the last read of its symbol is issued
(together in every used segment, and at the end of the symbol's turns if an
RU that has finished left nothing to read), not when its codewords are
finished, because a codeword can span many symbols (a 26-tone
RU at BPSK carries 24 coded bits a symbol, so a 648-bit codeword spans 27).

The kit's simulation model of the SRAM ORs each write into the stored word.
The project's model (``tb/models/fakeram7_256x256.sv``) keeps its ports and
read behaviour and overwrites the word. Both RTL and netlist simulations use
it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Function
   * - segment writer
     - ``rudp_seg_writer``
     - 4
     - input register, tone counter, four-tone pack per stream, copy state,
       overrun and loss queue, format errors
   * - page pair
     - ``rudp_page_pair``
     - 8
     - the two copies of one segment and stream, address and enable muxes,
       copy mux and tone select returning one 60-bit tone per read
   * - descriptor sequencer
     - ``rudp_desc_seq``
     - 1
     - shadows and configuration check, symbol and RU turns, codeword pieces,
       issue decision for reads and word operations, copy release, status
   * - address generator
     - ``rudp_addr_gen``
     - 4
     - one per segment, walks the LDPC tone mapper's order with two counters
       and issues reads to both streams
   * - read crossbar
     - ``rudp_read_xbar``
     - 1
     - return registers, segment and stream deparsing into a left-aligned
       round of up to 96 LLRs
   * - column-assembly window
     - ``rudp_window``
     - 1
     - ``WINDOW_LLRS`` slots, head-aligned, appends rounds and releases the
       LLRs of each word
   * - codeword finisher
     - ``rudp_cw_finisher``
     - 1
     - shortening and puncturing fillers, repetition store and combining,
       decoder port register
   * - register file
     - ``rudp_axi_regs``
     - 1
     - AXI4-Lite slave, descriptors, control, status, ``irq``

Read pipeline
-------------

Read issue is the edge at which an address generator loads its issue
register. One round reads the same tone index ``k`` of the current RU from
every page that the RU uses, so it returns R = m x N_SS x N_BPSCS LLRs, 96 at
most.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - I
     - issue registers (page addresses, word operation), gated by
       ``dec_ready``
     - south band, centre
   * - I+1
     - the page captures the address
     - bank
   * - I+2
     - return registers, after the access, copy mux, tone select and wire
     - south band, centre
   * - I+3
     - crossbar register, the round in codeword order
     - south band, centre
   * - I+4
     - window registers
     - south band, centre
   * - I+5
     - decoder port register (``dec_*``)
     - south edge, centre

A word operation issued at I forms its word in cycle I+4 from window slots 0
to 47, which already hold the round issued at I, and loads the port register
at I+5. The read latency is therefore 5 cycles against the limit of 6.

Flow control. ``dec_ready`` goes to the issue decision unregistered. The
decoder lowers its registered ready after edge R, the block samples it low at
R+1 and issues nothing from then on, and the words issued up to R reach the
decoder at edges R+1 to R+6. That is six words, the depth of the decoder's
skid buffer. Every presented word takes an issue slot, including shortening,
puncturing and flush words, which need no read. Registering ``dec_ready`` at
the port would add a seventh word.

Window size. The sequencer keeps a virtual occupancy V, the LLRs issued into
the window less the LLRs taken by issued operations, and issues a round only
if V + R <= ``WINDOW_LLRS``. The real window lags V by at most the operation
in the finisher stage, so it never holds more than ``WINDOW_LLRS``. At full
rate a round of 96 LLRs is issued every second cycle and one 48-LLR word
leaves every cycle, so V swings between about 48 and 144 and a 144-slot window
already sustains the rate. 192 slots also absorb the short last word of each
codeword and the switches between RUs. The parameter stays within 144 to 192
(below 144 the rate falls short, at 96 to two words in three cycles) and is
set at the first synthesis; its value and the measured ``symbol_cycles``
stand in the README.

Rate. A full 320 MHz, 4096-QAM, two-stream symbol is 94,080 LLRs. With
1,944-bit codewords at rate 5/6, each codeword is a data piece of 1,620 LLRs
(34 words) and a parity piece of 324 (7 words), 41 words in all, and a symbol
holds about 48.4 codewords, 1,984 words, one per cycle. The limit on
``symbol_cycles`` of 2,000 leaves room for the half-full words and a few
cycles of switching, and nothing else.

Read latency per page
---------------------

The port-level latency run adds the write path and the read latency (E + 4 +
latency), so on its own it cannot show where the cycles go. The latency
testbench (``tb/rudp_latency_tb.sv``) therefore watches the registers
themselves. At every falling edge of ``clk`` it reads the issue registers of
the four address generators (``read_enable``, ``read_enable_s1``,
``read_copy``, ``read_address`` and ``read_lane``) and the finisher's port
registers (``dec_valid`` and ``dec_llr``). It runs the eight cases
``lat_g{g}_ss{n}`` (one segment, one or two streams, N_SD = 1, two symbols),
each from reset with ``dec_ready`` high, and sends each symbol alone, so no
other word is ahead of the first word of a symbol. For every page that this
word reads, the count is the number of rising edges from the last read issued
on that page to the load of the port register. The word must hold that read's
tone in symbol LLR order and equal the reference model's word, or the run
fails. A page that two cases read keeps the larger count. Page
``g{g}_t{t}_p{p}`` is ``u_pair_g{g}_t{t}/u_page_p{p}/u_sram``.

You run the check with ``make latency``. It builds the RTL with Verilator and
the final netlist (``LATENCY_NETLIST``, by default ``$(FLOW)/6_final.v``)
with Icarus Verilog, with ``scan_en`` and ``test_mode`` held at 0. The netlist
is not a prerequisite of the target, so you must build it first. In the
netlist each probe is the flop that carries the register's name. The four
``read_copy`` registers load the same turn copy, and synthesis keeps only
``u_agen_g3.read_copy``, which stands for every segment. A run fails when a
page is not measured or takes more than 6 cycles. ``make latency-fault`` puts
two flops on ``clk`` ahead of every input of the port register and of the
enable of its clock gate, which takes every page to 7 cycles, and expects the
check to fail. It plants two flops because one takes every page to exactly 6
cycles, which meets the limit and passes.

The counts below are from the RTL at commit 670ab02 and from the final netlist of
run r08, both made by ``make signoff``. They equal those of the frozen RTL,
of the r06 netlist and of the r11 netlist (``make signoff`` from a clean
checkout of commit 13b6050). In every case the
write path, from the edge that samples the last tone of the symbol to the read
issue, is 4 cycles on both, as the Interface specification states in
"Decoder port". ``make latency`` takes about 40 s (15 s for the RTL, 26 s for
the netlist), and ``make latency-fault`` about 35 s.

.. list-table::
   :header-rows: 1

   * - Page
     - Segment
     - Stream
     - Copy
     - RTL cycles
     - r08 netlist cycles
   * - ``g0_t0_p0``
     - 0
     - 0
     - 0
     - 5
     - 5
   * - ``g0_t0_p1``
     - 0
     - 0
     - 1
     - 5
     - 5
   * - ``g0_t1_p0``
     - 0
     - 1
     - 0
     - 5
     - 5
   * - ``g0_t1_p1``
     - 0
     - 1
     - 1
     - 5
     - 5
   * - ``g1_t0_p0``
     - 1
     - 0
     - 0
     - 5
     - 5
   * - ``g1_t0_p1``
     - 1
     - 0
     - 1
     - 5
     - 5
   * - ``g1_t1_p0``
     - 1
     - 1
     - 0
     - 5
     - 5
   * - ``g1_t1_p1``
     - 1
     - 1
     - 1
     - 5
     - 5
   * - ``g2_t0_p0``
     - 2
     - 0
     - 0
     - 5
     - 5
   * - ``g2_t0_p1``
     - 2
     - 0
     - 1
     - 5
     - 5
   * - ``g2_t1_p0``
     - 2
     - 1
     - 0
     - 5
     - 5
   * - ``g2_t1_p1``
     - 2
     - 1
     - 1
     - 5
     - 5
   * - ``g3_t0_p0``
     - 3
     - 0
     - 0
     - 5
     - 5
   * - ``g3_t0_p1``
     - 3
     - 0
     - 1
     - 5
     - 5
   * - ``g3_t1_p0``
     - 3
     - 1
     - 0
     - 5
     - 5
   * - ``g3_t1_p1``
     - 3
     - 1
     - 1
     - 5
     - 5

Codeword pieces and repetition
------------------------------

The sequencer walks each RU's transmitted stream as a sequence of pieces
(hold, data, parity, repeat, padding) and inserts shortening, puncturing and
flush pieces between them, as the Interface specification defines. Each word
carries its codeword position (``dec_offset``), so a word may stop short at a
symbol turn and the next word of the codeword continues at the next turn. The
decoder joins words by tag and offset.

Repetition copies the first r_c transmitted bits of a codeword after its
parity, which can be several symbols later. The originals are held in a
repetition store of 96 LLRs for each RU in the finisher, the repeats are added
to them with saturation, and the combined LLRs leave as flush words after the
repeats. Only the held positions wait; the rest of the codeword leaves as it
is read. The store is 4 x 96 x 5 = 1,920 bits. A descriptor with more than
96 repeated bits per codeword is refused at START with ``config_err``, and so
is one whose repetition would reach beyond the data positions.

That refuses real PPDUs. The Interface specification derives the largest r_c
that the LDPC encoding process gives ("Repetition per codeword"). It is 1,717
for one user and 1,916 in a multi-user PPDU, up to 948 of the repeated bits
are parity bits, and r_c always stays below L - s_c. A 28-byte PSDU in a
242-tone RU at 16-QAM repeats 156. The store must therefore hold a whole
transmitted codeword per RU, 4 x 1,944 x 5 = 38,880 bits. It is not built
yet, and the design below is the plan for it.

Whole-codeword repetition store
-------------------------------

In flip-flops alone, 38,880 bits would take the 88,785 cells of synthesis far
past the ceiling of 100,000, so the store must be an SRAM. Two places were
weighed.

The free page words cost no area. The writer addresses word
``tone_count[9:2]``, so a symbol of 980 tones uses words 0 to 244 and leaves
words 245 to 255 free in each of the sixteen pages. These 176 words of 48
LLRs hold 8,448 LLRs, and the store needs 41 words (1,968 LLRs) per RU, 164
in all. Three things stand against them:

- SEG_TONES may be set up to 1,023, which uses every word, so START would
  have to refuse more than 980 tones.
- The write copy takes tone writes at the demapper's pace, which cannot be
  stalled, and the read copy takes a read in every cycle of a full-band
  round. A store access can count on a free cycle in neither copy.
- A page read returns one 60-bit tone. A 240-bit store read needs a new return
  path from all sixteen pages, across the macro columns, to the finisher.

A seventeenth ``fakeram7_256x256`` beside the finisher avoids all three, and
is the planned store. RU ``d`` takes words 41d to 41d + 40, and word ``w`` of
an RU holds transmitted positions 48w to 48w + 47, counted from the start of
the codeword with the data positions first and the parity positions after
them. The macro adds 2,793 um2, which raises the starting utilization of the
frozen core from 48.0% to about 50.4%. The floorplan has yet to place it
beside the south logic band. The flop store goes, so the cell count falls.

The store works as follows.

- The sequencer cuts hold and repeat words at multiples of 48 transmitted
  positions. Neither piece is presented, so the cut does not change the
  decoder stream.
- The rotator places each hold word in a 48-LLR staging register of its RU.
  The staging register is written to the macro when its word is complete or
  the last hold piece of the codeword ends, so every macro word is written
  once, as the SRAM has no write mask.
- The 48 lost-symbol flags of a word's held LLRs do not fit in its 16 spare
  bits. Either ``dec_err`` on flush words is set per group of three
  positions, which the Interface specification would have to allow, or the
  flags take 7,872 flops of their own. This choice is open.
- A repeat word reads its macro word at issue, beside its page reads, so the
  held LLRs reach the finisher together with the repeat LLRs. The page read
  latency stays at 5 cycles.
- The saturating sums leave at once, as a flush word at the positions of the
  repeat word. This needs no read-modify-write, but the flush words then
  follow each repeat word instead of the whole repeat piece, and the
  Interface specification and the reference model must change with it.
- The macro has one port. The sequencer issues no repeat word while a hold
  word issued in the last five cycles is still on its way to the macro. This
  costs at most five cycles where a hold piece meets a repeat piece, and it
  also keeps a repeat read from overtaking the write of its own word.
- The repeated positions run from the data positions into the parity
  positions, so the flush words of a codeword cover 0 to K - s_c - 1 and then
  K upward. START refuses only r_c above L - s_c - p_c, which no PPDU reaches.

The reference model already repeats into the parity positions when it is run
without a store limit, with the flush words after the repeat piece, as the
present block issues them. The cases ``rep_psdu28`` (r_c of 156) and
``rep_worst`` (r_c of 1,916, 316 of them in the parity) hold its words. They
join the bench when the store is built. The bench already has the twelve
runs that sign-off allows, so they will share a run.

Overrun
-------

An overrun is decided on the first tone of a symbol: if the copy it needs is
not free, the whole symbol is lost in that segment, its tones are dropped and
the loss is queued on the copy (up to seven). When the read side frees the
copy, a queued loss turns it straight into a full copy marked lost. The read
side reads lost symbols in their place and zeroes their LLRs at the return
registers, and their words carry ``dec_err``. Later symbols keep their places
and their codewords stay aligned.

Floorplan
---------

The outline is a rectangle about twice as wide as it is tall, with the long
south edge facing the baseband spine. The starting utilization of 48% counts
the synthesized standard-cell area plus the sixteen macros (44,688 um2) over
the core. The outline is computed by the floorplan script from the synthesis
report and is fixed at RTL freeze.

The plan estimated 50,000 cells and 9,000 um2 of standard cells. The first
full-size synthesis gave 97,000 cells (11,155 um2) with a 192-slot window;
the window, the finisher's repetition store and the crossbar are wide muxes
over 5-bit LLRs and make up most of it. The window was then set to 144 slots,
the smallest that keeps one word per cycle, which gives 89,290 cells and
10,381 um2. The planned size is corrected to that figure. At 48% the core is
479.0 x 239.5 um inside a die of 483.4 x 243.8 um.

Macros stand in four columns, one per segment, segment 0 at the west. Each
column holds two page pairs, stream 0 in the lower row and stream 1 in the
upper. In a pair, copy 0 (mirrored, pins east) and copy 1 (pins west) face
each other across a channel of about 15 um, which holds the pair's address
and enable muxes, copy mux and tone select. Columns are about 12 um apart,
with a wider gap between columns 1 and 2 above the decoder pins. A south logic
band about 40 um high holds the segment input and pack registers under their
columns and, in its centre, the issue registers, return registers, crossbar,
window, finisher and port registers beside the decoder pins. The upper row's
return wires run over the lower row on M5 to M7, since the macros block only
M1 to M4. The places of the pages in the final database, with the reasons
for them, are given in the Page placement record.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - south, west to east
     - ``seg0_*`` and ``seg1_*`` under their columns, ``dec_*`` in the centre,
       ``seg2_*`` and ``seg3_*`` under their columns, each bus from bit 0
   * - west, south end first
     - ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``, ``s_axi_*``,
       ``irq``, ``test_mode``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
   * - north, east
     - none

Power and clock structure
-------------------------

Standard-cell rails follow the rows on M1 and M2. Straps on M5 cross each
macro's M4 supply pins, and a mesh on M6 and M7 joins a mesh on M8 and M9,
which carry power only.

The grid is sized for a static drop of at most 3% of 0.7 V (21 mV) on each
rail. Run r06 drew 216 mW, 183 mW of it in the pages (about 11 mW, or 16 mA,
a page), so each rail carries about 310 mA, most of it down the page columns.
The drop is split as 5 mV for the rails on M1 and M2, 6 mV for M5, M6 and
their vias, and 10 mV for the mesh on M7 to M9, which spreads the current
sideways to the M9 straps where the supply enters. With M7 at a 21.6 um pitch
and M8 and M9 at 43.2 um (eleven M9 straps a rail), run r06 dropped 15 to
20 mV over every page column and 3 mV along the north edge, which has no
pages, and peaked at 24.2 mV at the page clock buffers. The mesh, not the
rails, held most of the drop. Halving the pitch of M7, M8 and M9 halves the
sideways path and doubles the straps that share the current, which cuts the
mesh's part to about a quarter. M8 and M9 carry no signals, so their density
costs nothing, and M7 gives up about 15% of its tracks to supply. Signals route on M1 to M7. The clock pins sit at the
south end of the west edge, nearest the south band. Both clocks are built to
one insertion delay, so paths between them see only the skew of two balanced
trees. Port budgets count from the mean clock arrival at the registers, and
every port register must arrive within 5% of the period (about 40 ps) of that
mean, so port registers get no useful skew. Only the page clock pins are moved
onto early branches, by the amount that their hold budget needs.

The flow builds the tree in three steps. The page clock pins are taken off
the clock before the tree is built, because the tree builder gives macros a
tree of their own, and that tree clocked the pages up to 120 ps after the
flops that drive them (3,952 page inputs then missed hold, by up to 201 ps at
the fast corner). Hung on the nearest register leaf instead, the pages still
arrived 14 to 116 ps late, behind their long leaf wires. The stock tree also
left its gated groups up to 110 ps apart, so delay buffers go ahead of each
clock gate and then ahead of each leaf driver until every group is within
half a buffer of the 90th percentile of the leaf means (about 720 buffers,
which bring ``clk`` from 434 to 550 ps down to 516 to 550 ps at the slow
corner in run r06). Each page therefore
gets a branch of its own from an ungated tree net that is early enough, with
delay buffers added until the page arrives 60 ps ahead of the mean register
arrival at the slow corner. Then ``axi_aclk``, whose tree is about half as
deep, gets a chain of buffers at its root until its mean arrival is within
12 ps of the core clock's at the slow corner.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - core period
     - 833 ps
     - 808 ps after 25 ps of setup uncertainty, less the 5% derate
   * - segment inputs
     - 330 ps outside
     - input register at the pin
   * - decoder outputs
     - 375 ps outside
     - port register at the pin
   * - ``dec_ready``
     - 375 ps outside
     - about 400 ps inside to the issue registers, beside the pins
   * - AXI4-Lite
     - 900 ps outside, each way
     - about 700 ps inside at 600 MHz
   * - page read
     - 218 ps x 1.10 = 240 ps
     - typical-only view derated by 10%, plus copy mux, tone select and up to
       450 um of wire to the south band, within one cycle
   * - page input hold
     - 50 ps plus 8 ps uncertainty, every corner
     - 16 x (240 data + 8 address + 2 control) = 4,000 timed inputs; the
       page clock pins run early by useful skew
   * - static IR drop
     - 3% per rail
     - each active SRAM taken as 8 mW
