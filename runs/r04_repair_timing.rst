r04: setup repair after placement does not mend the copy select
===============================================================

Same RTL and constraints as r03, with repair_timing (setup margin 5 ps)
added to the placement stage after legalisation. The resizer worked on 1,852
endpoints within the margin and could not finish:

.. code-block:: text

   [INFO RSZ-0040] Inserted 11 buffers.
   [INFO RSZ-0051] Resized 439 instances: 118 up, 0 up match, 0 down, 321 VT
   [INFO RSZ-0049] Cloned 14 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tns max -93.67
   worst slack max -9.61     u_pair_g3_t1.read_copy_late -> u_xbar.return_tone[432]

The worst path is the same as in r03 and no better, because its delay is
the wire of one select net from the pair channel to the 240 copy muxes in the
centre, which sizing cannot shorten. The repair step was taken out of the
flow again, and the fix went into the RTL instead (r05): each of the four
lanes of a page pair gets its own copy select flop and a one-hot lane select
flop, so that each select drives 60 muxes of its own lane and can sit beside
them. The bench and mutation results are unchanged by it (symbol_cycles 1984,
latency 5, mutants 30 of 30 and 18 of 20).
