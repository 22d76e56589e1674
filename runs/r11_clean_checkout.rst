r11: make signoff from a clean checkout, with the constraints read on the wires
==============================================================================

Run r11 is ``make signoff RECORD=1`` in a fresh clone of commit 13b6050
with an empty ``build/``, linked to a cache folder as in any checkout. It is
the second attempt, after r09, to rebuild a signed-off layout with one
command from committed files. Its one change against r09's flow is the
order in which the stages read their constraints and parasitics.

Why r09's flow and sign-off disagreed
-------------------------------------

The constraints give every port budget from the register nearest the mean
clock arrival (``at_mean_arrival``), and the sign-off installation's SDC procedure picks that register when
the SDC is read. Sign-off reads the SPEF first and the SDC after it. The
ECO and final stages read the SDC first, on a database without parasitics,
and global route repaired on the constraints it read before its first
estimate, so every port path in those stages was timed from a register
picked on a tree without wires.

The same final database of r09, read both ways in one OpenROAD session
(slow and fast corners on the final SPEF)::

    SDC, then SPEF        worst setup -6.86 ps    worst hold -0.61 ps
    SPEF, then SDC        worst setup -2.37 ps    worst hold -6.90 ps
    SDC, SPEF, SDC again  worst setup -2.37 ps    worst hold -6.90 ps

and ``signoff --only slack`` on the same database::

    fail setup/func/SS: -0.002371 ns, u_window.place_select[31] to u_window.window[610]
    fail hold/func/SS: -0.007743 ns, seg2_llr[20] to u_writer_g2.in_tone[20]
    fail hold/func/FF: -0.005433 ns, scan_in[4] to u_seq.shadow_desc[736]/SI

Read on the wires, the flow's setup path and figure are sign-off's to the
tenth of a picosecond; its hold figures are within 1 ps (sign-off picks the
register at each corner on its own, the flow at both corners at once). Read
the other way, the ECO repaired a ``dec_ready`` setup miss that sign-off
did not have, and did not see the hold misses at the segment ports, whose
registers (``u_writer_g2.in_tone``) sit about 100 ps after the mean arrival
at SS (637 against 538 ps).

A second read of the SDC does replace the register (third line above), so
the stages that read the SDC again after an estimate (the tree's repair
and the reports of global route) were already right.

Commit 13b6050 makes the ECO and final stages read the SPEF before the SDC,
reads the SDC again in global route after its first estimate and before
its repair, and lets the ECO's hold swaps collect paths at both corners.
Route and ECO now also run the router up to twice more while violations
are left, before they stop on any.

Global route of r09's tree, read the new way
--------------------------------------------

Before r11, the new ``flow/grt.tcl`` ran on r09's tree database
(``5_cts.odb``) in a scratch folder, to try the change and judge it at
global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (SDC before the estimate)
     - r09's tree, new order
   * - before repair: setup WNS / TNS (ps), hold WNS (ps)
     - -39.1 / -6,586, -11.8
     - -39.1 / -6,488, -12.7
   * - after repair: setup WNS / TNS (ps)
     - -19.0 / -217
     - -26.9 / -600
   * - after repair: hold WNS (ps)
     - -8.1
     - -7.4
   * - hold repair: endpoints found, worst endpoint
     - 762, ``u_seq.shadow_desc[134]``
     - 845, ``u_writer_g1.in_tone[86]``
   * - hold buffers inserted at global route (RSZ-0032)
     - 508
     - 232

Both repairs reached their 4 ps margin before the design was routed again.
Read the new way, the worst hold endpoints are the segment port registers
(``in_tone``) of the writers, which sign-off times the same way; read the
old way they were scan links. Setup came out 7.9 ps worse on r09's tree.
The worst path after repair is one of the paths from ``axi_aclk`` to
``clk``, and it carries a 44.5 ps hold buffer right after the launching
register::

    Startpoint u_regs.gen_ppdu[1].word[17] (axi_aclk, 688.4 ps)
    hold21212/Y  BUFx2  44.5 ps
    MAJx2 chain of the tone compare, nine stages
    Endpoint   u_seq.check_tones_bad[9] (clk, 603.3 ps)    slack -26.9 ps

Synthesis
---------

Synthesis is still not repeatable (r09). Two more probes, each run twice in
scratch folders, narrowed the cause without removing it:

- The design after ``abc`` was identical in both runs (``write_rtlil``
  after each pass); the first difference appears after ``splitnets``,
  whose output then decides which of two kept names of the walk state
  ``opt_clean -purge`` and ``insbuf`` make the driver of the other.
- Parsing on one thread (``read_slang --threads 1``), reading the design
  back from its own RTLIL after ``abc``, address space randomization off
  with build folders of equal path length, and one thread with
  randomization off together each left the two netlists different (208 to
  262 lines, the same buffers). Since the written design before
  ``splitnets`` is the same, the order comes from state that RTLIL does not
  show, such as the numbering of names inside Yosys; it was not traced
  further.

Stages
------

``make signoff RECORD=1`` ran from 18:35 to 22:36 (4 hours 0 minutes wall
clock, 586% CPU at 8 threads, 36.3 GB peak resident) and exited 0. Its
netlist is again a new sample: the same 92,889 cells and 10,850 um2 as r08
and r09, 48.40% starting utilization in the frozen core.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - placement HPWL after legalization (um)
     - 702,555
     - 701,531
   * - placement WNS / TNS (ps, ideal clocks)
     - -93.0 / -10,230
     - -61.2 / -13,988
   * - clock tree WNS / TNS after repair (ps)
     - -13.7 / -53
     - -20.3 / -250
   * - hold buffers in the database after the tree
     - 8,360
     - 8,070 (7.7% of 104,245 cells)
   * - global route overflow
     - 0
     - 0 (M3 21.8%, M4 15.9%, all layers 11.7%)
   * - global route WNS / TNS after repair (ps), hold WNS (ps)
     - -19.0 / -217, -8.1
     - -14.7 / -232, -10.3
   * - ``clk`` / ``axi_aclk`` mean at SS after global route (ps)
     - 640.5 / not noted
     - 644.0 / 629.8
   * - hold buffers in the database after global route
     - 9,168
     - 9,256
   * - detailed route
     - 78 minutes, 849,059 um, 0 violations
     - 74 minutes, 844,891 um, 1,101,582 vias, 0 violations
   * - extracted, before the ECO: setup / hold (ps), slew misses
     - -58.1 / -26.6, 24
     - -60.1 / -18.9, 0

Read on the wires, the worst path before the ECO was again a configuration
path from ``axi_aclk`` to ``clk`` (``u_regs.gen_ppdu[0].word[17]`` to
``u_seq.work[186]``, -60.1 ps), and the AXI read multiplexer from
``s_axi_araddr[7]`` missed by 8.0 ps.

ECO
---

::

    eco: worst setup -60.1 ps, worst hold -18.9 ps, 0 slew misses
    eco: 99 threshold swaps, worst setup -2.6 ps, worst hold -18.9 ps
    eco: hold swaps round 0, 147 cells slower, worst hold -12.9 ps
    eco: _068604_ has no whole global route, set dont_touch
    [INFO RSZ-0051] Resized 34 instances: 13 up, 0 up match, 0 down, 21 VT
    [INFO RSZ-0032] Inserted 74 hold buffers.
    eco: 108 new or resized cells, 0 removed
    eco: 255 nets to route again
    [INFO DRT-0199]   Number of violations = 3280.   (then 534, 435, 4, 0)
    route: 0 violations left in build/flow/reports/eco_drc.rpt

The sizing step ended at +3.1 ps of setup against its 3 ps margin and the
hold repair at +2.0 ps against its 2 ps margin, one torn global route was
set dont_touch as in r09's resumed ECO, and the router finished the 255
nets in five iterations without a further call. The ECO took 63 minutes.

Final stage and project checks
------------------------------

The final stage, now reading its constraints after the SPEF, reported
setup +0.08 ps and hold +1.17 ps with no TNS. The worst setup path is a
configuration path between the clocks::

    Startpoint u_regs.gen_desc[0].gen_word[1].word[0] (axi_aclk, 658.8 ps)
    MAJx2 chain of the tone-end compare, eleven stages, hold16966 BUFx2 30.1 ps
    Endpoint   u_seq.check_tone_end[10] (clk, 547.1 ps)      slack +0.1 ps

``clk`` at SS is 549.9 / 585.5 / 624.9 ps (min / mean / max, spread 75 ps),
at FF 346.6 / 368.6 / 395.9 ps; ``axi_aclk`` at SS 587.9 / 603.2 / 617.9 ps,
at FF 341.1 / 350.1 / 361.3 ps (``reports/final_clocks.txt``). Hold
buffers in the final database: 9,330 of 105,535 cells (8.8%).

The project's own checks all passed (``tests/run_signoff.sh``, 10 passed,
0 failed): scan flush on the final netlist and its planted fault, the
layout check, the four-state check, the hand-off views with their read-back
and their planted faults, the per-page latency on RTL and the final
netlist (5 cycles on all sixteen pages) and its planted fault, and the
latency table from the sign-off bench.

Sign-off
--------

The whole ``signoff`` run, with ``--record``, took 20 minutes::

    PASS  slack        36 of 36 items passed, 348 s
    PASS  clocks       16 of 16 items passed, 1080 s
    PASS  electrical   13 of 13 items passed, 343 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  drc          3 of 3 items passed, 1154 s
            note: the deck ran on 245 of the die's 1225 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 1194 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rudp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode and corner (ns; the pages' paths are estimates, since the
SRAM has only a typical view):

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup/func/SS
     - +0.000082
     - ``u_regs.gen_desc[0].gen_word[1].word[0]`` to ``u_seq.check_tone_end[10]``
   * - setup/func/TT, FF
     - +0.117, +0.169
     - ``dec_ready`` to ``u_agen_g0.walk``
   * - hold/func/SS, TT, FF
     - +0.0026, +0.0058, +0.0011
     - ``seg2_llr`` / ``seg3_llr`` to the writers' ``in_tone``
   * - setup/shift/SS
     - +6.115
     - ``rst_n`` to a store gate enable
   * - hold/shift/SS, TT, FF
     - +0.0094, +0.0061, +0.0012
     - scan links

Other figures: clock pin slew at TT 58.97 ps (limit 60); port registers
within 30.7 ps of the ``clk`` mean at SS (limit 41.7) and 15.3 ps of the
``axi_aclk`` mean; worst signal slew 316.6 ps at SS (limit 320); static IR
drop VDD 1.17%, VSS 2.08% (limit 3%); 218.1 mW at TT on the workload
(estimate); 845,017 um of signal wire, no open, short or rule violation;
85,045 cells without buffers and ties; coverage 99.16% of lines and 98.45%
of branches; mutants 30 of 30 and 19 of 20. ``runs/signoff.csv`` is this
run's record.

What it shows, and what it does not
-----------------------------------

One command from an empty ``build/`` reached SIGNOFF PASS, with every
project check passing. The margins are thin: setup passes by 0.08 ps and
hold by 1.1 ps, on the same two families of paths as before (the
configuration paths from ``axi_aclk`` to ``clk`` and the segment port
registers). Since synthesis is not repeatable, another clean checkout is
another sample and may land on either side of zero; r11 shows that the flow
can close on a sample, not that every sample closes. The layout picture
``route.png`` is r11's final database.

Release 1.1
-----------

After the run, the clone was moved to commit e74cf7f, which adds r11's
record, ``runs/signoff.csv`` and the documents to 13b6050 and changes no
input of any stage. In that checkout:

- ``signoff run signoff/rudp.toml --release`` ended in 32 minutes, run
  beside the ``make signoff`` below::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS rudp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
- ``make signoff`` recomputed every stage's input sums, rebuilt no stage
  (the views step took 2 s), and its nine other project checks passed
  again (``9 passed, 1 failed``). Its ``signoff`` run, made beside the
  release run, failed one item::

      ERROR routing      5 of 6 items passed, 891 s
        error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 100 STEP 2428 ;
      SIGNOFF FAIL rudp (not signed off): 28 passed; failed: routing

  The kernel's out-of-memory killer stopped that OpenROAD session
  (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:10572112kB``),
  with two sign-off runs on the 47 GB machine; the rule check passed in
  r11's own run and in both release runs. ``signoff run --only routing``,
  run alone afterwards on the same database, passed (``PASS routing 6 of 6
  items passed``).
- ``signoff run --only drc --seed 1`` drew another 245 windows and passed
  (``PASS drc 3 of 3 items passed``).

A run of ``signoff --release`` at 13b6050 itself, before the move, with
the freshly recorded ``runs/signoff.csv`` in the working tree, also ended in
``SIGNOFF PASS rudp: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``.
