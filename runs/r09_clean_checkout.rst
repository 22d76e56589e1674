r09: make signoff from a clean checkout
=======================================

Run r09 is ``make signoff RECORD=1`` in a fresh clone of commit 0cde36f
(the RTL, constraints and flow of run r08) with an empty ``build/``, linked
to a cache folder as in any checkout. It was meant to show that the
signed-off layout is rebuilt by one command from committed files.

Synthesis is not repeatable
---------------------------

The clone's netlist differs from r08's in 258 lines. Synthesis gives the
same 92,889 cells and 10,850 um2, but connects 40 buffers of the four
address generators' ``walk_stay`` registers in another order, so the
instance names and the placement that follows differ::

    r08    .A(\u_agen_g0.walk_stay[31] ), .Y(\u_agen_g0.walk_stay[41] )
    r09    .A(\u_agen_g3.walk_stay[22] ), .Y(\u_agen_g3.walk_stay[32] )

Every later stage is therefore a new sample of the same flow, not a copy of
r08. ``make synth`` run twice in one folder also gave two netlists (168
lines apart, the same buffers), and two runs in two folders with address
space randomization turned off (``setarch -R``) differed as well, so the
order does not come from the folder's path alone. The cause inside
Yosys was not found. These buffers hold the ``(* keep *)`` copy of the walk
state, whose fields share drivers, so Yosys must choose which field drives
and which is buffered.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - placement HPWL (um)
     - 702,453
     - 702,555
   * - placement WNS / TNS (ps, ideal clocks)
     - -102.8 / -15,453
     - -93.0 / -10,230
   * - ``clk`` / ``axi_aclk`` mean at SS after the tree (ps)
     - 599.2 / 605.3
     - 630.3 / 622.6
   * - clock tree WNS / TNS after repair (ps)
     - -14.6 / -261
     - -13.7 / -53
   * - hold buffers in the database after the tree
     - 6,807
     - 8,360
   * - global route overflow
     - 0
     - 0 (M2 19.8%, M3 21.7%, M4 15.9%)
   * - global route WNS / TNS after repair (ps)
     - -13.2 / -47
     - -19.0 / -217
   * - hold buffers in the database after global route
     - 7,700
     - 9,168
   * - detailed route
     - 74 minutes, 842,601 um, 0 violations
     - 78 minutes, 849,059 um, 0 violations
   * - extracted, before the ECO: setup / hold (ps), slew misses
     - -38.9 / -11.1, 24
     - -58.1 / -26.6, 24

The ``clk`` tree came out 31 ps deeper at the tree and 31 ps deeper at
global route (640.5 ps mean at SS), and the worst extracted path crosses
from ``axi_aclk`` to ``clk``::

    Startpoint u_regs.gen_desc[0].gen_word[0].word[13] (axi_aclk, 633.5 ps)
    hold23276/Y   BUFx2   83.3 ps
    MAJx2 chain of the tone-end compare, ten stages
    Endpoint   u_seq.check_tone_end[21] (clk, 527.5 ps)    slack -58.1 ps

The two trees are balanced at their means, but a launch at the late end of
one tree with the late derate and a capture at the early end of the other
with the early derate leave the crossing 106 ps apart. The same window
makes hold buffers on these paths at the fast corner, and they sit on the
setup path too. On trees of about 600 ps, the 5% derate alone is 30 ps on
each side, so a shallower tree is the fix at the cause.

ECO
---

The ECO stage took setup from -58.1 to -6.3 ps with 100 threshold swaps,
cleared 23 of the 24 slew misses with five faster drivers, and took hold
from -26.6 to -10.0 ps with 235 slower cells. The sizing step then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place9020/Y' and net 'net9019' at grid (181545, 37335): found route
    to 1 pins, expected 5

``make signoff`` ended there after 2 hours 35 minutes (rc 2). Closing and
opening the incremental global route before sizing (35e73bf) left the same
net torn. The stage now sets each net named by RSZ-0074 dont_touch and runs
the repair again (463259a); ``make signoff`` was run again in the same clone
after ``git pull``, so that only the ECO and the later stages ran. Two nets
were set dont_touch (``net9019``, ``net14487``), the repair stopped at
-5.6 ps of setup on ``u_agen_g1.walk[40]`` (the ``dec_ready`` path of r08),
and 91 hold buffers brought hold to +2.1 ps against its 2 ps margin. 134
cells were new or resized and 323 nets were routed again.

Where it stopped
----------------

The ECO's detailed route of the 323 nets ran like a full route (2,901
violations after the first pass, 479 after the second), then stopped on a
pin without access (DRT-1231)::

    eco: u_finisher.dec_llr\[132\]$_DFF_P_/SE has no access point, routing net2396 again

The stage dropped that net's wires and routed again, and the router ended
its iterations with 470 violations left (423 metal spacing, 15 end-of-line
keep-out, 14 shorts, 11 to recheck, 7 others in ``reports/eco_drc.rpt``).
Neither the route nor the ECO stage checked the router's count, so the flow
went on to the final stage and the GDS. Both stages now stop on any
violation left (6334d74).

The final stage's own timing of r09, with extracted wires, then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (signed off)
     - r09 (final stage report)
   * - setup WNS / TNS at SS (ps)
     - +0.3 / 0
     - -6.9 / -16.3
   * - hold WNS (ps)
     - +1.0
     - -0.6
   * - router violations
     - 0
     - 470
   * - ``clk`` at SS, min / mean / max (ps)
     - 507 / 549 / 580
     - 545 / 578 / 610
   * - hold buffers in the database
     - 7,765 of 103,777 cells (7.5%)
     - 9,259 of 105,479 cells (8.8%)
   * - SLVT share
     - 7.2%
     - 6.4%

A ``signoff run --only slack,routing`` on r09's final database, run beside
``make signoff`` in the clone, gave::

    FAIL  slack        31 of 36 items passed
      fail setup/func/SS: -0.002371 ns, u_window.place_select[31] to u_window.window[610]; 2 of 28998 endpoints miss
      fail hold/func/SS: -0.007743 ns, seg2_llr[20] to u_writer_g2.in_tone[20]; 4 endpoints miss
      fail hold/func/TT: -0.003273 ns, seg2_llr[20] to u_writer_g2.in_tone[20]; 4 endpoints miss
      fail hold/func/FF: -0.005433 ns, scan_in[4] to u_seq.shadow_desc[736]/SI; 34 endpoints miss
      fail hold/shift/FF: -0.005433 ns, scan_in[4] to u_seq.shadow_desc[736]/SI; 5 endpoints miss

``make signoff`` then ran the project's own checks on r09's final database:
the scan flush and its planted fault, the layout check (outline, 48.40%
starting utilization, SLVT, pins, chains) and the four-state check passed.
The run was stopped during the hand-off views, before the latency checks
and the ``signoff`` run, so r09 has no ``signoff`` verdict and
``runs/signoff.csv`` stays r08's. With 470 router violations and setup
6.9 ps short it would not have passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis to detailed route
     - 2 h 29 min, no overflow, 0 router violations
   * - ECO, first start
     - stopped by RSZ-0074 after the threshold swaps
   * - ECO, resumed (463259a)
     - setup -5.6 ps and hold +2.1 ps before routing, 134 cells changed
   * - ECO route
     - one DRT-1231 retry, 470 violations left, not caught
   * - final, GDS
     - built, setup -6.9 ps, hold -0.6 ps
   * - own checks
     - scan, scan fault, layout and four-state passed; views, latency not finished
   * - ``signoff``
     - not run

Both worst paths of this design close only at the margin in every run so
far: ``dec_ready`` into the address generators' walk registers, and the
configuration paths from ``axi_aclk`` to ``clk``. A new sample of the flow
can therefore miss them, as r09 did.

Release run on r08
------------------

Before r09, ``signoff run signoff/rudp.toml --release`` ran at commit
0cde36f on r08's final database, in 32 minutes::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 245 of the die's 1225 windows; --seed draws others
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rudp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv`` (setup +0.341 ps, hold
+1.029 ps, 217.33 mW). A DRC run with ``--seed 1`` on the same database drew
another 245 windows and passed.
