r15: make signoff from a clean checkout of the release 1.2.1 candidate
======================================================================

Run r15 is ``make signoff RECORD=1`` in a fresh clone of commit 1bc4d36 at
``/var/cache/r15-checkout/rudp``, with ``build/`` linked to an empty cache
folder, at 8 threads. It is the first layout of the two RTL mends of release
1.2.1 (review rows X19 and X20), with the flow and constraints of release
1.2 unchanged. It started at 01:30 and was stopped at 05:40 in the route
of its ECO's first round, when the session had to land its work within six
hours of its start; it has no sign-off verdict.

Changes since r14
-----------------

.. list-table::
   :header-rows: 1

   * - Review row
     - Change
     - Effect on the netlist
   * - X19
     - the shadows load on ``clk`` at the second edge of the START request,
       the START check and the values used at start on ``axi_aclk`` at the
       same edge, both only when the core is not busy after it; the 230-bit
       copy of the first RU's descriptor is gone
     - 230 fewer ``axi_aclk`` flops
   * - X20
     - one ``dec_err`` flag per RU and store half
     - 4 more flops

The synthesis report gives 91,064 cells and 10,592 um2 (r14: 92,868 and
10,810), a starting utilization of 48.18% in the frozen core (48.37%).

Two clean checkouts came before r15 and were stopped in placement. The first
(1de8170) was stopped to add the bench's reset in test mode and the
four-RU trials of X19. The second (dea6ca1) had the shadows on ``axi_aclk``,
and placement stopped at its scan plan::

    Error: place.tcl, 32 scan: 2033 axi_aclk flops do not fit 2 chains

``axi_aclk`` has two chains of at most 1,000 flops. The shadows went back to
``clk`` (1bc4d36), which left 1,063 ``axi_aclk`` flops in chains of 531 and
532.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - synthesized cells, area (um2)
     - 92,868, 10,810
     - 91,064, 10,592
   * - placement WNS / TNS (ps, ideal clocks), hold (ps)
     - -66.6 / -5,538, -7.0
     - -127.0 / -7,206 (``dec_ready`` to ``u_agen_g3.read_enable_s1``), -7.0
   * - far registers given their own clock buffer (X16)
     - 9
     - 3, the ``lane_value[119]`` registers of writers 0, 2 and 3
   * - ``clk`` registers at SS after the tree, min / mean / max (ps)
     - 587.1 / 606.5 / 653.8
     - 551.5 / 589.7 / 681.9
   * - hold buffers printed at the tree (RSZ-0032)
     - 9,216
     - 7,249
   * - tree, after repair: WNS / TNS (ps), hold (ps)
     - -32.9 / -3,259, +1.1
     - -28.6 / -1,616, +1.1
   * - global route WNS / TNS after repair (ps), hold (ps)
     - -27.6 / -1,215, -10.6
     - -32.5 / -901, -7.0
   * - global route overflow
     - 0 (all layers 11.39%)
     - 0 (all layers 11.31%)
   * - arrival spread at global route, SS (ps): ``clk``, ``axi_aclk``
     - 73.9, 72.2
     - 120.6, 26.3
   * - detailed route
     - 77 minutes, 0 violations at the seventh iteration
     - 88 minutes, 0 violations at the eighth iteration (peak 31.4 GB)

The placement's worst paths were ``dec_ready`` into the address generators'
read enables (-127.0 ps, with ideal clocks) and ``u_seq.shadow_ppdu[46]``
(N_SYM bit 2) into the lane clock gates of writer 0 (-93.7 ps); the tree's
repair brought setup to -28.6 ps. The ``clk`` registers spread over 130 ps
after the tree (r14: 67 ps), the latest at 681.9 ps against a mean of 589.7
ps. Which registers are late was not read before the run was stopped.

ECO
---

The first round read the routed design on its extraction::

    eco: round 1, worst setup -56.2 ps, worst hold -16.2 ps, 0 slew misses
    eco: 505 hold endpoints under 5 ps on the extracted wires
    eco: 320 threshold swaps, worst setup -0.8 ps, worst hold -16.2 ps
        final |  0 |  83 | ... |  2.988 | -994.5 | 0.0 | 1 | u_window.window\[709\]$_DFF_P_/D
    [INFO RSZ-0046] Found 346 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 187 hold buffers.
    eco: u_writer_g1.in_tone[40]$_DFF_P_/SI left at -9.5 ps by the repair, 2 delays at ...
    eco: 233 hold delays inserted
    eco: 489 new or resized cells, 0 removed, threshold swaps kept in place
    eco: 923 nets to route again
    [INFO DRT-0199]   Number of violations = 4145.   (then 614, 484; stopped in the fourth iteration)

The worst setup paths before the ECO were again the window's select
registers into ``u_window.window`` (-56.2 ps, against -15.8 ps in r14), and
threshold swaps and 83 resized cells brought them to +3.0 ps. The hold
repair reported its 5 ps margin met while 233 endpoints that had missed it
had no new cell on their paths (r14: 65), most of them D inputs of writer
3's lane registers left at -6 to -9.5 ps, which the delays of review row
X17 took.

Not reached
-----------

The run was stopped in the route of the ECO's first round (r14's took 51
minutes and ended clean at its sixth iteration), before the second round's
extraction, the final stage, the GDS, the hand-off views, the project's
checks and the ``signoff`` run, so r15 has no sign-off figure. r15 was slower than r14
at each long stage (tree 40 minutes against 23, detailed route 88 against
77, the ECO route's first iteration about 30 minutes), for reasons not
traced; only the first minutes of synthesis shared the machine with a
mutant run. At that pace a whole ``make signoff`` takes about 5 hours, so
release 1.2.1 needs it once more from a clean checkout, started at the
beginning of a session with nothing beside it.

Before the run, on 1bc4d36's RTL: the twelve bench runs, coverage (99.16%
of lines, 1,066 of 1,075; 98.70% of branches, 380 of 385) and mutants (30
of 30, 19 of 20, the survivor of release 1.2) passed in ``signoff run
--only design,bench,coverage,mutants``, and the four-state check passed.
With release 1.2's RTL under the same bench, runs ``overrun`` (X20: five
flush words of ``flush_err_15``, ``_17``, ``_29`` and ``_30`` flagged
without a lost LLR) and ``reset_axi`` (X19: none of the 174 words of
``small`` and none of the 243 of ``mix5`` after a START two edges before the
entry; STATUS 0x11) failed, and the other ten passed.
