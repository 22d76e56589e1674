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
clock arrival (``at_mean_arrival``), and the helper picks that register when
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
  after each pass); the first difference appears after ``splitnets`` and
  ``opt_clean -purge``, which choose which of two kept names of the walk
  state drives the other.
- Parsing on one thread (``read_slang --threads 1``), reading the design
  back from its own RTLIL after ``abc``, and address space randomization
  off with build folders of equal path length each left the two netlists
  different (208 to 262 lines, the same buffers).

Stages
------

(filled in as the run goes)
