Page placement
==============

Batken-RUDP keeps each OFDM symbol in sixteen ``fakeram7_256x256`` pages,
one for every segment, stream and copy. Each page is 33.25 x 84 um, and all
of its signal pins sit on one 84 um edge on M4, the west edge when the page
is not mirrored. The pages stand in four columns of two rows inside a core of
479.088 x 239.490 um. This record gives their places in the final database
and the reasons for them. The table below is written from the final
database by ``flow/macro_record.tcl`` (``make macro-record``), and the
figures are those of run r20, the same as runs r08 and r11. No page has moved since
run r06.

.. include:: macro_table.rst

Columns by segment
------------------

A segment port carries both streams of a tone, and the writer stores both
streams of a symbol at once. The pins of ``seg{g}_*`` are placed on the south
edge under column ``g``, and the segment's input and pack registers sit in the
south logic band right above them. A write therefore runs straight up its
own column, and no write wire crosses another segment. Segment 0 takes the
west column, so the columns follow the bus order of the south edge.

The south band is 40 um high. The lower row sits on the first multiple of
2.16 um above it, at 2.160 + 19 x 2.160 = 43.200 um, because 2.16 um is where
the standard-cell rows (0.27 um) and the M4 tracks under the page pins
(0.048 um) meet.

Read buses to the crossbar
--------------------------

The read side issues its page addresses from the centre of the south band,
and each read returns one 60-bit tone to the return registers, also in the
centre, where the crossbar, the window, the finisher and the decoder port
registers follow. The page access (218 ps, 240 ps with the 10% derate of its
typical-only view), the copy mux, the tone select and up to 450 um of wire
must fit in one cycle. The two inner columns (segments 1 and 2) therefore
flank a centre gap above the decoder pins, which holds that logic, and the
outer columns keep the minimum gap of 12 um:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - pair width
     - 81.5 um
     - 2 x 33.25 um of pages and a 15 um channel
   * - column pitch
     - 93.5 um
     - pair width and a 12 um column gap
   * - centre gap
     - 105.088 um
     - 479.088 um of core, less 2 x 12 um at the edges, 4 x 81.5 um of pairs
       and 2 x 12 um of column gaps

The gaps between columns 0 and 1 and between columns 2 and 3 carry soft
placement blockages, so that they stay free for the return wires and their
buffers.

Pairs and channels
------------------

The two copies of a segment and stream ping-pong by symbol: the writer fills
one while the read side drains the other. Copy 0 is mirrored (``MY``) so that
its pins face east, and copy 1 keeps ``R0`` with its pins facing west. The
two pin edges face each other across a 15 um channel, which holds the pair's
address and enable muxes, its copy mux and its tone select. Both copies then
reach the same muxes over a few microns of wire, and only one 60-bit tone
leaves the pair for the centre. Keeping the copy mux beside its pages
matters: in run r03 the mux cells of segment 3, stream 1 were placed beside
the return registers instead, and their copy select crossed about 250 um
through six buffers.

Rows by stream
--------------

Stream 0 takes the lower row and stream 1 the upper row, 131.760 um up. The
upper row is one page height and two halos (84 + 2 x 2.16 um) above the
lower row, rounded up to the 2.16 um grid (41 x 2.16 = 88.56 um). Every RU
reads stream 0, and only two-stream RUs read stream 1, so the stream that
is always read has the shorter return path. The upper row's return wires
run over the lower row on M5 to M7, because the pages block M1 to M4 only.

Each page keeps a halo of 2.16 um on every side. Its supply pins on M4 are
crossed by M5 straps that keep 2 um from both vertical edges, clear of the
signal pins.
