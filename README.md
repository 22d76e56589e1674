# Batken-RUDP

Batken-RUDP is the multi-RU receive deparser of a 2x2 Wi-Fi 7 client
baseband. It takes one tone of LLRs per cycle on each of four 80 MHz segment
ports, stores each OFDM symbol in sixteen 256x256 SRAM pages, and presents the
LDPC decoder with one 48-LLR word per cycle in codeword order, with
shortening, puncturing and repetition resolved and codewords of up to four
RUs interleaved by tag. It is one flat block, `rudp`, in ASAP7 at 1.2 GHz,
configured over AXI4-Lite.

![Routed design](runs/r14_route.png)

The picture is the final database of run r14 (pages in blue, flops yellow,
logic green, buffers orange, clock gates magenta, pins red on the south and
west edges).

The design is **signed off on run r14** (release 1.2): `make signoff
RECORD=1`, run as one command in a fresh clone of commit 80ea328 with an
empty `build/`, rebuilt the layout from RTL to GDS in 4 hours 8 minutes,
passed all ten of the project's own checks and ended in SIGNOFF PASS for
`rudp` (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults
and record had nothing to judge). `runs/signoff.csv` is that run's record
(`runs/r14_clean_checkout.rst`). Release 1.2 has the function of release
1.1; it makes the rebuild from a clean checkout dependable (below).

Release 1.2 has two faults at the ports, which main's RTL mends (review
rows X19 and X20; Release 1.2.1 below): a START whose write handshake
falls in the two AXI cycles before the AXI domain enters reset starts a
PPDU that never ends, and a flush word can take `dec_err` though none of
its LLRs came from a lost symbol. **Main's RTL is not signed off.** The
last finished layout is run r14 of commit 80ea328 (release 1.2), which has
both faults, and every figure below is r14's. No clean-checkout run on
main's RTL (runs r15 to r19, in `runs/README.rst`) has yet reached SIGNOFF
PASS.

## Targets and results

All figures are from run r14 (commit 80ea328): `make signoff RECORD=1` from
a clean checkout and the whole `signoff` run on its final database, unless
another source is named. Timing, power and IR drop rest on the pages'
typical-only view and are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| core clock, SS, setup | 833 ps, no violation | +0.55 ps worst (`u_window.place_select[31]` to `u_window.window[693]`) | `signoff` slack |
| hold, FF / TT / SS, both modes | no violation | func +1.5 / +4.5 / +4.8 ps; shift +3.5 / +7.6 / +6.8 ps | `signoff` slack |
| setup, shift mode, SS | no violation | +2.18 ns (`scan_en` to a scan enable pin) | `signoff` slack |
| full-band symbol drain (`symbol_cycles`) | at most 2,000 cycles | 1,984 | bench run `workload` |
| read issue to decoder port, every page | at most 6 cycles | 5 on all sixteen pages, RTL and final netlist | `make latency` in `make signoff` |
| cell count | 100,000 ceiling | 92,852 after synthesis as `signoff` counts them (92,868 in the synthesis report); 104,753 placed with hold buffers, without fill and taps | `signoff` size, `make hold-count` |
| outline | frozen die, at most 117,860 um2 | 483.408 x 243.810 um (117,860 um2) | `signoff` goals, layout check |
| starting utilization | 48% | 48.37% in the frozen core | layout check, floorplan report |
| SLVT share of cells | at most 32% | 6.7% of the placed cells | layout check |
| pins | south and west only, in bus order | south 768 on M5, west 145 on M4, order as planned | layout check |
| scan | chains of at most 1,000 flops, one clock each, no synchronizer at an end | 16 chains of 12,302 flops, longest 787; flush passes on the final netlist | `make scan-sim`, layout check |
| clock pin slew at TT | at most 60 ps | 57.99 ps (`u_xbar.config_llrs[5]`) | `signoff` clocks |
| port registers at the mean arrival | within 5% of the period | 31.3 ps of 41.7 (`clk`), 30.2 of 83.3 (`axi_aclk`), at SS | `signoff` clocks |
| signal slew and capacitance | Liberty limits | met; worst slew 304.9 ps at SS against 320 ps | `signoff` electrical |
| signal layers | M2 to M7 | met, 820,541 um of wire, no open, short or rule violation | `signoff` routing |
| static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.93% | `signoff` ir |
| power | reported | 216.4 mW at TT on the workload (estimate) | `signoff` power |
| DRC, LVS, antennas | clean | DRC clean on the 245 windows drawn, LVS clean; the kit has no antenna rules | `signoff` drc, lvs |
| equivalence, gate-level bench | clean | both pass (scan held off) | `signoff` equiv, gatesim |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.17% lines, 98.47% branches; 30 of 30 and 19 of 20 (the same survivor as 1.1) | `signoff` coverage, mutants |

The run record `runs/r14_clean_checkout.rst` gives the stages, the ECO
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

Release 1.2.1 is not tagged and has no signed-off layout. Its RTL, bench
and documents are on main from commit 1bc4d36 on. Where and why each run
on that RTL stopped is in its run record and in the run table
(`runs/README.rst`): the last, r19 of commit c3a99c1, was stopped in its
ECO because at its machine's pace it could not end within a working
period. The ECO's second X23 mend has run only in a trial outside the
flow, on r19's routed database (`runs/r19_clean_checkout.rst`): its
swaps kept their wires (929 nets to route, 929 without a wire), and its
first route attempt lost a pin's access point (X21). Every ECO that a layout of this
project used is the flow's own stage: no ECO script or metal patch lies
outside the flow.

On 1bc4d36's RTL the bench, coverage and mutants passed (`signoff run --only
design,bench,coverage,mutants`), with 91,064 cells in the synthesis report
and a starting utilization of 48.18% in the frozen core.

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
- Release 1.2.1 (review rows X19 and X20) has no signed-off layout. The
  integration guide's pin, supply and clock figures are still those of run
  r11; its pins and supply straps were read again on r15's grid database
  and are unchanged, but its clock figures need a final database.
- The ECO's router lost a pin's access point (X21) in the first attempt
  of every routed round from r16 on (the first rounds of r16, r17 and
  r18, and the X23 trial on r18's second round), on pins that the round
  did not touch; each loss costs a whole attempt, 45 to 57 minutes at
  r18's pace, and how many a round can lose is not bounded. A round that
  routes only its changed nets (the second X23 mend, trial on r19's
  routed database) lost one too, at the same pin as r18's trial
  (`u_writer_g0.gen_lane[1].lane_value[52]/SI`).
- A clean-checkout `make signoff` takes most of a working period: r18
  took 4 hours 12 minutes to the end of its `signoff` run, with one lost
  pin. r19 ran every stage 1.4 to 1.9 times as long on its machine and
  would have needed about 7 hours (estimate), so it was stopped.
- The detailed route does not repeat between runs at a fixed thread
  count: r18 and r19, from global routes with the same figures, differed
  from the first iteration on (27,215 and 27,193 violations), and the
  tree stage's last legalization mirrored 39,133 and 39,131 cells.
- The first ECO rounds of r15 to r19 read setup of about -38 to -55 ps on
  the window's select paths (r14: -15.8) and left about 200 hold
  endpoints to the delays of X17 (r14: 65).
- The `clk` registers after the tree spread over 130 ps at SS in r15 and
  r16 (r14: 67 ps): the flow's leaf balancing leaves nine registers in ten
  within 21 ps and a tail of one in twenty up to 76 ps later
  (`runs/r16_clean_checkout.rst`).
- Placement and the tree stage do not repeat byte for byte in every run:
  the placement's `optimize_mirroring` turned one NAND2 of 104,452 cells
  the other way in r14 than in r13 (the same netlist and reports), and the
  tree stage was not compared between two checkouts after the balance
  buffers were held (review row X18).
- Closure has little margin: r14 passed setup at SS by 0.55 ps, hold at FF
  by 1.5 ps and clock pin slew at TT by 2 ps (57.99 of 60). The buffers
  beside far registers (X16) made those registers up to 32 ps later than
  the latest register before them.
- The ECO's hold repair reports its margin met while endpoints that missed
  it have no new cell on their paths (65 in r14); the flow delays them
  itself (X17). Why the repair leaves them was not traced.
- `dec_ready` into the address generators and the window's select
  registers decide setup at SS, with the capture clocks 87 to 90 ps
  earlier than the register that the port budgets count from (r13).
- The `clk` tree is 516 to 584 ps deep at SS after extraction in r13, about
  67% of the period. The flow balances gated groups and leaves by delay
  buffers on placement estimates; a tree designed around the clock gates,
  with the lane gates cloned near their enable logic, is not built.
- Hold buffers are 9,330 of r11's 105,535 cells (8.8%; r08 7.5%), counted
  in the database by `make hold-count`, not the few percent aimed at. The
  count that `repair_timing` prints is lower than the database's (the
  ECO of r14 printed 9 and placed 236). r14's final database holds 9,900
  of 104,753 (9.5%); r13's tree inserted 1,063 more than r11's, which goes
  with the hold of `scan_en` that the flow now repairs.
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
  two draws share was not found. No second draw was made on r11, r13 or
  r14.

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
failed counts. The continuous integration run of `.ci/run` on commit
c3a99c1 passed in 943 s; the swap shape test came after it.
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

