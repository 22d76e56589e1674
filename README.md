# Batken-RUDP

Batken-RUDP is the multi-RU receive deparser of a 2x2 Wi-Fi 7 client
baseband. It takes one tone of LLRs per cycle on each of four 80 MHz segment
ports, stores each OFDM symbol in sixteen 256x256 SRAM pages, and presents the
LDPC decoder with one 48-LLR word per cycle in codeword order, with
shortening, puncturing and repetition resolved and codewords of up to four
RUs interleaved by tag. It is one flat block, `rudp`, in ASAP7 at 1.2 GHz,
configured over AXI4-Lite.

![Routed design](runs/route.png)

The picture is the final database of run r08 (pages in blue, flops yellow,
logic green, buffers orange, clock gates magenta, pins red on the south and
west edges).

The design is **signed off on run r08**: the whole `signoff` run on r08's
final database, after its ECO stage and with an empty `signoff/pending`,
ended in SIGNOFF PASS for `rudp`, and so did `signoff run signoff/rudp.toml
--release` on the same database at commit 0cde36f (29 checks passed, none
open). `make signoff` ran on that database as one command, and all of the
project's own checks passed. The layout is **not** yet rebuilt from a clean
checkout: run r09, `make signoff` in a fresh clone with an empty `build/`,
did not end in SIGNOFF PASS. Its ECO stage stopped on a torn global route
(RSZ-0074) after 2 hours 35 minutes. Resumed with the ECO stage changed, it
reached a final database with 470 violations that the ECO's router left
and the flow did not yet catch. `signoff` on its timing alone failed setup
by 2.4 ps (2 endpoints) and hold by up to 7.7 ps (34 endpoints at FF), and
`make signoff` was stopped during the project's own checks, before its
`signoff` run (`runs/r09_clean_checkout.rst`).

## Targets and results

All figures are from run r08 after its second ECO (flow of commit 9eb260d,
RTL unchanged since b639810) and the whole `signoff` run on its final
database, made by `make signoff`, unless another source is named.
Timing, power and IR drop rest on the pages' typical-only view and are
estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| core clock, SS, setup | 833 ps, no violation | +0.3 ps worst (`dec_ready` to the issue registers) | `signoff` slack |
| hold, FF / TT / SS, both modes | no violation | +1.0 / +4.6 / +11.7 ps | `signoff` slack |
| setup, shift mode, SS | no violation | +6.09 ns | `signoff` slack |
| full-band symbol drain (`symbol_cycles`) | at most 2,000 cycles | 1,984 | bench run `workload` |
| read issue to decoder port, every page | at most 6 cycles | 5 on all sixteen pages, RTL and final netlist | `make latency` in `make signoff` |
| cell count | 100,000 ceiling | 92,889 after synthesis; 103,776 placed without fill and taps | `signoff` size, layout check |
| outline | frozen die, at most 117,860 um2 | 483.408 x 243.810 um (117,860 um2) | `signoff` goals, layout check |
| starting utilization | 48% | 48.40% in the frozen core; 50.74% after scan, tree and repair | layout check |
| SLVT share of cells | at most 32% | 7.2% | layout check |
| pins | south and west only, in bus order | south 768 on M5, west 145 on M4, order as planned | layout check |
| scan | chains of at most 1,000 flops, one clock each, no synchronizer at an end | 16 chains, longest 817; flush passes on the final netlist | `make scan-sim`, layout check |
| clock pin slew at TT | at most 60 ps | 58.8 ps | `signoff` clocks |
| port registers at the mean arrival | within 5% of the period | 28.8 ps of 41.7 (`clk`), 18.7 of 83.3 (`axi_aclk`) | `signoff` clocks |
| signal slew and capacitance | Liberty limits | met; worst slew 310.9 ps at SS against 320 ps | `signoff` electrical |
| signal layers | M2 to M7 | met, 842,667 um of wire, no open, short or rule violation | `signoff` routing |
| static IR drop | at most 3% per rail | VDD 1.11%, VSS 1.55% | `signoff` ir |
| power | reported | 217.3 mW at TT on the workload (estimate) | `signoff` power |
| DRC, LVS, antennas | clean | DRC clean on the 245 windows drawn, LVS clean; the kit has no antenna rules | `signoff` drc, lvs |
| equivalence, gate-level bench | clean | both pass (scan held off) | `signoff` equiv, gatesim |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.16% lines, 98.45% branches; 30 of 30 and 19 of 20 | `signoff` coverage, mutants |

Clock insertion at SS is 549 ps for `clk` (507 to 580 ps over its
registers) and 590 ps for `axi_aclk`, and at FF 346 and 343 ps, from
`reports/final_clocks.txt` of r08. The run record `runs/r08_closure.rst`
gives the tree, the routing and the ECO.

## Release 1.0

Release 1.0 is commit 0cde36f (tag `v1.0`), with run r08 as its layout.
At that commit `signoff run signoff/rudp.toml --release` on r08's final
database ended in SIGNOFF PASS for `rudp`: 29 checks passed, none open, and
frozen, antenna, rebuilt, levels and faults had nothing to judge
(`runs/r09_clean_checkout.rst` keeps its lines). Later commits add run
records, the hold buffer count and a change to the ECO stage; the RTL and
constraints are unchanged. The deliverables and how you build each:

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

`make signoff` runs every stage that its inputs require, then the project's
own checks and the whole `signoff` run. For r08 it ran in the build folder
where `make final` had built the stages. Run from a clean checkout of the
release commit (run r09), it did not rebuild r08, because synthesis is not
repeatable and every later stage is a new sample of the flow:
its ECO stage stopped on a torn global route, and the resumed run reached
a final database 6.9 ps short of setup with 470 router violations and was
stopped before its `signoff` run. `signoff run --release` has therefore run
only on r08's database, and the views have not been built from a clean
checkout.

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
  runs, which chain the runs for review rows X4 (reset matrix), X7 and X9,
  and fifteen runs under `tb/run_bench.sh`. On merged RTL: 99.16% of lines,
  98.45% of branches, 30 of 30 mutants and 19 of 20 control mutants caught
  (the survivor is a context save that is always overwritten before it is
  read).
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


Open:
- A clean checkout does not rebuild the signed-off layout. Synthesis
  connects 40 buffers in another order from one checkout to the next (same
  cells and area), so placement and every later stage differ, and run r09
  ended 6.9 ps short of setup and 0.6 ps short of hold in the final stage's
  report, with 470 violations left by the ECO's router (the route and ECO
  stages now stop on any), and was stopped before its `signoff` run. The `dec_ready` paths to the address
  generators and the paths between the two clocks close only at the margin
  (r08: +0.3 ps), so a new sample of the flow can miss them, and
  `make signoff` from an empty `build/` has not yet ended in SIGNOFF PASS.
- The `clk` tree is 507 to 580 ps deep at SS after extraction, two thirds of
  the period. The flow balances gated groups and leaves by delay buffers (993
  in r08) on placement estimates; a tree designed around the clock gates,
  with the lane gates cloned near their enable logic, is not built. On
  trees this deep the 5% derate alone costs the paths between `clk` and
  `axi_aclk` about 60 ps, which decided r09's worst path.
- Hold buffers are 7,765 of r08's 103,777 cells (7.5%), counted in the
  database by `make hold-count`, not the few percent aimed at. The count
  that `repair_timing` prints (4,172 at the tree in r08) is lower than the
  database's.
- Repetition longer than 96 LLRs per codeword is refused by the layout's
  RTL. The LDPC encoding process repeats up to 1,916 bits per codeword (the
  Interface specification's table, from `model/repetition_bound.py`). The
  whole-codeword store in a seventeenth SRAM macro is merged with the X3
  RTL on the branch `x2merge` (89,277 cells; bench, coverage and mutants
  pass there), and the branch `x2flow` places it in the frozen outline.
  Run r10 took that design to global route with no overflow, at 50.42%
  starting utilization against the specified 48%, and -46.4 ps of setup
  on paths between the two clocks. It is not routed or signed off.
- DRC runs on the 245 of 1,225 windows that the command draws. A second
  draw (`--seed 1`) on r08's final database passed too; which windows the
  two draws share was not found.

## RTL freeze and the changes after it

The RTL was frozen at commit 52cc015 with 88,769 synthesized cells, and the
outline of that freeze joined the specification's limits (die 483.408 x
243.810 um, core 479.088 x 239.490 um at (2.160, 2.160) um, die area at most
117,860 um2). The floorplan takes this outline from `flow/settings.tcl` and
the layout check reports the starting utilization in it against the
specified 48%. Four changes were made after the freeze, each for a review
row or a run:

| Change | Reason | Cells after synthesis |
|---|---|---|
| finisher rotator selects, one register per four lanes | r06's worst setup path, a select register with 81 loads | 88,967 (r07) |
| proportional segment order for MRUs with unequal subblocks | review row X3 | 92,602 |
| a START at the first edge out of reset is lost; an abort at the done edge leaves STATUS.done set | review rows X7 and X9, misses of the bench runs `x7_start_reset` and `x9_end_edge` | 88,801 alone |
| one clock gate per stream half of each writer pack lane | r07, a lane gate clocked far ahead of its enable registers (-304 ps at the tree) | not synthesized alone |

Together they synthesize to 92,905 cells in the synthesis report (92,889 as `signoff` counts them, 10,850 um2), a starting
utilization of 48.40% in the frozen core.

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
four-state check, the per-page latency check on the RTL, the flow through placement (global placement without timing
feedback, in `build/ci`) with the floorplan and scan check and its three
planted faults, and `signoff --early`, and ends with a line of passed and
failed counts. `.ci/run` installs what it needs and runs `make ci`; from a
fresh clone of commit c7a5b7c with an empty home folder it passed all six
steps in 956 s.

`make signoff` takes hours. After the stages it runs the scan shift test and
its planted fault, the layout check on the final database, the four-state
check, the hand-off views with their read-back and planted faults, the
per-page latency on the RTL and the final netlist with its planted fault,
`signoff run signoff/rudp.toml` (with `RECORD=1` it also writes
`runs/signoff.csv`) and the per-page read latency table from that run's bench
log, and ends with a line of passed and failed counts.

Runs, their figures and what each decided are in `runs/`.

