# Batken-RUDP

Batken-RUDP is the multi-RU receive deparser of a 2x2 Wi-Fi 7 client
baseband. It takes one tone of LLRs per cycle on each of four 80 MHz segment
ports, stores each OFDM symbol in sixteen 256x256 SRAM pages, and presents the
LDPC decoder with one 48-LLR word per cycle in codeword order, with
shortening, puncturing and repetition resolved and codewords of up to four
RUs interleaved by tag. It is one flat block, `rudp`, in ASAP7 at 1.2 GHz,
configured over AXI4-Lite.

![Routed design](runs/r20_route.png)

The picture is the final database of run r20 (pages in blue, flops yellow,
logic green, buffers orange, clock gates magenta, pins red on the south and
west edges).

The design is **signed off on run r20** (release 1.2.1): `make signoff
RECORD=1`, run as one command in a fresh clone of commit 998cbe0 with an
empty `build/`, rebuilt the layout from RTL to GDS in 4 hours 32 minutes,
passed all ten of the project's own checks and ended in SIGNOFF PASS for
`rudp` (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults
and record had nothing to judge). `runs/signoff.csv` is that run's record
(`runs/r20_clean_checkout.rst`). Release 1.2.1 has the ports, registers
and function of release 1.2 with two faults of 1.2 mended (below).

## Targets and results

All figures are from run r20 (commit 998cbe0): `make signoff RECORD=1` from
a clean checkout and the whole `signoff` run on its final database, unless
another source is named. Timing, power and IR drop rest on the pages'
typical-only view and are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| core clock, SS, setup | 833 ps, no violation | +2.29 ps worst (`u_window.place_select[23]` to `u_window.window[439]`) | `signoff` slack |
| hold, FF / TT / SS, both modes | no violation | func +2.1 / +6.3 / +4.7 ps; shift +2.1 / +6.3 / +4.7 ps | `signoff` slack |
| setup, shift mode, SS | no violation | +2.88 ns (`scan_en` to a scan enable pin) | `signoff` slack |
| full-band symbol drain (`symbol_cycles`) | at most 2,000 cycles | 1,984 | bench run `workload` |
| read issue to decoder port, every page | at most 6 cycles | 5 on all sixteen pages, RTL and final netlist | `make latency` in `make signoff` |
| cell count | 100,000 ceiling | 91,048 after synthesis as `signoff` counts them (91,064 in the synthesis report); 101,815 placed with hold buffers, without fill and taps | `signoff` size, placement |
| outline | frozen die, at most 117,860 um2 | 483.408 x 243.810 um (117,860 um2) | `signoff` goals, layout check |
| starting utilization | 48% | 48.18% in the frozen core (50.48% placed at the end) | layout check, floorplan report |
| SLVT share of cells | at most 32% | 7.0% of the placed cells | layout check |
| pins | south and west only, in bus order | south 768 on M5, west 145 on M4, order as planned | layout check |
| scan | chains of at most 1,000 flops, one clock each, no synchronizer at an end | 16 chains of 12,078 flops, longest 787; flush passes on the final netlist | `make scan-sim`, layout check |
| clock pin slew at TT | at most 60 ps | 54.60 ps (`u_finisher.g_store[3].llr[8]`) | `signoff` clocks |
| port registers at the mean arrival | within 5% of the period | 39.6 ps of 41.7 (`clk`), 14.3 of 83.3 (`axi_aclk`), at SS | `signoff` clocks |
| signal slew and capacitance | Liberty limits | met; worst slew 306.9 ps at SS against 320 ps | `signoff` electrical |
| signal layers | M2 to M7 | met, 814,044 um of wire, no open, short or rule violation | `signoff` routing |
| static IR drop | at most 3% per rail | VDD 1.40%, VSS 1.64% | `signoff` ir |
| power | reported | 216.5 mW at TT on the workload (estimate) | `signoff` power |
| DRC, LVS, antennas | clean | DRC clean on the 245 windows drawn, LVS clean; the kit has no antenna rules | `signoff` drc, lvs |
| equivalence, gate-level bench | clean | both pass (scan held off) | `signoff` equiv, gatesim |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.16% lines, 98.70% branches; 30 of 30 and 19 of 20 (the same survivor as 1.2) | `signoff` coverage, mutants |

The run record `runs/r20_clean_checkout.rst` gives the stages, the ECO
rounds and the sign-off lines; `runs/r08_closure.rst` gives the design of
the tree and the ECO stage.

## Release 1.2.1

Release 1.2.1 mends two faults of release 1.2 at the ports, in one layout
built again from the RTL. It has 1.2's ports and registers.

- A START whose write handshake fell in the two AXI cycles between the fall
  of `axi_aresetn` and the AXI domain's entry into reset started a PPDU that
  never ended, because the core loaded its shadows from registers that the
  reset had already cleared. The shadows, the START check and the values
  used at start now load at the AXI edge after the handshake (review row
  X19).
- A flush word took `dec_err` when any held or repeated LLR of its codeword
  came from a lost symbol. The flag is now kept per half of the repetition
  store, so each flush word is flagged by its own positions (X20).
- The bench runs `reset_axi +then=x19_start_axi_reset` and `overrun
  +then=x20_flush_err` failed on release 1.2's RTL and pass on 1.2.1's.
  `reset_both` also resets in test mode, and `tb/run_bench.sh` runs exactly
  the sign-off bench's runs from `design.json`.
- The Interface specification gives the edges at which CTRL writes are
  detected, at which the last turn ends, the words after an abort, the
  release of a copy that no RU reads, and the effect of an eighth loss.

Against release 1.2 the flow changes only in its ECO and global route,
for faults that the runs on 1.2.1's RTL met (review rows X21 to X23):

- A round whose router loses a pin's access point (DRT-1231) runs again in
  a fresh session with that pin's net dropped as well, up to three
  attempts (X21).
- The global route repairs slew with a 15% margin, and an ECO round
  buffers a net that its threshold swaps leave over the slew limit (X22).
- The ECO's setup swaps are picked by `repair_timing` in a session of
  their own and made by `replace_cell` before the round's incremental
  global router starts, so that they keep their nets' wires; each swap
  must keep its cell's routing shapes. A round that still leaves a signal
  net without a wire routes it, and every routed round, the kept round and
  the final stage stop on such a net (X23).

Release 1.2.1 is tagged `v1.2.1` on the commit that adds run r20's record,
`runs/signoff.csv` and these documents to commit 998cbe0, whose RTL,
constraints and flow built r20 (RTL and constraints of 1bc4d36, flow of
2d7ff6a). The Integration guide's clock figures and the port delays
derived from them are r20's. Runs r15 to r19 on the same RTL stopped
before a sign-off or failed it; each has its record in `runs/`. Every ECO
that a layout of this project used is the flow's own stage: no ECO script
or metal patch lies outside the flow.

Release 1.2.1 is commit 3d7ccee (tag `v1.2.1`). In r20's checkout, brought
to 3d7ccee (records and documents only, so `make` had no stage to redo),
`signoff run signoff/rudp.toml --release`, run alone, ended in SIGNOFF
PASS for `rudp`: 28 checks passed, none open (lock, frozen, antenna,
rebuilt, levels and faults had nothing to judge), and the record check
found the figures of `runs/signoff.csv` again (16 of 16 items). It took
16.5 minutes.

## Release 1.2

Release 1.2 is tagged `v1.2` on the commit that adds run r14's record,
`runs/signoff.csv` and these documents to commit 80ea328, whose RTL,
constraints and flow built r14. Against release 1.1 it changes:

- RTL, with the ports and function of 1.1: the START check and START
  loads computed on `axi_aclk` into a start image, and the AXI4-Lite
  addresses registered at the edge that raises ready (review rows X11 and
  X12, table of changes below).
- Synthesis sorts the design after `splitnets`, so that the netlist does
  not depend on the checkout's path: r13 and r14, two clean checkouts,
  synthesized byte-identical netlists.
- `scan_en` is timed in the shift mode (X13).
- The ECO keeps pin access and stops on a failed route (X14), works in
  rounds on fresh extractions (X15) and delays the hold paths that its
  repair leaves (X17); the tree gives far registers a buffer of their own
  (X16) and holds the balance buffers through mirroring (X18).

Release 1.2 is commit 333c3f4 (tag `v1.2`). In r14's checkout, brought to
333c3f4 (records and documents only, so `make` had no stage to redo):

- `signoff run signoff/rudp.toml --release`, run alone, ended in SIGNOFF
  PASS for `rudp`: 28 checks passed, none open (lock, frozen, antenna,
  rebuilt, levels and faults had nothing to judge), and the record check
  found the figures of `runs/signoff.csv` again (16 of 16 items). It took
  21.5 minutes.

## Release 1.1

Release 1.1 is commit e74cf7f (tag `v1.1`), with run r11 as its layout.
Its RTL, constraints and flow are those of commit 13b6050, at which
`make signoff RECORD=1` ran from a clean checkout with an empty `build/`
(run r11) and ended in SIGNOFF PASS with all ten of the project's own
checks passing; e74cf7f adds only r11's record, `runs/signoff.csv` and the
documents. In the same checkout at e74cf7f:

- `signoff run signoff/rudp.toml --release` ended in SIGNOFF PASS for
  `rudp`: 29 checks passed, none open (frozen, antenna, rebuilt, levels and
  faults had nothing to judge), and the record check found the figures of
  `runs/signoff.csv` again.
- `make signoff` rebuilt no stage, since no stage's inputs had changed,
  and its project checks passed again; its `signoff` run, made beside the
  release run, lost the routing rule check to the kernel's out-of-memory
  killer (`openroad exited with -9`) and so ended in SIGNOFF FAIL with 28
  checks passed. `signoff run --only routing` alone on the same database
  afterwards passed (6 of 6 items).
- A DRC run with `--seed 1` drew another 245 windows and passed.

The deliverables and how you build each:

| Deliverable | Where | Built by |
|---|---|---|
| RTL | `rtl/` | |
| constraints by mode | `constraints/rudp_func.sdc`, `constraints/rudp_shift.sdc` | |
| pin order | Interface specification, "Pin order"; `flow/pins.tcl` | `make floorplan` |
| flow | `flow/`, `Makefile` | `make gds` (all stages) |
| routed database and GDS | `build/flow/6_final.odb`, `6_final.gds` | `make gds` |
| hand-off views | LEF abstract, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, stand-alone SDC per corner, in `build/flow/views/` | `make views` |
| macro record | `doc/macros.rst` with `doc/macro_table.rst` | `make macro-record` |
| per-page read latency table | the plan, "Read latency per page" | `make latency` |
| integration guide | `doc/integration.rst` | |

`make signoff` runs every stage whose inputs changed, then the project's
own checks and the whole `signoff` run. The hand-off views of release 1.1
were built and read back by it in the clean checkout of run r11.

A clean checkout of release 1.1 does not rebuild that result. Run r12,
`make signoff` in a fresh clone of 4551362 (the RTL, constraints and flow
of `v1.1`), synthesized another netlist and stopped in the ECO, whose
router lost a pin's access point and then ended at 530 violations
(`runs/r12_rebuild_1_1.rst`). The first candidate of release 1.2, commit
5ed1251, ended in SIGNOFF FAIL from its clean checkout, run r13 (setup
-21.1 ps, hold -2.45 ps, clock pin slew 63.4 ps at TT;
`runs/r13_clean_checkout.rst`). Release 1.1's figures were those of r11:
setup +0.08 ps, hold +1.1 ps at FF, clock pin slew 58.97 ps, 92,889
synthesized cells, 845,017 um of wire, 218.1 mW, IR drop 2.08% (VSS).

Release 1.0 (commit 0cde36f, tag `v1.0`) had run r08 as its layout, built
in a working folder, and its release run passed on r08's database; a clean
checkout of 0cde36f (run r09) did not rebuild a passing layout.

## What is closed and what is open

Closed:
- Interface specification (`doc/interface.rst`), with the repetition bound
  of the LDPC encoding process generated into it
  (`model/repetition_bound.py`), the plan (`doc/plan.rst`) and the review
  table (`doc/design_review.rst`), which names the test or run for each row.
- Reference model (`model/rudp_model.py`) and the generator of the test
  cases in `tests/cases/`.
- The RTL, with the project's own SRAM simulation model
  (`tb/models/fakeram7_256x256.sv`), including MRUs with unequal subblocks
  (review row X3) and the fixes of review rows X7 and X9.
- The self-checking testbench (`tb/rudp_tb.sv`): the sign-off bench's twelve
  runs, which chain the runs for review rows X4 (reset matrix), X7, X9, X19
  and X20, and which `tb/run_bench.sh` runs the same way. On 1bc4d36's RTL:
  99.16% of lines, 98.70% of branches, 30 of 30 mutants and 19 of 20
  control mutants caught (the survivor is a context save that is always
  overwritten before it is read).
- The per-page read latency check (review row X8, `make latency`): every
  page takes 5 cycles from read issue to the decoder port register on the
  RTL and the final netlist, and the check fails on two flops planted ahead
  of the port register.
- The flow from RTL to GDS in `flow/`, with the frozen outline, scan chains
  ordered along the clock tree after it is built, a scripted ECO stage on
  the extracted routed design, and the hand-off views with their read-back
  (`make views`): LEF abstract, Liberty at SS, TT and FF, netlists with and
  without supplies, SPEF, and a stand-alone SDC per corner.
- The integration guide (`doc/integration.rst`) and the page placement
  record (`doc/macros.rst`, with a table written from the final database).
- The rebuild of release 1.1 from a clean checkout, run r11: `make signoff`
  from an empty `build/` ended in SIGNOFF PASS with every project check
  passing, including the hand-off views built and read back from that
  checkout.
- The rebuild of release 1.2 from a clean checkout, run r14: `make
  signoff` from an empty `build/` ended in SIGNOFF PASS with every project
  check passing (`runs/r14_clean_checkout.rst`).
- The rebuild of release 1.2.1 from a clean checkout, run r20: `make
  signoff` from an empty `build/` ended in SIGNOFF PASS with every project
  check passing (`runs/r20_clean_checkout.rst`).
- The ECO's threshold swaps keep their nets' wires (review row X23): in
  r20 they are picked in a plan session and made before the round's
  router starts, a round routes every signal net that it finds without a
  wire, and sign-off's routing, LVS and parasitics checks passed.
- Repeatable synthesis: `flow/synth.tcl` sorts the design after
  `splitnets`, which added its wires in the order of their memory
  addresses. Four syntheses at four checkout paths, r13's clean and
  working checkouts, and the clean checkouts of r13 and r14 gave
  byte-identical netlists; floorplan and grid repeated byte for byte at 8
  threads (`runs/r13_clean_checkout.rst`, `runs/r14_clean_checkout.rst`).
- The ECO (review rows X14, X15, X17): in r14 its first round routed 603
  nets clean and its second round, on a fresh extraction, had nothing to
  repair.
- The configuration and AXI address paths (review rows X11 and X12): no
  such path was among the worst at any stage of r13, where they had decided
  setup in r08, r09, r11 and r12.
- `scan_en` is timed in the shift mode (review row X13), and in r13 no miss
  in either mode starts at it.
- A START taken in the two AXI cycles before the AXI domain enters reset
  runs its PPDU from the configuration at its handshake (review row X19),
  and each flush word's `dec_err` comes from its own positions (X20). Each
  bench run that covers them failed on release 1.2's RTL.
- The Interface specification's rules for the detection edges of CTRL
  writes, the end of the last turn, the words after an abort, the release
  of a copy that no RU reads and an eighth loss were measured on the RTL
  with a probe bench, which is not kept.


Open:
- The ECO's router loses a pin's access point (X21) in the first attempt
  of its first routed round: r16, r17, r18 and r20, and the trials on
  r18's second round and r19's routed database. r18, r20 and the r19
  trial lost the same pin, the scan input of
  `u_writer_g0.gen_lane[1].lane_value[52]`, which no round touched. The
  retry routes it in the next attempt, but each lost attempt costs 40 to
  57 minutes (49 in r20), how many a round can lose is not bounded, and
  why that pin loses its access point was not traced.
- In r20's first ECO round 133 signal nets had no wire beyond the 912
  that the round dropped; the round routed them, and which step left them
  was not traced.
- A clean-checkout `make signoff` takes most of a working period: r20
  took 4 hours 32 minutes, r18 4 hours 12, both with one lost pin; r19's
  machine ran every stage 1.4 to 1.9 times as long.
- The flow does not repeat byte for byte between runs at a fixed thread
  count from the tree stage on: the tree's last legalization mirrored
  39,133, 39,131 and 39,130 cells in r18, r19 and r20, global route ended
  at -33.5 ps in r18 and r19 and at -29.2 ps in r20, and the detailed
  route differed from its first iteration on. The placement's
  `optimize_mirroring` also turned one cell the other way in r14 than in
  r13.
- Closure has little margin: r20 passed setup at SS by 2.29 ps, hold at FF
  by 2.1 ps, and the latest `clk` port register at SS is 39.6 ps after the
  mean against 41.7 allowed. The `clk` registers spread over 124 ps at SS
  (r14: 75 ps): the buffers beside far registers (X16) make them later,
  and the flow's leaf balancing leaves a tail of one register in twenty
  up to 76 ps after the rest (`runs/r16_clean_checkout.rst`).
- The first ECO rounds of r15 to r20 read setup of -33 to -56 ps on the
  window's select paths (r14: -15.8) before their swaps.
- The ECO's hold repair reports its margin met while endpoints that missed
  it have no new cell on their paths (145 in r20's first round, 65 in r14); the flow delays them
  itself (X17). Why the repair leaves them was not traced.
- `dec_ready` into the address generators and the window's select
  registers decide setup at SS, with the capture clocks 87 to 90 ps
  earlier than the register that the port budgets count from (r13).
- The `clk` tree is 516 to 584 ps deep at SS after extraction in r13, about
  67% of the period. The flow balances gated groups and leaves by delay
  buffers on placement estimates; a tree designed around the clock gates,
  with the lane gates cloned near their enable logic, is not built.
- Hold buffers are 7,573 of r20's 101,815 placed cells (7.4%; r14 9.5%,
  r08 7.5%), counted in the database by `make hold-count`, not the few
  percent aimed at. The count that `repair_timing` prints is lower than
  the database's (the ECO of r14 printed 9 and placed 236).
- Repetition longer than 96 LLRs per codeword is refused (review row X2).
  The LDPC encoding process repeats up to 1,916 bits per codeword (the
  Interface specification's table, from `model/repetition_bound.py`). The
  plan holds whole codewords in a seventeenth SRAM macro beside the
  finisher. That store was built in RTL with the X3 change (89,277 cells;
  bench, coverage and mutants passed) and placed in the frozen outline, and
  run r10 took it to global route with no overflow, at 50.42% starting
  utilization against the specified 48%, missing setup by 31.6 ps on
  `dec_ready` into the address generators (`runs/r10_store_floorplan.rst`).
  Neither the store RTL nor its placement is on main; they must be written
  again from the plan.
- Line coverage is 99.16% (1,066 of 1,075 lines), under release 1.2's
  99.17% (1,072 of 1,081). The same nine lines in the sequencer are
  unreached in both; the mend of X19 removed six reached lines. Branch
  coverage rose from 98.47% to 98.70% with the reset in test mode.
- The bench checks the end of the last turn (run `x9_end_edge`) only for a
  PPDU whose last codeword is followed by padding, and the START-before-reset
  trials (X19) only with the pin falling half a `clk` cycle before an
  `axi_aclk` edge. A word mismatch in the bench prints both words without
  naming the field that differs.
- DRC runs on the 245 of 1,225 windows that the command draws. A second
  draw (`--seed 1`) on r08's final database passed too; which windows the
  two draws share was not found. No second draw was made on r11, r13, r14
  or r20.
- Main after release 1.2.1 corrects one sentence of the Interface
  specification, "Decoder stream", End of PPDU: the last turn ends up to
  `WINDOW_LLRS` / 48 cycles after the last word's edge when padding
  follows (three with the delivered 144-slot window, four with 192 slots),
  where release 1.2.1 says three. The change is to the documents alone
  and has no signed-off release yet.

## RTL freeze and the changes after it

The RTL was frozen at commit 52cc015 with 88,769 synthesized cells, and the
outline of that freeze joined the specification's limits (die 483.408 x
243.810 um, core 479.088 x 239.490 um at (2.160, 2.160) um, die area at most
117,860 um2). The floorplan takes this outline from `flow/settings.tcl` and
the layout check reports the starting utilization in it against the
specified 48%. Eight changes were made after the freeze, each for a review
row or a run:

| Change | Reason | Cells after synthesis |
|---|---|---|
| finisher rotator selects, one register per four lanes | r06's worst setup path, a select register with 81 loads | 88,967 (r07) |
| proportional segment order for MRUs with unequal subblocks | review row X3 | 92,602 |
| a START at the first edge out of reset is lost; an abort at the done edge leaves STATUS.done set | review rows X7 and X9, misses of the bench runs `x7_start_reset` and `x9_end_edge` | 88,801 alone |
| one clock gate per stream half of each writer pack lane | r07, a lane gate clocked far ahead of its enable registers (-304 ps at the tree) | not synthesized alone |
| START check and START loads computed on `axi_aclk` into a start image, only registers crossing to `clk` | review row X11: these paths decided setup in r08, r09, r11 and r12 (-14.8 ps in r12 before its ECO) | 92,868 with the next change |
| AXI4-Lite addresses registered at the edge that raises ready | review row X12: `s_axi_awaddr` into the word clock gates and `s_axi_araddr` into the read data select (-10.4 and -8.0 ps before the ECOs of r12 and r11) | 92,868 with the change above |
| shadows, START check and START values loaded at the AXI edge after the START handshake | review row X19: a START just before an AXI reset started the core with cleared shadows | 91,064 with the next change |
| `dec_err` of flush words kept per RU and store half | review row X20: flush words flagged without a lost LLR in their positions | 91,064 with the change above |

Together they synthesize to 91,064 cells in the synthesis report (10,592
um2) at commit 1bc4d36, a starting utilization of 48.18% in the frozen core
(run r15's floorplan report).

## Using the repository

Tools: `signoff` (the project's sign-off command, installed on the machine),
Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 and the ASAP7 platform under `$FLOW_HOME`. `build/` holds every
result and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the integration checks (the test command) |
| `make model-test` | the reference model's self-test, the case files' check and the repetition table's check |
| `make cases` | writes `tests/cases/` from the reference model |
| `make repetition-table` | rewrites the repetition table in the Interface specification |
| `make bench` | `signoff` on the bench, coverage and mutants |
| `make xcheck` | four-state Icarus check that no control output is unknown after reset |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow, one stage at a time, each redone when its inputs change; `eco` repairs the last timing misses on the extracted routed design |
| `make check-floorplan` | floorplan, SLVT and scan targets on the placed database (`CHECK_DB` for another) |
| `make scan-sim` | shifts through every chain of the final netlist |
| `make latency` | times every page from read issue to the port register, in the RTL and the final netlist (`LATENCY_NETLIST`) |
| `make latency-fault` | the same with two flops planted ahead of the port register, expected to fail |
| `make early` | `signoff --early` on the placed database |
| `make signoff` | rebuilds to GDS, then runs the project's own checks and the whole `signoff` run |
| `make views` | the hand-off views of the final database, each read back (`make views-fault` for its planted faults) |
| `make macro-record` | the table of page placements from the final database |
| `make hold-count` | the hold buffers in a database (`COUNT_DB`, the final one by default) and their share of the cells |
| `make picture` | the layout picture of a database (`PICTURE_DB`) |

`make ci` runs the model test, the bench with coverage and mutants, the
four-state check, the per-page latency check on the RTL, the test of the
ECO stage's round driver with a stand-in for OpenROAD
(`tests/eco_rounds_test.sh`), the test of the ECO's swap shape check on
every cell of the kit (`tests/swap_shapes_test.sh`), the flow through placement (global placement without timing
feedback, in `build/ci`) with the floorplan and scan check and its three
planted faults, and `signoff --early`, and ends with a line of passed and
failed counts. `.ci/run` on commit 0497287, in a fresh clone with an empty home
folder, passed all eight steps in 794 s.
`.ci/run` installs what it needs and runs
`make ci`; from a fresh clone of commit e74cf7f (release 1.1) with an empty home folder it
passed all six steps in 1,038 s. On commit 4b9789a, in a fresh clone with
an empty home folder, its steps were run one by one and passed (model
test, four-state check, latency on the RTL, flow through placement with
its faults in 620 s, `signoff --early`); the bench step ran on b25d786,
whose RTL, bench and sign-off configuration are the same, and passed.

`make signoff` takes hours. After the stages it runs the scan shift test and
its planted fault, the layout check on the final database, the four-state
check, the hand-off views with their read-back and planted faults, the
per-page latency on the RTL and the final netlist with its planted fault,
`signoff run signoff/rudp.toml` (with `RECORD=1` it also writes
`runs/signoff.csv`) and the per-page read latency table from that run's bench
log, and ends with a line of passed and failed counts.

Runs, their figures and what each decided are in `runs/`.

