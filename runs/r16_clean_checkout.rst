r16: make signoff from a clean checkout of the release 1.2.1 candidate
======================================================================

Run r16 is ``make signoff RECORD=1`` in a fresh clone of commit 1c0eb42 at
``/var/cache/r16-checkout/rudp``, with ``build/`` linked to an empty cache
folder, at 8 threads. Beside it ran only short read-only OpenROAD sessions
on its tree database, for the late registers below. 1c0eb42 has the
RTL, constraints and flow of 1bc4d36, which run r15 built and which was
stopped in its ECO (``runs/r15_clean_checkout.rst``); it adds only r15's
record and documents. r16 is the layout of release 1.2.1's two RTL mends
(review rows X19 and X20), with the flow and constraints of release 1.2.
It started at 06:03 and stopped at 10:22 in the route of its ECO's first
round, when the router met a pin without an access point (DRT-1231) and
the stage stopped, as review row X14 has it, without writing its database.
``make signoff`` ended with an error; r16 has no sign-off verdict.

Stages
------

r16 repeated r15 up to the tree: the synthesis report (91,064 cells,
10,592 um2), the starting utilization (48.18%), the placement report
(-127.0 / -7,206 ps with ideal clocks, hold -7.0 ps) and the tree stage's
slack, clock arrivals and far registers that r15's record gives were the
same. r15's record gives 7,249 hold buffers printed at the tree, where
r16 printed 7,040 at the tree and 210 at global route; r15's logs were not
kept, so the two counts were not compared. From global route on the two
runs differ by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r16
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
     - 7,040
   * - tree, after repair: WNS / TNS (ps), hold (ps)
     - -32.9 / -3,259, +1.1
     - -28.6 / -1,616, +1.1
   * - global route WNS / TNS after repair (ps), hold (ps)
     - -27.6 / -1,215, -10.6
     - -32.4 / -908, -6.9
   * - global route overflow
     - 0 (all layers 11.39%)
     - 0 (all layers 11.31%, 975,296 um)
   * - arrival spread at global route, SS (ps): ``clk``, ``axi_aclk``
     - 73.9, 72.2
     - 120.8, 26.4
   * - detailed route
     - 77 minutes, 0 violations at the seventh iteration
     - 103 minutes, 0 violations at the seventh iteration (peak 31.5 GB)

The tree stage took 35 minutes (r15: 40). The late ``clk`` registers
after the tree, which r15's record left unread, come from the flow's leaf
balancing. Its log gives, at SS::

    leaves: gates balanced, clk slow min 456.3 p5 477.0 mean 564.6 p95 604.6 max 645.7
    leaves: clk, 665 leaf drivers, target 600.4 ps, 817 delay buffers
    leaves: after, clk slow min 580.3 p5 590.4 mean 602.3 p95 611.4 max 687.6

so nine registers in ten lie within 21 ps and a tail of about one in
twenty reaches 76 ps past the 95th percentile. Counted by name in
``5_1_tree.odb``, the leaf balancing put 253 leaf drivers behind one
``BUFx4`` delay, 16 behind three, 12 behind four, 90 behind five and 3
behind six, and the gate balancing put chains of one to six before 39 clock
gates. A chain is sized by a step of 24 ps a buffer. Which leaves hold
the tail was not established: a read of ``5_1_tree.odb`` outside the flow
came without the clock wires' parasitics (pin loads only, a ``clk`` mean
of 365 ps against the flow's 602 ps), so its order of registers was not
used. The flow was not changed for this; the tail is listed as open.

ECO
---

The first round read the routed design on its extraction, repaired it and
began to route its changes::

    eco: round 1, worst setup -53.5 ps, worst hold -15.3 ps, 4 slew misses
    eco: 505 hold endpoints under 5 ps on the extracted wires
    eco: 255 threshold swaps, worst setup -0.7 ps, worst hold -15.3 ps
    eco: 1 of 1 slew drivers stronger, 0 slew misses, worst hold -15.3 ps
    eco: hold swaps round 0, 580 cells slower, worst hold -14.7 ps
        final |  0 |  49 | ... |  3.076 | -995.9 | 0.0 | 0 | u_window.window\[677\]$_DFF_P_/D
    [INFO RSZ-0046] Found 336 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 256 hold buffers.
    eco: 232 hold delays inserted
    eco: 490 new or resized cells, 0 removed, threshold swaps kept in place
    eco: 907 nets to route again
    [INFO DRT-0199]   Number of violations = 3927.   (22.5 minutes)
    [INFO DRT-0199]   Number of violations = 563.    (23.5 minutes)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_writer_g0.gen_lane\[3\].lane_value\[31\]$_SDFF_PN0_/SI does not have access point
    Error: eco.tcl, 434 DRT-1231

The repair matched r15's in kind: the window's select paths decided setup
(-53.5 ps; r15 -56.2, r14 -15.8), and threshold swaps and 49 resized
cells brought them to +3.1 ps. The hold repair again reported its 5 ps
margin met while 192 endpoints that had missed it on the extracted wires
had no new cell on their worst hold path; the delays of review row X17
took them (232 delays, 138 of the endpoints in writer 3 and 39 in writer
2, most of them lane register D inputs).

The router's first two iterations took 22.5 and 23.5 minutes at a peak of
34.8 GB (r14's whole ECO route took 51 minutes for six iterations). At the
start of the third it stopped on the scan input of
``u_writer_g0.gen_lane[3].lane_value[31]``, an endpoint that the ECO did
not name. The round's placement was made again outside the flow from
r16's ``6_route.odb`` and extraction (the same 490 new or resized cells)
and read: no new or resized cell stands within 3 um of the flop in its
row or the rows above and below, and the scan input's net ``_005253_``
(from ``lane_value[34]``) kept its wires, so the router took up a net
that the ECO had not dropped, near none of its cells.

In a public copy of the OpenROAD source (the detailed router's worker
set-up, not checked against the installed build), the error is raised
when a worker takes up a pin of a net that it routes and none of the
pin's access points lies inside the worker's box. Why the router took up
this net in the third iteration was not traced. The padding of review row
X14 (a free site beside each new or resized cell) did not prevent it.
Review row X21 lists the fault; its mend is open and needs a run of its
own.

Not reached
-----------

The ECO's route, its second round, the final stage, the GDS, the hand-off
views, the project's checks and the ``signoff`` run. r16 has no sign-off
figure, and release 1.2.1 is still without a signed-off layout.

Time
----

Synthesis took 3 minutes, placement 24, the tree 35, global route 15,
detailed route 103, and the ECO 78 up to the error (its extraction,
repair and placement about 20, the router's set-up about 11, its two
iterations 46): 4 hours 19 minutes in all. r14 took 4 hours 8 minutes
for the whole run, its detailed route 77 minutes and its
ECO route 51 minutes for six iterations; r15's route took 88 minutes. The
ECO route's iterations scan the whole die, so their time follows the
first route's more than the count of nets; why every long stage has grown
slower was not traced. At r16's pace a whole ``make signoff`` and the
release run take more than six hours.

For the next run
----------------

- X21: after r16, the ECO stage runs a round whose router stops on
  DRT-1231 again in a fresh session, with the pin's net dropped as well
  (``flow/eco_rounds.sh``, up to three attempts a round). Each attempt
  costs the round's repair and its route up to the error, about 80
  minutes at r16's pace. Keeping the router off untouched nets was not
  tried.
- Time: the run has to start at the beginning of a working period with
  nothing beside it, and the release run needs 22 minutes after it.

Outside the flow, in a scratch folder and not kept: the round's
placement was made again from r16's routed database to read the
neighbourhood of the flop, and the tree database was read for the late
registers (above). A trial of the first way was started at 10:42 on r16's
routed database, after the run had ended: the same round with the wires
of ``_005253_`` dropped as well, as the ECO stage's retry now does. It
repeated r16's repair (908 nets to route, r16's 907 and ``_005253_``) and
router iterations 0 and 1 (3,927 and 563 violations), then ran on into
iteration 2 past the point where r16 stopped 53 seconds in, with no
DRT-1231: at 12:08 it was at 50 % of that iteration with 512 violations,
when the end of the working period stopped it. Its end was not seen, so
it shows only that dropping the net let the router past r16's stop::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 563 violations.
        elapsed time = 00:00:56, memory = 32948.00 (MB).
        ...
        Completing 50% with 512 violations.
        elapsed time = 00:03:35, memory = 31377.69 (MB).
