r03: window of 144 slots, decoder handshake mid-port
====================================================

Commit 01c0279 with the constraint fix of f147237 (later commits change only
tests, documents and the picture). The window went from 192 to 144 slots,
the scan ports from 12 to 16, and the decoder handshake pins to the middle of
the decoder port (r02).

The first attempt of this run stopped in placement, as it should: the
constraints had lost the input delay of scan_in[10] and scan_in[11] when the
chains were renumbered, and the flow's check_setup step failed with

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
   Error: place.tcl, 41 check_setup found unconstrained or unclocked timing

With the constraints mended, synthesis gave 89,290 cells (10,381 um2), and
placement at SS with ideal clocks:

.. code-block:: text

   tns max -58.10
   worst slack max -8.10
   worst slack min -13.79          fast corner, ideal clocks
   Design area 55569 um^2 48% utilization.
   LVT 34.0%   RVT 59.5%   SLVT 6.5%

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - synthesized cells
     - 97,001
     - 89,290
   * - worst setup slack (ps)
     - -24.8
     - -8.1
   * - TNS (ps)
     - -418
     - -58
   * - worst path
     - dec_ready to u_seq.cursor[14]
     - u_pair_g3_t1.read_copy_late to u_xbar.return_tone[434]
   * - global route overflow
     - 0
     - 0 (6.4% of resources used)

The dec_ready paths now meet. The worst path is the copy select of the
far page pair (segment 3, stream 1): its register sits in the pair channel,
but the copy mux cells were placed beside the return registers in the centre,
so one register drives 120 mux selects through six buffers across about 250
um:

.. code-block:: text

   u_pair_g3_t1.read_copy_late/QN        59.9
   place13857 .. place13847 (6 buffers)  584.4   fanout 75 at the last
   _140451_ OA211x2                      689.8
   u_xbar.return_tone[434]/D             791.8   required 808.3 - setup
   slack                                 -8.1

This is within the 42 ps (5% of the period) allowed at placement. The fix
for the next RTL change is to duplicate the copy and lane select registers
per group of LLRs, so that each drives a short local net, and to keep the copy
mux beside its pages. Hold before the clock tree is not meaningful and is
repaired after the tree.

The layout picture is runs/place.png.
