r05: a select flop per lane in each page pair
=============================================

Commit 52cc015: each lane of a page pair has its own copy select and a
one-hot lane select flop (r04), and the placement stage has no repair step.
Synthesis gave 88,785 cells (10,388 um2). Placement at SS with ideal clocks:

.. code-block:: text

   tns max -1084.88
   worst slack max -36.05
   worst slack min -13.69          fast corner, ideal clocks
   LVT 34.2%   RVT 60.2%   SLVT 5.6%

No copy or lane select path is left among the twenty worst paths of the
``clk`` group. Every one of them now starts at ``dec_ready`` again, as in
r02, although its pin stayed in the middle of the decoder port:

.. code-block:: text

   dec_ready (in)                 418.7   375 ps outside
   input279 BUFx2                 474.8
   _133220_ AND2x2                529.4
   place8421 BUFx5, fanout 39     593.2
   place8419 BUFx3, fanout 47     703.2
   _158311_ OR2x2, _158312_ OA211x2
   u_seq.cursor[71]/D             821.8   slack -30.1

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - worst setup slack (ps)
     - -8.1
     - -36.1
   * - TNS (ps)
     - -58
     - -1,085
   * - worst path
     - copy select of u_pair_g3_t1
     - dec_ready to u_seq.cursor and u_agen_g*.walk
   * - global route overflow
     - 0
     - 0 (6.5% of resources used)

The result is still within the 42 ps (5% of the period) allowed at
placement, but the ``dec_ready`` cone is now the margin that decides the
block: about 370 issue flops behind two levels of logic and a buffer tree,
after 375 ps outside. Placement moves it by some 30 ps from run to run. The
next change, not made in this run, is to cut that fan-out in the sequencer:
let ``dec_ready`` gate only the valid and enable flops of the issue stage
and the address generators' step, and compute the cursor and walk updates
from the registered state alone, so that ``dec_ready`` drives a few dozen
flops instead of 370.
