# Batken-RUDP

Batken-RUDP is the multi-RU receive deparser of a 2x2 Wi-Fi 7 client
baseband. It takes one tone of LLRs per cycle on each of four 80 MHz segment
ports, stores each OFDM symbol in sixteen 256x256 SRAM pages, and presents the
LDPC decoder with one 48-LLR word per cycle in codeword order, with
shortening, puncturing and repetition resolved and codewords of up to four
RUs interleaved by tag. It is one flat block, `rudp`, in ASAP7 at 1.2 GHz,
configured over AXI4-Lite.

![Placed design](runs/place.png)

The picture is the placed database of run r05 (pages in blue, flops yellow,
logic green, buffers orange, clock gates magenta, pins red on the south and
west edges).

The design is **not signed off**. It is placed at full size; the clock tree,
scan stitching, routing and a whole sign-off run are still to come.

## Targets and results

| Target | Specification | Result | From |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 833 ps | placed setup WNS -36.1 ps, TNS -1,085 ps (limit at placement -42 ps), ideal clocks (estimate: typical-only SRAM view) | run r05, commit 52cc015 |
| full-band symbol drain (`symbol_cycles`) | at most 2,000 cycles | 1,984 | bench run `workload`, commit 52cc015 |
| read issue to decoder port, worst page (`read_latency_cycles`) | at most 6 cycles | 5 on all sixteen pages | bench run `latency`, commit 52cc015 |
| cell count | about 50,000 planned, 100,000 ceiling | 88,785 after synthesis | run r05 |
| starting utilization | 48% | 48.0% | run r05 |
| outline | rectangle about 2:1 | 483.4 x 243.8 um die | run r05 |
| SLVT share of cells | at most 32% | 5.6% after placement | run r05 |
| pins | south and west only, in bus order | south 768, west 145, order as specified | `make check-floorplan` in CI |
| signal layers | M1 to M7, M8 and M9 power only | set in the flow; not yet routed | - |
| static IR drop | at most 3% per rail | not measured | - |
| setup and hold in both modes, SS and FF, with parasitics | no violation | not run (needs the routed design) | - |
| DRC, LVS, antennas | clean | not run | - |

## What is closed and what is open

Closed:
- Interface specification (`doc/interface.rst`), plan (`doc/plan.rst`) and
  the review table (`doc/design_review.rst`).
- Reference model (`model/rudp_model.py`) and the generator of the test
  cases in `tests/cases/`.
- The whole RTL, hand-written, one module per file, with the project's own
  SRAM simulation model (`tb/models/fakeram7_256x256.sv`), which overwrites
  the word where the kit's model ORs it.
- The self-checking testbench (`tb/rudp_tb.sv`, twelve runs from the
  specification), which `signoff` runs on the RTL with all runs passing. It
  catches 30 of 30 drawn mutants and 18 of 20 in control logic; the two
  control survivors change no output at the ports (a select register that
  holds the same value in every cycle that reads it, and a context save that
  is always overwritten before it is read). Coverage is 99.1% of lines and
  98.3% of branches (commit f3896ae).
- Constraints for the `func` and `shift` modes, and the Tcl flow through
  placement with the floorplan, pin order and power grid.

Open:
- Scan insertion and stitching, the clock tree, routing, GDS, and the whole
  sign-off run.
- Repetition longer than 96 LLRs per codeword, and MRUs with unequal segment
  sizes, are refused by the design (review rows X2 and X3).
- The read latency is measured at the ports only (review row X8).
- The worst placed paths (-36.1 ps) all start at `dec_ready`, which fans
  out to about 370 issue flops; the next RTL change cuts that fan-out
  (run r05). The copy select path of r03 is fixed.
- Gate-level simulation, equivalence, crossings, power and every layout
  check of `signoff` wait for the routed design; no whole `signoff` run has
  been made yet, so `signoff/pending` is empty.

## Using the repository

Tools: `signoff` (the project's sign-off command, installed on the machine),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and
the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and can be
a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the integration checks (the test command) |
| `make model-test` | the reference model's self-test and the case files' check |
| `make cases` | writes `tests/cases/` from the reference model |
| `make bench` | `signoff` on the bench and mutants |
| `make xcheck` | four-state Icarus check that no control output is unknown after reset |
| `make synth floorplan pdn place` | the flow, one stage at a time, each redone when its inputs change |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff --early` on the placed database |
| `make picture` | the layout picture of the placed database |

`make ci` runs the model test, the bench with mutants, the four-state check,
the flow through placement (global placement without timing feedback, in
`build/ci`), the floorplan check with its planted fault, and `signoff
--early`, and ends with a line of passed and failed counts.

Runs, their figures and what each decided are in `runs/`.
