#!/usr/bin/env bash
# Scan shift test of the laid-out Batken-RUDP netlist
set -u

cd "$(dirname "$0")/.."
BUILD=build/scan_sim
NETLIST=${SCAN_NETLIST:-build/flow/6_final.v}
CHAINS=${SCAN_CHAINS:-build/flow/reports/scan_chains.txt}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SEED=${SEED:-1}
TIMEOUT=${SCAN_TIMEOUT:-600}
FAULT=${SCAN_FAULT:-}
START=$(date +%s.%N)

elapsed() {
  printf "%.1f" "$(echo "$(date +%s.%N) - $1" | bc)"
}

# Check inputs
for file in "$NETLIST" "$CHAINS" tb/rudp_scan_tb.sv tb/models/fakeram7_256x256.sv; do
  if [ ! -f "$file" ]; then
    echo "run_scan: missing $file"
    echo "SCAN FAIL missing input"
    exit 1
  fi
done
case "$FAULT" in
  "" | short_chain) ;;
  *)
    echo "run_scan: unknown SCAN_FAULT $FAULT"
    exit 1
    ;;
esac
if ! [[ "$SEED" =~ ^[0-9]+$ ]] || [ "$SEED" -eq 0 ] || [ "$SEED" -gt 4294967295 ]; then
  echo "run_scan: SEED must be an integer from 1 to 4294967295"
  exit 1
fi

# Find the kit's cell models, flow platform first
MODEL_DIR=""
for dir in "$FLOW_HOME/platforms/asap7" "$PDK_ROOT/asap7"; do
  found=$(find "$dir" -name 'asap7sc7p5t_*.v' 2>/dev/null | sort | head -n 1)
  if [ -n "$found" ]; then
    MODEL_DIR=$(dirname "$found")
    break
  fi
done
if [ -z "$MODEL_DIR" ]; then
  echo "run_scan: no ASAP7 cell models under $FLOW_HOME/platforms/asap7 or $PDK_ROOT/asap7"
  echo "SCAN FAIL missing input"
  exit 1
fi
mkdir -p "$BUILD"
rm -f "$BUILD"/cells.v "$BUILD"/scan_chains.svh "$BUILD"/scan.vvp "$BUILD"/*.log
echo "run_scan: netlist $NETLIST"
echo "run_scan: chain list $CHAINS"
echo "run_scan: cell models from $MODEL_DIR"
[ -n "$FAULT" ] && echo "run_scan: planted fault $FAULT"

# Read the netlist and the chain list, write the cell library and the chain include
# A flop missing from the netlist or from the list, or a second driver on a
# scan output, is counted as a failure here (status 3). The shift still runs,
# so one run shows every problem.
echo "run_scan: reading the netlist and the chain list"
python3 - "$NETLIST" "$CHAINS" "$MODEL_DIR" "$BUILD" "$FAULT" tb/rudp_scan_tb.sv <<'PY'
import collections
import glob
import os
import re
import sys

netlist, chain_file, model_dir, build, fault, testbench = sys.argv[1:]
CHAINS = 16
CLOCK_OF = {chain: "clk" if chain < 14 else "axi_aclk" for chain in range(CHAINS)}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "endmodule"}
problems = 0


def fail(text):
    global problems
    problems += 1
    print(f"FAIL {text}")


def plain(name):
    # Compare names without the escapes of odb and Verilog
    return name.lstrip("\\").replace("\\", "")


# Collect the kit's modules and primitives
modules = {}
primitives = {}
for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v"))):
    source = open(path).read()
    for found in re.finditer(r"^module\s+(\w+).*?^endmodule", source, re.M | re.S):
        modules.setdefault(found.group(1), found.group(0))
    for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.M | re.S):
        primitives.setdefault(found.group(1), found.group(0))
own = set(re.findall(r"^`RUDP_\w+\((\w+)\)", open(testbench).read(), re.M))
own.add("fakeram7_256x256")


def model_of(cell):
    return modules.get(cell) or modules.get(re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell))


def outputs_of(cell):
    if cell in own:
        return {"QN", "rd_out"}
    declared = re.findall(r"^\s*output\s+([^;]+);", model_of(cell) or "", re.M)
    return {pin.strip() for line in declared for pin in line.split(",")}


# Read the top module's instances
text = open(netlist).read()
match = re.search(r"^\s*module\s+rudp\b(.*?)^\s*endmodule", text, re.M | re.S)
if not match:
    print(f"run_scan: no module rudp in {netlist}")
    sys.exit(2)
body = match.group(1)
statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
cell_of = {}
verilog_name = {}
cell_count = collections.Counter()
portless = collections.defaultdict(lambda: True)
port_drivers = collections.defaultdict(list)
for found in statement.finditer(body):
    cell, name, pins = found.groups()
    if cell in KEYWORDS:
        continue
    cell_of[plain(name)] = cell
    verilog_name[plain(name)] = name
    cell_count[cell] += 1
    portless[cell] = portless[cell] and not pins.strip()
    if "scan_out" in pins:
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(scan_out\s*\[\s*\d+\s*\])\s*\)", pins):
            if pin in outputs_of(cell):
                port_drivers[re.sub(r"\s", "", net)].append(f"{cell} {plain(name)}")
for net, source in re.findall(r"^\s*assign\s+(scan_out\s*\[\s*\d+\s*\])\s*=\s*([^;]+);", body, re.M):
    port_drivers[re.sub(r"\s", "", net)].append(f"assign from {source.strip()}")
scan_flops = {name for name, cell in cell_of.items() if cell.startswith("SDFH")}
plain_flops = sorted(name for name, cell in cell_of.items() if re.match(r"DFF|SDFL", cell))
gates = sum(count for cell, count in cell_count.items() if cell.startswith("ICG"))
print(f"run_scan: {len(cell_of)} instances, {len(scan_flops)} scan flops, "
      f"{len(plain_flops)} other flops, {gates} clock gates")
if plain_flops:
    fail(f"netlist {len(plain_flops)} flops left without scan, first {plain_flops[0]}")
for chain in range(CHAINS):
    drivers = port_drivers[f"scan_out[{chain}]"]
    if len(drivers) > 1:
        fail(f"netlist scan_out[{chain}] has {len(drivers)} drivers: {', '.join(drivers)}")

# Read the chain list
chains = collections.defaultdict(dict)
listed = set()
for number, line in enumerate(open(chain_file), 1):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        fail(f"list line {number} not understood: {line.rstrip()}")
        continue
    chain, position, clock, name = int(fields[0]), int(fields[1]), fields[2], plain(fields[3])
    if chain >= CHAINS:
        fail(f"list line {number} names chain {chain}")
        continue
    if clock != CLOCK_OF[chain]:
        fail(f"list line {number} puts chain {chain} on {clock}, expected {CLOCK_OF[chain]}")
    if position in chains[chain]:
        fail(f"list line {number} repeats chain {chain} position {position}")
        continue
    if name in listed:
        fail(f"list line {number} repeats {name}")
    listed.add(name)
    chains[chain][position] = name
for chain in sorted(chains):
    if sorted(chains[chain]) != list(range(len(chains[chain]))):
        fail(f"list chain {chain} positions are not 0 to {len(chains[chain]) - 1}")
for name in sorted(listed - set(cell_of)):
    fail(f"list {name} is not in the netlist")
for name in sorted(listed & set(cell_of)):
    if name not in scan_flops:
        fail(f"list {name} is a {cell_of[name]}, not a scan flop")
unlisted = sorted(scan_flops - listed)
if unlisted:
    fail(f"list misses {len(unlisted)} scan flops of the netlist, first {unlisted[0]}")

# Plant the fault in the expectation only
members = {chain: [chains[chain][position] for position in sorted(chains[chain])] for chain in range(CHAINS)}
if fault == "short_chain" and members[0]:
    members[0] = members[0][:-1]
    print(f"run_scan: chain 0 taken as {len(members[0])} flops")
for chain in range(CHAINS):
    print(f"run_scan: chain {chain} on {CLOCK_OF[chain]}, {len(members[chain])} flops")

# Write the chain include
with open(os.path.join(build, "scan_chains.svh"), "w") as out:
    out.write(f"// Generated from {chain_file} and {netlist}\n\n")
    out.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
    for chain in range(CHAINS):
        out.write(f"    {chain}: return {len(members[chain])};\n")
    out.write("    default: return 0;\n  endcase\nendfunction\n\n")
    out.write("task automatic check_flops;\n")
    for chain in range(CHAINS):
        for position, name in enumerate(members[chain]):
            if name in scan_flops:
                out.write(f'  check_flop({chain}, {position}, dut.{verilog_name[name]} .QN, "{name}");\n')
    out.write("endtask\n")

# Write the cell library for the cells in use
# The kit ships RVT models only. The LVT and SLVT cells share their Liberty
# functions, so they take the RVT model under their own name.
missing = []
with open(os.path.join(build, "cells.v"), "w") as out:
    out.write(f"// ASAP7 cell models from {model_dir}, filtered for {netlist}\n\n`timescale 1ns/10ps\n\n")
    for name in sorted(primitives):
        out.write(primitives[name] + "\n\n")
    for cell in sorted(cell_count):
        if cell in own:
            continue
        if model_of(cell):
            model = re.sub(r"^module\s+\w+", f"module {cell}", model_of(cell), count=1)
            out.write(f"`celldefine\n{model}\n`endcelldefine\n\n")
        elif portless[cell]:
            out.write(f"// Physical cell without pins\nmodule {cell};\nendmodule\n\n")
        else:
            missing.append(cell)
if missing:
    print(f"run_scan: no model for {' '.join(missing)}")
    sys.exit(2)
sys.exit(3 if problems else 0)
PY
status=$?
if [ $status -ne 0 ] && [ $status -ne 3 ]; then
  echo "SCAN FAIL netlist or chain list unusable"
  exit 1
fi
list_failed=$status

# Compile
echo "run_scan: compiling with Icarus Verilog"
compile_start=$(date +%s.%N)
if ! iverilog -g2012 -s rudp_scan_tb -I "$BUILD" -o "$BUILD/scan.vvp" tb/rudp_scan_tb.sv "$BUILD/cells.v" \
    tb/models/fakeram7_256x256.sv "$NETLIST" >"$BUILD/iverilog.log" 2>&1; then
  grep -m 20 -i "error" "$BUILD/iverilog.log"
  echo "run_scan: Icarus failed, see $BUILD/iverilog.log"
  echo "SCAN FAIL compile"
  exit 1
fi
echo "run_scan: compiled in $(elapsed "$compile_start") s"

# Shift
echo "run_scan: simulating with seed $SEED, time-out $TIMEOUT s"
sim_start=$(date +%s.%N)
: >"$BUILD/scan.log"
timeout "$TIMEOUT" vvp -n "$BUILD/scan.vvp" +seed="$SEED" >"$BUILD/scan.log" 2>&1 &
sim=$!
tail -n +1 -f --pid=$sim "$BUILD/scan.log" 2>/dev/null | grep --line-buffered -v '\$finish called'
wait $sim
sim_status=$?
echo "run_scan: simulated in $(elapsed "$sim_start") s, $(elapsed "$START") s in all"

# Judge the run
last=$(grep -v '\$finish called' "$BUILD/scan.log" | tail -n 1)
if [ $sim_status -eq 124 ]; then
  echo "SCAN FAIL time-out after $TIMEOUT s"
  exit 1
fi
if [ $sim_status -ne 0 ] || [[ "$last" != "SCAN PASS"* && "$last" != "SCAN FAIL"* ]]; then
  echo "SCAN FAIL simulator ended with status $sim_status"
  exit 1
fi
if [ "$list_failed" -ne 0 ]; then
  echo "SCAN FAIL netlist or chain list check failed, see above"
  exit 1
fi
[[ "$last" == "SCAN PASS"* ]]
