Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it, who worked concrete cases through it and
reported only faults they could show. A second reading of the plan added
three cases (R1 to R3). The revised plan (word offsets, the repetition store,
the six-register read pipeline, the virtual occupancy rule and the loss
queue) was reviewed again in the same way, which gave X1 to X10. Rows X11
to X18 are faults that runs of the flow showed after release 1.1, and X19
and X20 faults of release 1.2's RTL against the Interface specification's
rules at the ports; X21 to X23 are faults of the flow that runs r16 to
r18 showed. Each
row gives the failing case, its severity, the fix now in the plan, the
Interface specification or the flow, and the test or run that covers it.
Bench runs are those of ``tb/rudp_tb.sv``; their status is in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With s = 6 a round of eight reads completes two words together. In a
       six-stage pipeline the second word reached the port at I+7 and the
       in-flight limit capped the rate at 6/7 (about 2,315 cycles a symbol).
     - serious
     - Five stages from issue to the port register, with the finisher merged
       into the port register; the rate and flow-control rules are shown in
       the plan's read pipeline.
     - runs ``latency``, ``workload`` (``symbol_cycles``), ``ready``
   * - O2
     - 1,944 mod 96 = 24, so codewords start inside a round; 96-LLR rounds
       into 144 slots gave 0.81 word a cycle and 96 slots deadlocked.
     - serious
     - The window is sized against the virtual occupancy rule (V + R at most
       ``WINDOW_LLRS``), which sustains one word a cycle from 144 slots.
     - run ``workload``; run ``ready`` (shortening at arbitrary offsets)
   * - O3
     - 80 MHz, one 996-tone RU at BPSK: codeword 1 spans symbols 1 to 3, and
       releasing a copy at codeword end deadlocked.
     - serious
     - A copy is freed two cycles after its last read; words carry their
       codeword offset, so codewords stream across symbols.
     - run ``bpsk_rep_abort``
   * - O4
     - The drain is about 1,985 words a symbol, not 1,960.
     - minor
     - The plan states 1,985 words; the limit of 2,000 cycles allows for
       that.
     - run ``workload``
   * - O5
     - The issue stage was placed both at the east end and in the centre.
     - minor
     - Decoder pins and the issue stage are both in the centre of the south
       edge.
     - placed timing of ``dec_ready`` to the issue registers
   * - L1
     - A flop behind a closed clock gate is not reset, so ``dec_valid`` is X
       after reset.
     - serious
     - Every gate enable is ORed with its domain's reset.
     - four-state simulation ``tb/rudp_xcheck_tb.sv``; runs ``reset_core``,
       ``reset_both``
   * - L2
     - The kit's SRAM model ORs writes, hiding stale data.
     - serious
     - The project's SRAM model overwrites the word, in RTL and netlist runs.
     - runs ``workload`` and ``copies`` (each copy rewritten with new data)
   * - L3
     - Seven words reached the six-word skid buffer, and filler words escaped
       the count.
     - serious
     - Five stages, ``dec_ready`` unregistered, every presented word takes an
       issue slot.
     - run ``ready`` against a six-entry skid model
   * - L4
     - Small RUs at low modulation deadlocked as in O3, and an abort held its
       copies.
     - serious
     - As O3; CTRL.abort frees every copy.
     - run ``bpsk_rep_abort``
   * - L5
     - An overrun left the old symbol in the copy, sent as good data.
     - minor
     - Lost symbols are queued on their copy and read as zero LLRs with
       ``dec_err``.
     - run ``overrun``
   * - L6
     - An asynchronous reset assertion reached synchronous-reset logic on
       untimed paths.
     - minor
     - Synchronizers assert and release synchronously.
     - runs ``reset_core``, ``reset_axi``, ``reset_both``; sign-off crossings
   * - B1
     - Port budgets read against the clock pin left 300 ps of the output
       budget.
     - serious (in part)
     - Budgets count from the mean clock arrival; port registers stay within
       5% of the period of that mean and get no useful skew.
     - sign-off clocks and sdc checks on the routed design
   * - B2
     - Choosing ``WINDOW_LLRS`` to hit a cell count could pick 96 and drop
       the rate to two words in three cycles.
     - serious
     - The parameter is confined to 144 to 192.
     - first synthesis cell count and run ``workload``
   * - B3
     - Unmatched ``clk`` and ``axi_aclk`` trees put up to 450 ps of skew on
       paths between them.
     - minor
     - Both trees are built to one insertion delay.
     - sign-off timing between the clocks at SS and FF (after the clock tree)
   * - B4
     - SRAM hold figures were wrong.
     - minor
     - 50 ps plus 8 ps at every corner; page clocks run early by useful skew.
     - fast-corner hold at the page pins (after the clock tree)
   * - R1
     - A 52-tone RU at QPSK with repeats four symbols after their originals:
       holding only the originals cannot deliver the codeword in order, and
       whole codewords do not fit any store.
     - serious
     - Words carry ``dec_offset``; only the repeated positions wait in a
       96-LLR store per RU and leave as flush words after their repeats.
     - runs ``bpsk_rep_abort``, ``mu`` and ``corners`` (repetition cut by
       symbol turns at many offsets)
   * - R2
     - An overrun mixed two symbols in one copy, or dropped a symbol's place
       so that later symbols were read as earlier ones.
     - serious
     - A lost symbol keeps its place through a loss queue on its copy and is
       read as zeros with ``dec_err``.
     - run ``overrun`` (cases ``overrun`` and ``overrun_wide``)
   * - R3
     - The tones sent on a segment port and the end of a symbol were
       undefined, so the writer and demapper could disagree on an RU's place.
     - serious
     - The demapper sends exactly SEG_TONES(g) tones, the described RUs' data
       tones in subcarrier order; descriptors give each RU's base per
       segment; the writer closes the symbol at the count.
     - runs ``mu`` (several RUs per segment, unused tones) and ``axi``
       (tone range refusal)
   * - X1
     - A broadcast RU that finishes in symbol 0 on its own segment leaves
       that segment's copies unread and never freed; symbol 3 waits for good
       and a false overrun is flagged.
     - serious
     - Copies of symbol n are freed together in every used segment when the
       symbol's turns end, with or without reads.
     - run ``mu`` (the 52-tone RU on segment 3 finishes early)
   * - X2
     - A 28-byte PSDU in a 242-tone RU at 16-QAM with the LDPC extra segment
       repeats 156 bits per codeword, above the 96-LLR store, and is refused.
     - serious
     - Open. The LDPC encoding process repeats up to 1,916 bits per codeword
       (1,717 for one user), up to 948 of them parity bits, and never past
       L - s_c. The table is generated into the Interface specification. The
       plan now holds whole codewords in a store macro beside the finisher,
       since the free page words 245 to 255 have no free port cycle and no
       240-bit return path. The store is built in RTL with its model,
       cases and bench runs was synthesized with the X3 change to 89,277
       cells and placed in the frozen outline, and run r10 took it to
       global route. That work did not land: main holds neither the store
       RTL nor its placement, so the refusal stands.
     - run ``axi`` (refusal above 96); model tests and the cases
       ``rep_psdu28`` and ``rep_worst`` for the model only; listed as open in
       the README
   * - X3
     - MRUs with unequal segment sizes (996+484, punctured 320 MHz MRUs) are
       not supported.
     - serious
     - Each descriptor gives a proportion m(g) per segment and a second tone
       map (RU_CFG, TONE_MAP2). The specification states the order in units
       of s LLRs: blocks of m(g) units per segment, then the leftover one unit
       per segment and pass. A unit scheduler reads one unit per round for
       such an RU, and the crossbar takes the upper half of a tone through
       the spare N_BPSCS codes. Equal RUs keep their rounds.
     - run ``mu`` (cases ``mru_996_484``, ``mru_996_484_242``,
       ``mru_3x996_484``, ``mru_punctured``, ``mru_small``, and
       ``mru_2x996_484`` under skid flow control); run ``axi`` (second tone
       map refusals); reference model self-test (hand-computed unit orders)
   * - X4
     - With synchronous assertion, the logic enters reset two edges after the
       pin falls, so a word or AXI handshake can complete after the pin fell.
     - serious
     - The specification defines reset entry at the third edge after the
       pin falls and states what can complete before it. A combinational
       gate from the pin cannot meet the 900 ps budgets each way.
     - runs ``reset_core``, ``reset_axi``, ``reset_both`` and
       ``x4_reset_matrix`` (see Reset matrix below)
   * - X5
     - A codeword cut by the end of a PPDU or an abort was partly presented,
       against "not presented".
     - minor
     - Presented words stay; the codeword gets no ``dec_last``.
     - runs ``latency`` (incomplete codewords), ``bpsk_rep_abort``
   * - X6
     - The repeat piece read as presented in the ``dec_err`` rule.
     - minor
     - The repeat piece is not presented, like the hold piece.
     - reference model self-test
   * - X7
     - A START written one or two cycles before the core leaves reset fired.
     - minor
     - The request edge detectors follow the request during reset, so no
       edge appears when the core leaves it and such a START is lost. The
       start detector is held high in reset, because a START taken one edge
       before the core leaves reset reaches the core only at that edge.
     - run ``x7_start_reset``, which follows ``reset_core`` in the sign-off
       bench: met. A START taken one or two edges before the core leaves
       reset is lost, and one taken at that edge starts the PPDU.
   * - X8
     - The port-level latency check (E + 4 + latency) cannot tell a 2-cycle
       write path with a 7-cycle read from the specified split.
     - minor
     - The sign-off bench may not look inside the design, so a latency
       testbench of the project's own probes the issue and port registers
       and times each of the sixteen pages. Every page takes 5 cycles from
       read issue to the port register, after a write path of 4, on the RTL
       and on the routed netlist of run r06 (table in the design plan,
       "Read latency per page").
     - ``make latency`` on the RTL and the final netlist, ``make
       latency-fault`` (two flops planted ahead of the port register, 7
       cycles, must fail), run ``latency`` at the ports
   * - X9
     - A START or an abort at the edge at which the PPDU ends had no stated
       outcome.
     - minor
     - Stated: the abort finds the PPDU done, the START finds it busy. The
       end of the PPDU no longer waits for the absence of an abort at the
       same edge, so that abort leaves STATUS.done set.
     - run ``x9_end_edge``, which follows ``corners`` in the sign-off bench:
       met (see End of PPDU below).
   * - X10
     - A combinational ``irq`` from core status misses its 900 ps budget by
       92 ps.
     - minor
     - ``irq`` is a register on ``axi_aclk``.
     - sign-off timing of ``irq``
   * - X11
     - The START check and the START loads (``u_seq.check_*``,
       ``u_seq.work``) took AXI registers through adders, compares and a
       4:1 select into ``clk`` registers in one core period. These paths
       decided setup in r08, r09, r11 and r12 (-14.8 ps in r12 before its
       ECO, +0.08 ps in r11 after it), closed only by threshold swaps.
     - serious
     - The check and the START loads are computed on ``axi_aclk`` into a
       start image, and only its registers cross to ``clk``, through at
       most the START select (the plan's clock section). The configuration
       changes only by AXI writes, and START rises three AXI edges after
       the last one at the earliest.
     - runs ``axi`` (every refusal), ``x4_reset_matrix``, ``x7_start_reset``
       and every run that starts a PPDU; sign-off timing of r13
   * - X12
     - The AXI4-Lite write and read addresses were decoded from the ports in
       the cycle of the handshake, into the word clock gate enables and the
       read data select: -10.4 ps (``s_axi_awaddr[9]``) and -8.0 ps
       (``s_axi_araddr[7]``) before the ECOs of r12 and r11.
     - minor
     - Each address is registered at the edge that raises ready, one cycle
       before the handshake, when AXI4-Lite already holds it stable. The
       ports see no change (Interface specification, AXI4-Lite).
     - runs ``axi``, ``x4_reset_matrix``, ``x9_end_edge``; sign-off timing
       of r13
   * - X13
     - ``scan_en`` was held by case analysis in both modes, so the delay of
       its tree to the scan flops and clock gates was timed nowhere. Timed
       on r11's final database it misses hold by 46.4 ps at SS into
       ``u_regs.s_axi_arready``, whose ``axi_aclk`` tree is 100 ps later
       than the ``clk`` mean that its budget counts from.
     - serious
     - The shift mode times ``scan_en`` as a ``clk`` input with the other
       test inputs' budgets, and the flow repairs its hold (its setup at
       the core period is false in the flow only).
     - sign-off timing of r13: the shift mode times ``scan_en``, and no
       miss in either mode starts at it
   * - X14
     - The ECO's hold buffer abutting a scan flop took the last access point
       of its scan input (DRT-1231). The router, called again in the same
       session, ended 64 iterations and a further call at 530 violations
       on nets that the ECO never touched (r12).
     - serious
     - New and resized cells keep a free site on either side. The ECO route
       stops at twelve iterations, is never called again in a session, and
       the stage stops without writing its database on any violation.
     - ECO stage of r13: no pin lost its access, and the route of its 121
       nets ended clean at its fifth iteration
   * - X15
     - The router also moves wires of nets that the ECO did not drop. In
       r13 the window's 80-load select net gained 2% of resistance beside
       new hold buffers, and the window's select paths fell from 0.0 ps
       after the ECO's swaps to -21.1 ps; its hold buffers, repaired to
       +2 ps on their global routes, read -2.45 ps once routed.
     - serious
     - The ECO runs in up to three rounds, each on a fresh extraction. A
       round that meets timing by threshold swaps writes the final
       database; one that must route writes its own for the next round.
       Hold buffers are repaired with a 5 ps margin.
     - clean-checkout run r14: the first round routed its changes clean,
       and the second read setup +0.5 ps and hold +1.2 ps on a fresh
       extraction and had nothing to repair (``runs/r14_clean_checkout.rst``);
       rounds 2 and 3 tried on r13's first round (``runs/r13_clean_checkout.rst``)
   * - X16
     - The tree's clustering left ``u_regs.irq``, placed at the west edge
       beside its pin, on a leaf net 69 um from its driver: 63.4 ps of clock
       pin slew at TT against 60 in r13.
     - serious
     - Every register farther than 55 um from its clock driver gets a
       buffer of its own beside it.
     - clean-checkout run r14: nine registers and clock gates got their
       own buffer, and the worst clock pin slew at TT was 57.99 ps at
       ``u_xbar.config_llrs[5]`` (``u_regs.irq`` no longer the worst)
   * - X17
     - The ECO's hold repair reports its margin met on estimates for the
       nets it changed, which lose their extracted parasitics. On r13's
       first-round database the path ``u_writer_g0.in_tone[3]`` to
       ``gen_lane[1].lane_value[3]`` read -2.5 ps at FF; the second round's
       repair put no cell on it, and routed again it read -3.1 ps, so the
       third round stopped. On the second-round database the repair again
       reported +5.0 ps with no cell on that path or on ``lane_value[6]``.
     - serious
     - The hold misses under the 5 ps margin are read on the extracted
       wires before any change. After the repair, each that has no new cell
       on its worst hold path gets RVT BUFx2 delays (about 10 ps each) for
       its miss at the first input pin, from the endpoint back, whose setup
       paths have 40 ps to spare; an endpoint with no such pin stops the
       stage, and the next round judges the delays on extracted wires.
     - ECO stage of r14: the repair reported its margin met, and 65
       endpoints that had missed it had no new cell on their path; the
       stage delayed them, and the second round read hold +1.2 ps. On r13's second-round
       database: with the repair, 2 delays (at the D pins of
       ``lane_value[3]`` and ``[6]``); with the repair left out, 12 delays
       for the 12 endpoints under the margin
   * - X18
     - optimize_mirroring flipped six stacked ``axi_aclk`` balance buffers
       between two runs of the tree stage on byte-identical placements (r13
       against the working checkout), so the tree stage did not repeat.
     - minor
     - The balance buffers are locked around optimize_mirroring and keep
       the orientation that legalization gave them.
     - a trial on the tree database (a locked buffer forced to R180 kept it
       while 35,138 cells were mirrored). The placement's own
       ``optimize_mirroring`` also broke one tie differently in r14 (one
       NAND2 of 104,452 cells, N against FN), which stays open
   * - X19
     - A START whose write handshake falls in the second of the two AXI
       cycles between the fall of ``axi_aresetn`` and the domain's entry
       into reset started the core with zero shadows: the core loaded them
       from the AXI registers three ``clk`` edges after the handshake, one
       after the reset had cleared them. Case ``small``: STATUS read 0x11
       (busy, format_err), none of its 174 words came, and the block stayed
       busy until CTRL.abort.
     - serious
     - The shadows, the START check and the values used at start load at
       the AXI edge after the handshake, before the reset can clear the
       registers, and a START that finds the core busy after that edge
       leaves them alone (the plan's clock section, the Interface
       specification's START rule).
     - run ``reset_axi +then=x19_start_axi_reset``: handshakes 6, 4 and 2
       ``clk`` edges before the entry edge each give every word and
       STATUS.done (case ``small``, and 4 and 2 again with case ``mix5``,
       four RUs on four segments), and one at the entry edge is lost with
       the reset
   * - X20
     - One error flag per RU covered the whole repetition store, so both
       flush words of a codeword took ``dec_err`` when any held or combined
       LLR came from a lost symbol. With one RU on two segments, N_BPSCS 12,
       and codeword 1's hold piece in symbols 15 to 17 and repeat piece in
       29 and 30, a loss of symbol 15, 17, 29 or 30 flagged a flush word
       whose positions hold no lost LLR.
     - serious
     - The flag is kept per RU and store half, set from the halves that
       each hold or combine word writes; each flush word takes its own
       half's flag.
     - run ``overrun +then=x20_flush_err``: cases ``flush_err_15``,
       ``_16``, ``_17``, ``_29`` and ``_30``, each symbol lost on one
       segment alone, every word and ``dec_err`` against the model
   * - X21
     - The ECO route of r16 stopped at the start of its third iteration on
       DRT-1231: the scan input of
       ``u_writer_g0.gen_lane[3].lane_value[31]`` had no access point in
       the router's worker. The endpoint was not one that the ECO named,
       and every new or resized cell kept the free site of X14 on either
       side. No new or resized cell stood within 3 um of the flop, and the
       net of its scan input kept its wires: the router had taken up a
       net that the ECO did not drop.
     - serious
     - A round whose router stops on DRT-1231 writes the net of the
       pin to a drop file and runs again in a fresh session
       (``flow/eco_rounds.sh``), which drops that net's wires as well; up
       to three attempts a round, and any other failure stops the stage.
       The router is still never called twice in one session (X14).
     - ``tests/eco_rounds_test.sh`` (the driver's decisions with a
       stand-in for OpenROAD; it fails with a driver that retries every
       failure), and the look-up of the pin's net read ``_005253_`` from
       r16's error line on r16's routed database. Run r17: the first round
       lost the same pin as r16, the second attempt dropped its net and
       passed that point, then lost the D input of
       ``u_finisher.lane_upper[21]``, and the third attempt routed clean
       (``runs/r17_clean_checkout.rst``). Run r18: the first round lost
       the scan input of ``u_writer_g0.gen_lane[1].lane_value[52]`` and
       routed clean in the second attempt; a trial of r18's second round
       with X23's mend, routing three nets with no cell moved, lost the
       scan enable of ``u_writer_g3.gen_lane[1].lane_value[92]``, so the
       losses do not come from the ECO's placement
       (``runs/r18_clean_checkout.rst``). The trial of the second X23
       mend on r19's routed database and the first round of run r20 lost
       r18's pin again and routed clean in the next attempt; r20 ended in
       SIGNOFF PASS (``runs/r20_clean_checkout.rst``). Open: each attempt
       costs 40 to 57 minutes, how many pins a round can lose is not
       bounded, and why this pin loses its access point was not traced
   * - X22
     - In r17 the ECO's second round found 38 slew misses, up to 351.2 ps
       against 320 ps, at the loads of ``net9995``, whose driver
       ``place9996`` (``BUFx10``) stands 70 to 73 um from its 57 loads.
       Four of them had read 320.05 to 320.27 ps before the first round,
       whose swap to SLVT cleared them; after the first round's route
       they were worse with the SLVT driver. The slew is the wire's (the
       driver's own output slew is under 40 ps). The ECO mends slew only
       by threshold swaps of drivers, so no round could end within the
       limits.
     - serious
     - The earlier stages' slew repair had no margin, so a long net could
       be left at the limit for the ECO, and the ECO could not buffer a
       net. At global route the estimate read 289.3 ps where the
       extraction after the detailed route read 320.3 ps. Two mends: the
       global-route stage repairs slew with a 15% margin
       (``repair_design -slew_margin 15``), and an ECO round whose swaps
       leave a net over its slew limit puts a ``BUFx6f`` at the centre of
       that net's loads, ahead of its timing repair, and routes it. Trial
       of the first, the global-route stage alone on r17's tree: 26 slew
       misses at the margin's 272 ps, 35 buffers on 19 nets, ``net9995``
       buffered by its loads (152.5 ps estimated), stage result -33.5 /
       -1,131 ps against r17's -32.4 / -908. Trial of the second, r17's
       second round on its own input up to the route: ``net9995`` buffered
       at (150.4, 140.7) um, its loads at 62 to 121 ps on the estimate,
       no slew miss left, setup +3.05 ps after one resize, hold +5.0 ps;
       the trial stopped before the route.
     - clean-checkout run r18 (``runs/r18_clean_checkout.rst``): the
       global route's margin put 35 buffers on 19 nets, as in the trial;
       the ECO's first round still found 51 slew misses on the
       extraction, on two nets of 80 and 87 loads, and buffered both; its
       second round read no slew miss, and sign-off's electrical check
       passed (worst slew 305.5 ps at SS against 320 ps)
   * - X23
     - In r18 the ECO's second round met timing by one threshold swap
       (``_097662_``, ``NAND2x1`` RVT to SLVT) and wrote the final
       database, on the rule that a swap keeps every wire. It does not:
       ``repair_timing`` run with the incremental global router dropped
       the wires of all three nets of the swapped cell (``_037553_``,
       ``_037554_``, ``net12808``), and sign-off's routing, LVS and
       parasitics checks found them open. Read again outside the flow on
       the round's input, ``replace_cell`` alone kept the wires, and the
       round's ``repair_timing -sequence vt_swap`` dropped them. A round
       that routes afterwards routes every net without wires, so such
       nets come out routed (r18's ``6_eco_1.odb`` has none without a
       wire; whether the first round's swaps had dropped wires too was
       not traced); only a round that ends on swaps alone leaves them
       open.
     - serious
     - A round whose swaps meet timing counts the signal nets without a
       wire; if there are any, it routes them with no other change and
       the next round judges them on a fresh extraction, so the stage now
       has four rounds. Every routed round, the round that keeps its
       input, and the final stage stop on a signal net without a wire
       (``check_wired_nets`` in ``flow/route_check.tcl``), which failed on
       r18's ``6_eco.odb`` (3 nets) and passed on its ``6_eco_1.odb``.
       ``tests/eco_rounds_test.sh`` has a case for the fourth round.
       Trial outside the flow on r18's second round: it found the three
       nets and routed them (clean in the second attempt, X21), a third
       round kept that database, and ``signoff`` passed routing, LVS,
       parasitics, slack, electrical, clocks and corners on it (setup
       +0.71 ps, hold +1.36 ps; the other checks not run). Run r19 showed
       the same loss in a first round: 870 nets to route and 2,789
       without wires, the rest being the nets of its 865 swapped cells.
       A probe on r19's routed database: ``replace_cell`` kept the wires
       with the incremental router running or stopped, while
       ``repair_timing`` dropped them with it running (234 nets after
       three swaps and one repair pass) and crashed in the router's
       callback with it stopped. Second mend: a session of its own
       (``ECO_PLAN=1``, run by ``flow/eco_rounds.sh`` ahead of each round)
       lets ``repair_timing`` pick the setup swaps and writes them to a
       file, and the round makes them by ``replace_cell`` before its
       incremental router starts; every swap must keep its cell's routing
       shapes (``check_swap_shapes``; the kit's flavours differ only in
       their implant layers), and the round stops if the swaps leave a
       net without a wire. The driver stops on a missing plan
       (``tests/eco_rounds_test.sh``, a ninth case).
       ``tests/swap_shapes_test.tcl`` swaps every cell of the kit to
       each other flavour and fails on two planted swaps to cells with
       other shapes. The route of the unwired nets alone stays, for a net
       that loses its wires all the same.
     - ``runs/r18_clean_checkout.rst``, ``runs/r19_clean_checkout.rst``;
       clean-checkout run r20 (``runs/r20_clean_checkout.rst``): the first
       round's plan picked 152 swaps and the round made them, routed 913
       nets and 133 more found without a wire (which step left them was
       not traced), the second round had nothing to repair, and sign-off's
       routing, LVS and parasitics checks passed in SIGNOFF PASS

End of PPDU
-----------

Run ``x9_end_edge`` takes a START, and separately an abort, at each edge
from 8 edges before to 5 edges after the end of the small case's PPDU. The
edge of the write is moved one clk cycle at a time by moving the last
symbol's tones, because AXI writes are taken on every second clk edge only.
A STATUS read taken with each write gives the end edge: the last edge at
which STATUS reads busy.

The specification does not give the latency from a CTRL write to its
detection in the core, so the run derives it from the ports. A STATUS read
placed at each even distance after a request bounds the edge at which busy
changes. For the abort, the last word presented after an abort in
mid-stream gives a lower bound as well, because with ``dec_ready`` high a
word reaches the port 5 edges after its last read issue. Where the bounds
put the detection on one side of the end edge, the run checks the specified
outcome. It also checks that every outcome is an allowed one, that each
request changes outcome exactly once over the window, and that no word of
the PPDU reaches the port after the end edge. The last word comes 2 edges
before it. With the pipeline drain removed from the end of the PPDU, the end
edge moves 3 edges ahead of the last word and the run fails.

.. list-table::
   :header-rows: 1

   * - Request
     - Detection after the write
     - Last write with the early outcome
     - Result
   * - START
     - 2 to 3 edges
     - 3 edges before the end edge (refused); a START detected at the end
       edge is refused
     - met
   * - CTRL.abort
     - 1 edge
     - 2 edges before the end edge (PPDU ended); an abort detected at the
       end edge finds the PPDU done
     - met

On the frozen RTL of commit 52cc015 the abort row read 1 edge before the end
edge, because an abort detected at the end edge ended the PPDU without
STATUS.done.

Reset matrix
------------

Every reset pulse in these runs has its minimum length (16 ``clk`` cycles of
``rst_n``, 8 ``axi_aclk`` cycles of ``axi_aresetn``). The table names the run
that covers each case. The random state is reached by activity at the
ports (tones with random valid and first flags, decoder stalls, START,
abort, STATUS clears and reads); flip-flops are not randomized at power-up
in these runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - ``rst_n`` alone
     - ``axi_aresetn`` alone
     - both
   * - from random activity, at a random edge
     - ``x4_reset_matrix``
     - ``x4_reset_matrix``
     - ``x4_reset_matrix``
   * - in mid-traffic of a checked PPDU, after a random word and edge
     - ``reset_core``
     - ``reset_axi``
     - ``reset_both``
   * - pin falling at each edge of a write (AW alone, W, B held two cycles)
     - ``x4_reset_matrix``
     - ``x4_reset_matrix``
     - ``x4_reset_matrix``, ``reset_both`` (three points, B held)
   * - pin falling at each edge of a read (AR, R held two cycles)
     - ``x4_reset_matrix``
     - ``x4_reset_matrix``
     - ``x4_reset_matrix``
   * - START crossing to ``clk``
     - ``x7_start_reset`` (each edge from 4 before entry to 4 after, and
       from 4 before exit to 1 after)
     - ``x4_reset_matrix`` (pin falling 1 to 6 edges after the START)
     - ``x4_reset_matrix`` (as for ``axi_aresetn``)
   * - STATUS clear crossing to ``clk``
     - \-
     - ``x4_reset_matrix`` (pin falling 1 to 6 edges after the clear)
     - \-
   * - core status and ``irq`` crossing to ``axi_aclk``
     - ``x4_reset_matrix`` (pin falling from 5 edges before to 2 after a
       STATUS read)
     - \-
     - \-
   * - first access from the edge the domain leaves reset
     - ``x4_reset_matrix``, ``reset_core`` (STATUS read);
       ``x7_start_reset`` (START)
     - ``x4_reset_matrix`` (write and read back), ``reset_axi``
     - ``x4_reset_matrix``, ``reset_both``

A STATUS read taken at the edge at which the core enters reset may return
the old bits or zero. One edge before, the run expects the old bits, and one
edge after, zero.

Each of the three runs was seen to fail on a shifted input:
``+x7_shift=-2`` takes the START at the exit edge two edges early, and the
run reports a lost START where it expects the PPDU to start.
``+x9_shift=2`` takes every write two edges late, and the run reports a
START started and an abort that found the PPDU done against the bounds.
``+x4_shift=-2`` drops every reset pin two edges early, and the run reports
STATUS reads of zero and a START lost where the old bits and a running PPDU
are expected.
