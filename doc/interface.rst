Interface specification
=======================

Batken-RUDP takes the LLRs of the demapper on four segment ports, stores each
OFDM symbol in sixteen SRAM pages, and presents them to the LDPC decoder in
codeword order, 48 LLRs a word, with shortening, puncturing and repetition
resolved. This document gives what you see at the ports and registers, fully
enough to build a model or a testbench from it.

An LLR is a 5-bit two's complement number, positive for a coded bit of 0.
Bit order in every bus is little-endian: LLR ``i`` of a group sits at bits
``[5i+4:5i]``.

The processing follows IEEE Std 802.11be-2024, Clause 36 (EHT PHY
specification), subclauses "Stream parser", "Segment parser" and "LDPC tone
mapper", and IEEE Std 802.11-2020, 19.3.11.7.5 (LDPC PPDU encoding process)
for shortening, puncturing and repetition. Where this document and the
standard differ, this document describes the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.2 GHz. Segment ports, decoder port and the read pipeline.
   * - ``axi_aclk``
     - AXI4-Lite clock, 600 MHz, from the same PLL as ``clk``. Every rising
       edge of ``axi_aclk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - Core reset, active low. Minimum length 16 ``clk`` cycles.
   * - ``axi_aresetn``
     - AXI reset, active low. Minimum length 8 ``axi_aclk`` cycles.

Both clocks must run while either reset is asserted. Each reset is
synchronized inside the block by two flip-flops of its own clock, which
assert and release synchronously. The logic behind a reset enters reset at
the third rising edge of its clock after the pin falls, and leaves it at the
third rising edge after the pin rises. In this document, "the core enters
reset", "the core leaves reset" and the same for the AXI domain mean those
edges. Accesses are honoured from the edge at which a domain leaves reset.
Between the pin's fall and the edge at which the domain enters reset, the
block still runs, so a word or an AXI handshake in progress can complete in
those two cycles.

The minimum lengths cover the two synchronizer stages, the six pipeline
stages between read issue and the decoder port, and an AXI handshake in
flight, with margin.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Ends any PPDU at once, frees every page copy, clears the core status
       bits and drives ``dec_valid`` low from the edge at which the core
       enters reset.
       Segment ports are ignored. AXI registers keep their values, and AXI
       accesses complete, with the core status bits reading as their reset
       values. A START whose request reaches the core while it is in reset is lost,
       including one written up to two ``clk`` cycles before the core
       leaves reset.
   * - ``axi_aresetn`` alone
     - Returns every AXI register to its reset value. No AXI channel accepts a
       transfer (``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
       low) and ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low. A PPDU
       that has started runs on from its shadow registers, and the core status
       bits keep their values.
   * - both
     - Both of the above.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``seg{g}_valid``
     - in
     - 1
     - ``clk``
     - A tone is present on ``seg{g}_llr`` (g = 0 to 3).
   * - ``seg{g}_first``
     - in
     - 1
     - ``clk``
     - With ``seg{g}_valid``: this is tone 0 of an OFDM symbol.
   * - ``seg{g}_llr``
     - in
     - 120
     - ``clk``
     - Stream 0 in ``[59:0]``, stream 1 in ``[119:60]``. LLR ``i`` of stream
       ``t`` at ``[60t+5i+4:60t+5i]``.
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - A word is presented. Every edge with ``dec_valid`` high transfers one
       word.
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - Flow control from the decoder's registered skid buffer (below).
   * - ``dec_llr``
     - out
     - 240
     - ``clk``
     - LLR ``j`` of the word at ``[5j+4:5j]``, for codeword position
       ``dec_offset + j``. Slots ``j >= dec_count`` are zero.
   * - ``dec_tag``
     - out
     - 18
     - ``clk``
     - ``[17:16]`` RU (descriptor index), ``[15:0]`` codeword index within
       the RU, counted from 0 at the start of the PPDU.
   * - ``dec_offset``
     - out
     - 11
     - ``clk``
     - Codeword position of LLR 0 of the word.
   * - ``dec_count``
     - out
     - 6
     - ``clk``
     - LLRs in the word, 1 to 48.
   * - ``dec_first``
     - out
     - 1
     - ``clk``
     - First word presented for this codeword.
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - Last word presented for this codeword.
   * - ``dec_err``
     - out
     - 1
     - ``clk``
     - The word holds LLRs of a lost symbol (see Overrun).
   * - ``s_axi_*``
     - both
     - AXI4-Lite
     - ``axi_aclk``
     - Configuration and status, 12-bit address, 32-bit data (below).
   * - ``irq``
     - out
     - 1
     - ``axi_aclk``
     - High while any status bit enabled in IRQ_EN is set.
   * - ``scan_en``
     - in
     - 1
     - \-
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - \-
     - Static. High routes both reset pins around their synchronizers. Low in
       functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - \-
     - Scan chains 0 to 13 are clocked by ``clk``, 14 and 15 by ``axi_aclk``.
       Each chain holds at most 1,000 flops, and each stage inverts the
       shifted bit, so a chain of odd length inverts.

The ``dec_*`` outputs other than ``dec_valid`` are undefined while
``dec_valid`` is low. AXI4-Lite signals are ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Pin order
---------

The block's pins are on its south and west edges. The south edge faces the
demapper and the decoder, and its order, west to east, is the bus order of
both:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
   * - segment 0
     - ``seg0_llr[0]`` to ``seg0_llr[119]``, ``seg0_valid``, ``seg0_first``
   * - segment 1
     - the same for ``seg1``
   * - decoder
     - ``dec_llr[0]`` to ``dec_llr[119]``, ``dec_valid``, ``dec_ready``,
       ``dec_first``, ``dec_last``, ``dec_err``, ``dec_count[0]`` to
       ``[5]``, ``dec_offset[0]`` to ``[10]``, ``dec_tag[0]`` to ``[17]``,
       ``dec_llr[120]`` to ``dec_llr[239]``
   * - segment 2
     - the same for ``seg2``
   * - segment 3
     - the same for ``seg3``

The west edge holds, south end first: ``clk``, ``axi_aclk``, ``rst_n``,
``axi_aresetn``, the ``s_axi_*`` signals in the order of the AXI4-Lite list above
(each bus from bit 0), ``irq``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
``[15]`` and ``scan_out[0]`` to ``[15]``. The north and east edges have no
pins. ``flow/pins.tcl`` places the pins in this order.

Segment ports
-------------

Each segment port carries one 80 MHz segment. For each OFDM symbol of a PPDU
the demapper sends exactly SEG_TONES(g) tones on segment ``g``, one per
``seg{g}_valid`` cycle, with ``seg{g}_first`` on the first. Gaps between
tones are allowed. The tones sent are, in ascending subcarrier order, the data
tones of the RUs and MRUs that the descriptors place in that segment. They may
include other tones, which the block stores and no descriptor reads, and
SEG_TONES(g) counts them all. Tone number ``n`` of a symbol is the ``n``-th tone sent after
``seg{g}_first``, counted from 0. Descriptors locate an RU by its first tone
number in each segment (its base).

A segment whose bit is set in no enabled descriptor's segment mask is not
used by the PPDU, and its port is ignored.

The writer closes a symbol when tone SEG_TONES(g) - 1 arrives. These cases
set STATUS.format_err and are otherwise handled as stated:

- ``seg{g}_valid`` without ``seg{g}_first`` while no symbol is open: the tone
  is dropped.
- ``seg{g}_first`` while a symbol is open: the open symbol is closed as if
  complete (its missing tones read as stale data) and the new one starts.
- A tone after the PPDU's last symbol (symbol N_SYM - 1) of this segment has
  closed: dropped.

While no PPDU runs, the segment ports are ignored and set no status bit. The
demapper sends a PPDU's first tone only once STATUS.busy reads 1, or at least
8 ``clk`` cycles after the write response of the START write.

Pages and overrun
-----------------

Each segment has two page copies per stream. Symbol ``n`` of a PPDU is written
to copy ``n mod 2`` of its segment, both streams at once. A copy is free at the
start of a PPDU, is filled by the writer, is read by the read side once every
used segment has closed that symbol, and is freed 2 ``clk`` cycles after its
last read is issued. A copy is never written and read in the same cycle.

Release. The read side frees copy ``n mod 2`` of every used segment
together, 2 ``clk`` cycles after the last read issue of symbol ``n``. If no RU
reads anything in symbol ``n`` (every RU has finished its codewords), the
copies are freed 3 ``clk`` cycles after the last tone of symbol ``n`` is sampled
on the last used segment port, once the turns of symbol ``n - 1`` have ended.
A first tone sampled at the edge at which its copy is freed finds the copy
free.

Overrun: when ``seg{g}_first`` arrives and copy ``n mod 2`` of that segment is
not free, symbol ``n`` is lost in that segment. Its tones are dropped,
STATUS.overrun is set, and the loss is queued on that copy. When the copy is
freed and a loss is queued on it, it is marked as holding a lost symbol, with
no write. Symbols keep their places, so the read side still processes symbol
``n`` in order. Every LLR of a symbol that any segment used by the PPDU lost reads as zero,
and every word that holds such an LLR has ``dec_err`` set. Up to 7 losses queue
on one copy. An eighth loss on a copy breaks the symbol order, and the PPDU
then does not end until CTRL.abort.

Decoder port
------------

Transfers. Every rising edge of ``clk`` at which ``dec_valid`` is high
transfers the word on ``dec_llr`` and its tag fields. The block presents at
most one word per cycle.

Flow control. ``dec_ready`` comes from a register in the decoder and is not
registered by the block. If ``dec_ready`` is sampled low at edge R+1, the
block presents at most six words at edges R+1 onward until it samples
``dec_ready`` high again. While ``dec_ready`` is high the block presents
words as fast as its pipeline allows.

Word stream. For each codeword the decoder receives, over one or more words,
every position 0 to L-1 of the codeword exactly once, in the order given
under "Decoder stream". Words of different codewords interleave only between
RUs, at symbol turns.

Read latency. Read issue is the rising edge at which the read side loads a
page address into its issue register. A word is loaded into the decoder port
register at most 6 ``clk`` cycles after the issue of the last read
whose LLRs it holds, for every page, when no other word is ahead of it and
``dec_ready`` is high. The design takes 5. At the ports this is measured with
an RU whose first word needs one read per page (for example N_SD = 1) and the
block otherwise idle: if E is the rising edge at which the last tone of a
symbol is sampled on the last used segment port to close it, the first word of
that symbol is loaded into the decoder port register at edge E + 4 + latency,
so ``dec_valid`` is high from that edge to the next. The constant 4 is the write
path: the input register, the pack register, the page write, and the copy
state reaching the read side.

Decoder stream
--------------

This section defines the words exactly. A reference model that follows it
produces the same words, in the same order, as the block.

Per RU. An enabled descriptor ``d`` gives its segment mask, the number of
streams N_SS (1 or 2), N_BPSCS, a tone map for each used segment, a base and a
proportion m(g) per segment, and the LDPC parameters L (648, 1296 or 1944), K
(information bits per codeword), N_CW, and the shortening, puncturing and
repetition bits per codeword. A tone map is the number of data tones N_SD(g),
the tone mapping distance D_TM(g) and ROWS(g) = N_SD(g) / D_TM(g). Every used
segment takes its map from TONE_MAP, except those in the second map mask,
which take it from TONE_MAP2. The used segments of ``d``, in ascending order,
are ``g_0`` to ``g_{n-1}``.

Symbol LLR order. Let s = max(1, N_BPSCS / 2) and J = N_BPSCS / s. Data tone
k = 0 to N_SD(g) - 1 of segment g is the tone ``T(g, k) = base(g) + D_TM(g) *
(k mod ROWS(g)) + floor(k / ROWS(g))``. Segment g holds U(g) = J * N_SD(g)
units per symbol. Unit u of segment g is the s LLRs (j*s) to (j*s + s - 1) of
each stream of tone T(g, floor(u / J)), where j = u mod J, and it is read as::

    for t in 0 .. N_SS-1
      for b in 0 .. s-1
        LLR (j*s + b) of stream t of tone T(g, floor(u / J)) of segment g

The units of each segment are taken in increasing u. The LLRs of RU ``d`` in
one symbol are its units in this order:

1. Blocks. While every used segment has at least m(g) units left, a block
   takes m(g) units from each of ``g_0`` to ``g_{n-1}`` in turn.
2. Leftover. Then, while any segment has units left, a pass takes one unit
   from each of ``g_0`` to ``g_{n-1}`` that has units left.

That is N_SS * N_BPSCS * (N_SD(g_0) + ... + N_SD(g_{n-1})) LLRs, the RU's coded
bits of that symbol after the stream and segment parsers and the LDPC tone
mapper are undone. The RU's transmitted stream is the concatenation of these
sequences over symbols 0 to N_SYM - 1.

With every m(g) = 1 and the same N_SD in every used segment, there is no
leftover, and the order is the familiar one of equal segments::

    for k in 0 .. N_SD-1
      for j in 0 .. J-1
        for r in 0 .. n-1
          for t in 0 .. N_SS-1
            for b in 0 .. s-1
              LLR (j*s + b) of stream t of tone T(g_r, k) of segment g_r

For an MRU whose 80 MHz subblocks differ in size, m(g) is the proportional
ratio of the segment parser, and the leftover is the end of the larger
subblocks, which remains once the smallest subblock is full. The block
takes the leftover one unit per segment and pass, as above. The table lists
the shapes that the testbench runs, with N_SD and m of each subblock. Each
shape can sit on any used segments, in any order of sizes, and D_TM and ROWS
are those of the RU or MRU in each subblock.

.. list-table:: MRUs with unequal subblocks
   :header-rows: 1

   * - MRU
     - Bandwidth
     - 996-tone subblocks
     - Smaller subblock
   * - 996+484
     - 160 MHz
     - one, N_SD 980, m 2
     - 484-tone, N_SD 468, m 1
   * - 996+484+242
     - 160 MHz, punctured
     - one, N_SD 980, m 4
     - 484+242-tone, N_SD 702, m 3
   * - 2x996+484
     - 320 MHz, punctured
     - two, N_SD 980, m 2
     - 484-tone, N_SD 468, m 1
   * - 3x996+484
     - 320 MHz, punctured
     - three, N_SD 980, m 2
     - 484-tone, N_SD 468, m 1

In every shape the leftover is the last 44 tones of each 996-tone subblock.
The table gives each ratio in its lowest terms. The block follows m(g) as
written, so if the transmitter deals out its shares in other multiples (4:2
rather than 2:1), program those.

For example, 996+484 at 256-QAM with two streams has s = 4. Each block takes
16 LLRs of one tone of the 996-tone subblock, then 8 LLRs of half a tone of
the 484-tone subblock. After 936 blocks the 484-tone subblock is empty, and
the last 44 tones of the 996-tone subblock follow in 88 passes of one unit.

Codewords. Codeword ``c`` (0 to N_CW - 1) has s_c shortening, p_c punctured
and r_c repeated bits, where each is BASE + 1 for c < EXTRA and BASE otherwise
(SHORT, PUNC and REP registers). The transmitted stream holds, codeword after
codeword, these stream pieces, followed after the last codeword by padding:

.. list-table::
   :header-rows: 1

   * - Piece
     - Length
     - Codeword positions
   * - hold
     - r_c
     - 0 to r_c - 1
   * - data
     - K - s_c - r_c
     - r_c to K - s_c - 1
   * - parity
     - L - K - p_c
     - K to L - p_c - 1
   * - repeat
     - r_c
     - 0 to r_c - 1, combined with the hold piece
   * - padding
     - the rest of the PPDU
     - none

Between them the block inserts three pieces of its own: shortening after the
data piece (positions K - s_c to K - 1, each LLR +15), puncturing after the
parity piece (positions L - p_c to L - 1, each LLR 0), and flush after the
repeat piece (positions 0 to r_c - 1, each the saturating sum, in -16 to +15,
of the held LLR and its repeat). The hold piece and padding are not
presented. A piece of length 0 is skipped.

Turns. Symbols are processed in order. Symbol ``n`` starts once every segment
used by the PPDU has closed symbol ``n``. In symbol ``n``, each enabled RU
takes a turn, in descriptor order. In its turn an RU consumes all its LLRs of
that symbol, piece by piece, and then, if the next piece is an inserted one
(shortening, puncturing or flush), issues the inserted pieces until the next
piece is a stream piece or the RU has finished its last codeword. An RU that
has finished its last codeword takes no more turns, and the rest of its
LLRs are padding.

Words. Within a turn, each piece is cut into words from its start: a word
holds min(48, LLRs left in the piece, LLRs of the piece left in this symbol's
turn). A stream piece that continues into the next symbol continues there
with a new word. The word's ``dec_offset`` is the codeword position of its
first LLR, ``dec_count`` its length, and ``dec_tag`` the RU and codeword.
``dec_first`` marks the first word presented for a codeword and ``dec_last``
the last. ``dec_err`` is set on a word of the data or parity pieces read from a
lost symbol, and on a flush word whose hold or repeat LLRs came from a lost
symbol. The repeat piece, like the hold piece, is not presented.

Order as seen by the decoder. Within a codeword, words appear in increasing
``dec_offset``, except that with repetition the flush words, at positions 0
upward, come last. Codewords of one RU appear in index order. Words of
different RUs alternate only at turns.

End of PPDU. After the turns of symbol N_SYM - 1 the PPDU is done:
STATUS.busy falls and STATUS.done is set. An RU that has codewords left then
sets STATUS.incomplete. Words of an unfinished codeword that were already
presented stay presented, the codeword gets no word with ``dec_last``, and
its remaining positions never come. The same holds for a codeword cut by an
abort. CTRL.abort ends
the PPDU at once: no further word is issued (at most six words are transferred
after the edge of the abort's write handshake), every copy is freed, the
writers drop tones until the next PPDU, STATUS.busy falls and STATUS.done is
not set. CTRL.abort is detected at the first ``clk`` edge after its write
handshake, and CTRL.start at the third. An abort detected at the edge at which
the last turn of the PPDU ends finds the PPDU done: STATUS.done is set and the
abort has no further effect. A START detected at that edge finds the PPDU
still running and is ignored with STATUS.config_err. The last turn ends at the
first ``clk`` edge after the transfer of the PPDU's last word. If padding
follows the last codeword in that turn, the block first discards the padding
LLRs it has already read, 48 a cycle, so the turn ends up to ``WINDOW_LLRS`` /
48 cycles later while ``dec_ready`` is high (three with the 144-slot window,
four with 192 slots), and later still where it is low. If no RU reads the
last symbol, the PPDU ends instead at the fourth ``clk`` edge after its last
tone is sampled on the last used segment port, once the turns of symbol
N_SYM - 2 have ended.

Rate. With ``dec_ready`` high, the block presents one word per cycle while
the RU in its turn has words available, which holds for a full-band RU at
N_BPSCS = 12 with two streams and four segments. For the workload (below) a
symbol is about 1,985 words, and ``symbol_cycles`` is at most 2,000.
An RU whose m(g) are not all 1, or that uses TONE_MAP2, is read one unit per
cycle, which is at most N_SS * s LLRs a cycle. A 3x996+484 MRU at N_BPSCS = 12
with two streams then needs about 6,800 cycles a symbol, well inside an OFDM
symbol period.

Limits. Repetition is held per RU, up to 96 LLRs of one codeword. A
descriptor with more repeated bits per codeword than 96, or than its data
positions (K - s_c), is refused at START with STATUS.config_err. The LDPC
encoding process repeats up to 1,916 bits per codeword (see "Repetition per
codeword" below), so the block does not yet receive every PPDU. The tone
mapping needs N_SD = ROWS * D_TM in each tone map, and the block does not
check it. One RU has at most two tone maps, which covers every MRU of the
table above, and m(g) is 1 to 4.

Registers
---------

All registers are 32 bits, at 4-byte aligned addresses. Write strobes select
bytes. A read or write of an address not listed completes with SLVERR
(``2'b10``) and reads zero. Fields not listed read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52554450
     - Block identifier.
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] start, [1] abort. Writing 1 acts once. Reads 0.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - [0] busy (RO), [1] done, [2] overrun, [3] config_err, [4] format_err,
       [5] incomplete. Bits 1 to 5 are sticky and cleared by writing 1.
   * - 0x00C
     - IRQ_EN
     - RW
     - 0
     - [5:1] enables for STATUS bits 1 to 5.
   * - 0x010
     - PPDU
     - RW
     - 0
     - [9:0] N_SYM, [19:16] RU enable, one bit per descriptor.
   * - 0x014
     - SEG_TONES01
     - RW
     - 0
     - [9:0] SEG_TONES(0), [25:16] SEG_TONES(1).
   * - 0x018
     - SEG_TONES23
     - RW
     - 0
     - [9:0] SEG_TONES(2), [25:16] SEG_TONES(3).
   * - 0x100 + 0x40 d
     - RU_CFG(d)
     - RW
     - 0
     - [3:0] segment mask, [4] two streams (N_SS = 2), [11:8] N_BPSCS,
       [15:12] second map mask, [23:16] m(g) - 1 for segment g at
       [2g+17:2g+16].
   * - 0x104 + 0x40 d
     - TONE_MAP(d)
     - RW
     - 0
     - [9:0] N_SD, [20:16] D_TM, [31:22] ROWS.
   * - 0x108 + 0x40 d
     - BASE01(d)
     - RW
     - 0
     - [9:0] base(0), [25:16] base(1).
   * - 0x10C + 0x40 d
     - BASE23(d)
     - RW
     - 0
     - [9:0] base(2), [25:16] base(3).
   * - 0x110 + 0x40 d
     - LDPC(d)
     - RW
     - 0
     - [10:0] L, [26:16] K.
   * - 0x114 + 0x40 d
     - N_CW(d)
     - RW
     - 0
     - [15:0] N_CW.
   * - 0x118 + 0x40 d
     - SHORT(d)
     - RW
     - 0
     - [10:0] BASE, [31:16] EXTRA.
   * - 0x11C + 0x40 d
     - PUNC(d)
     - RW
     - 0
     - [10:0] BASE, [31:16] EXTRA.
   * - 0x120 + 0x40 d
     - REP(d)
     - RW
     - 0
     - [10:0] BASE, [31:16] EXTRA.
   * - 0x124 + 0x40 d
     - TONE_MAP2(d)
     - RW
     - 0
     - [9:0] N_SD, [20:16] D_TM, [31:22] ROWS, for the segments in the
       second map mask.

Descriptors ``d`` = 0 to 3. The STATUS bits other than busy are set by the
core and cleared from AXI. When a clear and a set meet in one cycle, the bit
stays set.

Start. Writing CTRL.start while no PPDU runs copies the PPDU, SEG_TONES and
enabled descriptor registers into the core's shadow registers and starts the
PPDU, unless the configuration is refused. The copy and the check are of the
registers as they stand at the write handshake, so a later write, or an AXI
reset whose pin falls before the handshake, does not reach the started
PPDU. It is refused, with
STATUS.config_err set and the PPDU not started, when N_SYM is 0, no RU is
enabled, or an enabled descriptor has an empty segment mask, N_BPSCS not in
{1, 2, 4, 6, 8, 10, 12}, L not in {648, 1296, 1944}, K not below L, D_TM or
ROWS or N_SD or N_CW of 0, a used segment in the second map mask while D_TM,
ROWS or N_SD of TONE_MAP2 is 0, a used segment with SEG_TONES of 0 or with
base + N_SD(g) above SEG_TONES, SHORT.BASE + (SHORT.EXTRA > 0) + REP.BASE +
(REP.EXTRA > 0) above K, REP.BASE + (REP.EXTRA > 0) above 96, or PUNC.BASE +
(PUNC.EXTRA > 0) not below L - K. A start while a PPDU runs is ignored and
sets STATUS.config_err. A write with both start and abort set aborts and does
not start.

Writes during a PPDU. A descriptor, PPDU or SEG_TONES register written while
a PPDU runs takes effect at the next start; the running PPDU uses its shadow
copy.

AXI4-Lite. The slave accepts one write and one read at a time. A write is
taken when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and
``s_axi_awready`` and ``s_axi_wready`` rise together for that one cycle. The
address is sampled at the edge at which the block first sees the valid
signals, one cycle before the ready signals, so it must not change until the
handshake, as AXI4-Lite requires. The read address is sampled the same way.
The response follows on ``s_axi_bvalid`` and is held until ``s_axi_bready``. A
read is taken with ``s_axi_arready`` and its data follow on ``s_axi_rvalid``,
held until ``s_axi_rready``. A read and a write in the same cycle are both
taken; the read returns the value from before the write. A STATUS read returns
the core's bits as sampled at the read.

Interrupt. ``irq`` is high while (STATUS & IRQ_EN) has a bit set among 1 to 5.

Workload
--------

The throughput figure is taken on this PPDU: one 4x996 RU on all four
segments, N_SS = 2, N_BPSCS = 12 (4096-QAM), N_SD = 980 in each segment with
D_TM = 20 and ROWS = 49, SEG_TONES = 980 on every segment, L = 1944,
K = 1620, no shortening, puncturing or repetition, N_CW = 145 and N_SYM = 3,
with ``dec_ready`` high. A symbol is 94,080 LLRs. ``symbol_cycles`` is the
number of cycles from the first to the last presentation, both included, of
the words that hold LLRs of symbol 1, including the shortening, puncturing
and flush words that its turns issue.

Repetition per codeword
-----------------------

The LDPC encoding process (IEEE Std 802.11-2020, 19.3.11.7.5, with the
pre-FEC padding, a-factor and LDPC extra symbol segment of IEEE Std
802.11be-2024, Clause 36) sets r_c from the RU or MRU size (N_SD and
N_SD,short), N_SS, the EHT-MCS and the PSDU length. The table gives the
largest r_c for EHT-MCS 0 to 13, N_SS of 1 and 2, and every PSDU length within
the descriptor limits (N_SYM up to 1,023). The multi-user columns take the
extra segment whether or not the RU needs it, as a multi-user PPDU does when
another user needs it. DCM (EHT-MCS 14 and 15) is not covered.

Every PSDU length gives one pair of N_SYM,init and a_init, and that pair alone
sets N_pld and N_avbits, so the bound is taken over these pairs. Beyond 2,592
available bits N_CW * K covers N_pld, and without the extra segment only the
rounding of N_DBPS is repeated, fewer than 2 N_SYM,init bits. The extra
segment adds at most N_CBPS bits while N_CW grows with N_SYM,init, so r_c
stays below 1,620 (N_CBPS + 2 N_SYM,init) / ((N_SYM,init - 1) N_DBPS) + 1.
That ceiling falls as N_SYM,init grows, and the pairs are walked until it is
below the largest r_c found. Every value in the table comes from a PPDU of at
most three symbols.

.. Generated by model/repetition_bound.py --update; do not edit.

The largest r_c is 1717, for a PSDU of 1 to 1638 bytes in the 4x996 RU with
N_SS = 2 at EHT-MCS 9 (9 codewords of 1944). In a multi-user PPDU every user
takes the LDPC extra symbol segment when one user needs it, and r_c then
reaches 1916. r_c exceeds K - s_c by up to 732 (948 in a multi-user PPDU), so
the repeated bits run on into the parity bits. r_c stays at least 12 below
L - s_c (8 in a multi-user PPDU), so the repetition never wraps to the start
of the codeword.

.. list-table:: Largest repetition per codeword, r_c
   :header-rows: 1

   * - RU or MRU
     - N_SS = 1
     - N_SS = 2
     - N_SS = 1, multi-user
     - N_SS = 2, multi-user
   * - 26
     - 60
     - 132
     - 72
     - 144
   * - 52
     - 132
     - 276
     - 144
     - 276
   * - 52+26
     - 180
     - 396
     - 216
     - 432
   * - 106
     - 288
     - 684
     - 288
     - 684
   * - 106+26
     - 396
     - 636
     - 396
     - 696
   * - 242
     - 636
     - 1356
     - 636
     - 1356
   * - 484
     - 1356
     - 1356
     - 1356
     - 1916
   * - 484+242
     - 1356
     - 1356
     - 1776
     - 1776
   * - 996
     - 1356
     - 1543
     - 1916
     - 1916
   * - 996+484
     - 1356
     - 1692
     - 1776
     - 1916
   * - 996+484+242
     - 1636
     - 1636
     - 1636
     - 1636
   * - 2x996
     - 1590
     - 1644
     - 1590
     - 1644
   * - 2x996+484
     - 1580
     - 1716
     - 1818
     - 1818
   * - 3x996
     - 1384
     - 1628
     - 1811
     - 1811
   * - 3x996+484
     - 1664
     - 1664
     - 1664
     - 1885
   * - 4x996
     - 1644
     - 1717
     - 1644
     - 1796

.. End of generated text.

For example, a 28-byte PSDU in a 242-tone RU at EHT-MCS 3 with N_SS = 1
takes the extra segment (a_init = 2) and repeats 156 bits in its one codeword
of 648.

To receive every PPDU in the table, the block must hold one whole transmitted
codeword (up to 1,944 LLRs) per RU, and its repetition must continue from the
data positions into the parity positions. The repeated bits stay below
L - s_c, so a descriptor whose r_c reaches L - s_c - p_c can remain refused.
Until the store is built, the refusal under "Limits" applies.
