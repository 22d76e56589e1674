#!/usr/bin/env bash
# Four-state X check of Batken-RUDP in Icarus Verilog
set -u

cd "$(dirname "$0")/.."
BUILD=build/xcheck
CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
LIBERTY="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
RTL=(rtl/rudp_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rudp_pkg.sv ] || RTL+=("$file")
done
MODELS=(tb/models/fakeram7_256x256.sv "$CELLS")
for file in "${RTL[@]}" "${MODELS[@]}" tb/rudp_xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "run_xcheck: missing $file"
    exit 1
  fi
done
mkdir -p "$BUILD"

# Plant a fault on request
DEFINES=()
if [ "${XCHECK_FAULT:-}" = no_reset ]; then
  echo "run_xcheck: planted fault, the core reset is never asserted"
  DEFINES=(-DXCHECK_NO_RESET)
fi

# Compile the RTL as written
echo "run_xcheck: compiling with Icarus Verilog"
if iverilog -g2012 "${DEFINES[@]}" -s rudp_xcheck_tb -o "$BUILD/xcheck.vvp" "${RTL[@]}" "${MODELS[@]}" \
    tb/rudp_xcheck_tb.sv >"$BUILD/iverilog.log" 2>&1; then
  echo "run_xcheck: simulating the RTL as written"
else
  # Icarus lacks some SystemVerilog that the RTL uses, so Yosys elaborates
  # the RTL into plain Verilog first. Memories and the clock gate cell stay
  # as instances of their models.
  echo "run_xcheck: Icarus cannot read the RTL as written:"
  grep -m 6 "error\|sorry" "$BUILD/iverilog.log" | grep -v "stdcell" | sed 's/^/    /'
  echo "run_xcheck: elaborating the RTL with Yosys read_slang for Icarus"
  if ! yosys -q -l "$BUILD/yosys.log" -p "
      read_verilog -sv -lib tb/models/fakeram7_256x256.sv
      read_liberty -lib $LIBERTY
      read_slang ${RTL[*]} --top rudp
      hierarchy -top rudp
      proc
      chformal -remove
      bwmuxmap
      opt_clean
      write_verilog -noattr $BUILD/rudp_elaborated.v" >/dev/null 2>&1; then
    echo "run_xcheck: Yosys failed, see $BUILD/yosys.log"
    exit 1
  fi
  if ! iverilog -g2012 "${DEFINES[@]}" -s rudp_xcheck_tb -o "$BUILD/xcheck.vvp" "$BUILD/rudp_elaborated.v" \
      "${MODELS[@]}" tb/rudp_xcheck_tb.sv >"$BUILD/iverilog.log" 2>&1; then
    grep -m 10 "error" "$BUILD/iverilog.log"
    echo "run_xcheck: Icarus failed on the elaborated RTL, see $BUILD/iverilog.log"
    exit 1
  fi
  echo "run_xcheck: simulating the elaborated RTL"
fi

# Simulate
start=$(date +%s.%N)
vvp -n "$BUILD/xcheck.vvp" >"$BUILD/xcheck.log" 2>&1
grep -v "^VCD\|\$finish called" "$BUILD/xcheck.log"
printf "run_xcheck: %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"
[ "$(grep -v '\$finish called' "$BUILD/xcheck.log" | tail -n 1)" = "XCHECK PASS" ]
