r02: placement with repaired test nets, dec_ready the only miss
===============================================================

Same RTL as r01 (97,001 cells after synthesis, 12,312 flops, 68 clock
gates). With the test nets buffered and repaired, placed setup at SS came to
-24.8 ps, within the 42 ps (5% of the period) that the trial netlist allows,
and every failing endpoint starts at ``dec_ready``:

.. code-block:: text

   tns max -418.09
   worst slack max -24.77         dec_ready -> u_seq.cursor[14]
   worst slack min -14.20         fast corner, ideal clocks
   register to register           +1.8 ps  u_pair_g3_t1.read_copy_late -> u_xbar.return_tone[418]
   AXI paths                      +383 ps or better

Global route (as an estimate) had no overflow: M2 13.9%, M3 15.0%, M4 5.1%,
M5 2.4%, M6 3.4% of their resources. SLVT was 14.8% of cells, below the 32%
limit.

Cause. The pin order put ``dec_ready`` at the east end of the decoder group
(x about 297 um) while the placer kept its input buffer and the issue
registers near x = 195 um; the input net alone cost about 136 ps of the 458
ps that the 375 ps input budget leaves. ``dec_ready`` fans out to about 370
issue flops.

Fix, in r03. The decoder handshake pins (``dec_valid``, ``dec_ready``) move
to the middle of the decoder port, between the two halves of ``dec_llr``.
At the same time WINDOW_LLRS goes from 192 to 144 (below), and the scan
ports grow from 12 to 16 because 12,312 flops need more than twelve chains
of at most 1,000.

Cell count. Per module, in generic gates before mapping: window 17,808,
finisher 14,618, sequencer 12,496, crossbar 8,252, register file 2,366, each
segment writer 1,007, each page pair 447, each address generator 251. The
window and the crossbar are muxes over 5-bit LLRs; the finisher holds the
1,920-bit repetition store with its rotator and adders. The count is about
twice the planned 50,000, so the window takes the smallest size that keeps
the rate (144), and the planned size is corrected to the measured one rather
than padded or cut.
