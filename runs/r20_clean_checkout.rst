r20: make signoff from a clean checkout of release 1.2.1's RTL and flow
=======================================================================

Run r20 is ``make signoff RECORD=1`` in a fresh clone of commit 998cbe0 at
``/var/cache/r20-checkout/rudp``, with ``build/`` linked to an empty cache
folder, at 8 threads, with nothing else running beside it. 998cbe0 has the
RTL and constraints of 1bc4d36 (the mends of review rows X19 and X20) and
the flow of 2d7ff6a: the ECO retry of X21, the slew mends of X22 and both
mends of X23 (threshold swaps picked in a plan session and made by
``replace_cell`` before the round's router starts; a round that leaves a
signal net without a wire routes it). 998cbe0 adds only records and
documents to 2d7ff6a. It started at 22:21 and ended in **SIGNOFF PASS**
at 02:53, 4 hours 32 minutes later, with all ten of the project's own
checks passing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (minutes after the start)
     - Figures
   * - synthesis
     - 2
     - 91,064 cells in the report, 10,592 um2 (r18's netlist)
   * - floorplan and grid
     - 3
     - 48.18% starting utilization in the frozen core
   * - placement
     - 20
     - -127.0 / -7,206 ps with ideal clocks
   * - tree
     - 44
     - -28.6 / -1,616 ps, hold +1.1 ps; the last legalization mirrored
       39,130 cells (r18 39,133, r19 39,131)
   * - global route
     - 54
     - -29.2 / -995 ps, hold -6.3 ps after 211 hold buffers, 0 overflow
       (all layers 11.31%)
   * - detailed route
     - 129
     - 0 violations at the eighth iteration (27,638, 3,424, 2,332, 100, 14,
       4, 4, 0), the router's own time 69.6 minutes, 812,943 um, peak
       31.3 GB
   * - ECO round 1
     - 235
     - two attempts, 49 and 40 minutes of route (below)
   * - ECO round 2, final, GDS
     - 241
     - nothing to repair
   * - project checks and ``signoff``
     - 272
     - 10 of 10 passed, SIGNOFF PASS

The placement and tree figures are r18's; from the tree's last
legalization on, the databases differ from r18's and r19's, and global
route ended at -29.2 / -995 ps where r18 and r19 ended at -33.5 / -1,131.

ECO
---

The plan session of the first round read the routed design on its
extraction and picked the threshold swaps; the round made them::

    eco: round 1, worst setup -33.4 ps, worst hold -23.0 ps, 0 slew misses
    eco: 505 hold endpoints under 5 ps on the extracted wires
    eco: plan: worst setup -0.2 ps after the swaps
    eco: 152 threshold swaps of the plan made
    eco: 152 threshold swaps, worst setup -0.2 ps, worst hold -23.0 ps
    eco: hold swaps round 0, 702 cells slower, worst hold -15.8 ps
    eco: hold swaps round 1, 0 cells slower, worst hold -15.8 ps
    eco: 0 slew buffers inserted
    eco: 161 hold delays inserted
    eco: 488 new or resized cells, 0 removed, threshold swaps kept in place
    eco: 912 nets to route again
    eco: 1045 signal nets have no wire before the route

145 hold endpoints left by the repair got the delays of review row X17.
The round found 133 signal nets without a wire beyond the 912 that it
dropped (r19's first round, before the second X23 mend: 2,789 for 870),
and routed them with the rest; which step left them was not traced.

The first attempt's router reached 1,776 violations after its first
iteration (16.4 minutes) and 436 after its second, and stopped in its
third on the pin that r18's first round and the trial on r19's routed
database lost too (review row X21)::

    [ERROR DRT-1231] Pin u_writer_g0.gen_lane\[1\].lane_value\[52\]$_SDFF_PN0_/SI does not have access point
    eco: retry: u_writer_g0.gen_lane\[1\].lane_value\[52\]$_SDFF_PN0_/SI lost its access point, net _005034_ is dropped in the next attempt

The second attempt, from the same input in a fresh session, dropped
``_005034_`` as well (913 nets, 1,046 without a wire) and routed clean::

    1776, 436, 425, 10, 0 violations   (40.1 minutes, peak 34.9 GB)

and wrote ``6_eco_1.odb`` at 02:16. The second round read it on its own
extraction::

    eco: round 2, worst setup 2.3 ps, worst hold 2.1 ps, 0 slew misses
    eco: plan: setup met, no threshold swaps
    eco: nothing to repair

so the final stage took that database as it was.

Sign-off
--------

The project's checks: scan shift and its planted fault, the layout check
on the final database, the four-state check, the hand-off views with their
read-back and planted faults, the per-page latency on the RTL and the
final netlist (5 cycles on all sixteen pages) with its planted fault, the
``signoff`` run and the latency table from its bench log; 10 passed, 0
failed. The ``signoff`` run (1,015 s) ended::

    SIGNOFF PASS rudp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release 1.2)
     - r20
   * - setup, func, SS / TT / FF (ps)
     - +0.55 / +125.5 / +177.2
     - +2.29 (``u_window.place_select[23]`` to ``u_window.window[439]``) / +109.4 / +155.6
   * - hold, func, SS / TT / FF (ps)
     - +4.8 / +4.5 / +1.5
     - +4.7 / +6.3 / +2.1 (``u_xbar.return_tone[399]`` to a lane register's SI)
   * - setup, shift, SS (ns)
     - +2.18
     - +2.88 (``scan_en`` to a finisher register's SE)
   * - hold, shift, SS / TT / FF (ps)
     - +6.8 / +7.6 / +3.5
     - +4.7 / +6.3 / +2.1
   * - clock pin slew at TT (ps)
     - 57.99
     - 54.60 (``u_finisher.g_store[3].llr[8]``)
   * - port registers from the mean, SS (ps): ``clk``, ``axi_aclk``
     - 31.3 of 41.7, 30.2 of 83.3
     - 39.6 of 41.7, 14.3 of 83.3
   * - worst signal slew, SS (ps)
     - 304.9
     - 306.9 of 320
   * - cells: synthesis as ``signoff`` counts them, placed, hold buffers (``make hold-count``)
     - 92,852, 104,753, 9,900 (9.5%)
     - 91,048, 101,815, 7,573 (7.4%)
   * - cell area (um2), utilization, wire (um), router violations, DRC
     - 12,909, not noted, 820,541, 0, clean
     - 12,768, 50.48%, 814,044, 0, clean on the 245 windows drawn
   * - SLVT share of the placed cells
     - 6.7%
     - 7.0%
   * - static IR drop VDD / VSS, power at TT
     - 1.15% / 1.93%, 216.4 mW
     - 1.40% / 1.64%, 216.5 mW
   * - lines, branches, mutants, control mutants
     - 99.17%, 98.47%, 30 of 30, 19 of 20
     - 99.16%, 98.70%, 30 of 30, 19 of 20

Timing, power and IR drop rest on the pages' typical-only view and are
estimates. Line coverage is 99.16% (1,066 of 1,075) against release 1.2's
99.17% (1,072 of 1,081): the same nine sequencer lines are unreached in
both, and the mend of X19 removed six reached lines. The mutant survivor
is release 1.2's.

The worst ``clk`` port register at SS, ``u_agen_g1.walk[14]``, is 39.6 ps
after the mean, inside the 41.7 ps that the rule allows by 2.1 ps. The
``clk`` registers spread over 124.0 ps at SS in the hand-off views (r14:
75.0 ps), as in r15 and r16 (review row X16's buffers and the tail of the
leaf balancing, ``runs/r16_clean_checkout.rst``).

``runs/signoff.csv`` is this run's, copied from its checkout.
``runs/r20_route.png`` is its final database (``make picture`` with
``PICTURE_DB`` set to it): pages in blue, flops yellow, logic green,
buffers orange, clock gates magenta, pins red. ``make macro-record`` on
it wrote ``doc/macro_table.rst`` unchanged.

Hand-off clock figures
----------------------

From ``logs/views_SS.log`` and ``views_FF.log`` (ideal edge at the clock
pin, extracted parasitics, no derate) and the final stage's
``reports/final_clocks.txt`` (a ``BUFx4_ASAP7_75t_R`` on each clock pin):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean (ps)
     - Earliest to latest (ps)
     - Pages (ps)
     - Mean with the driver (ps)
   * - ``clk``, SS
     - 530.1
     - 492.3 to 616.3
     - 399.3 to 478.4
     - 543.6
   * - ``clk``, FF
     - 342.2
     - 319.5 to 393.5
     - 264.2 to 306.2
     - 348.0
   * - ``axi_aclk``, SS
     - 579.8
     - 572.5 to 594.2
     - \-
     - 590.4
   * - ``axi_aclk``, FF
     - 340.2
     - 334.9 to 348.6
     - \-
     - 344.8

The Integration guide gives these figures.

Release run
-----------

r20's checkout was brought to commit 3d7ccee, which adds this record,
``runs/signoff.csv`` from r20, the picture and the documents to 998cbe0,
and the release run was made alone at 02:55::

    signoff run signoff/rudp.toml --release --out build/signoff/release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rudp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 16.5 minutes. 3d7ccee is tagged ``v1.2.1``.
