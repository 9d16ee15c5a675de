#!/usr/bin/env bash
# Scan shift simulation of the routed netlist
set -u
cd "$(dirname "$0")/.."

NETLIST=${SCAN_NETLIST:-${BUILD_DIR:-build/flow}/final.v}
CHAINS=${SCAN_CHAINS:-${BUILD_DIR:-build/flow}/chains.txt}
WORK=${SCAN_BUILD:-build/checks/scan}
JOBS=${THREADS:-4}

fail() {
  echo "scan-sim: FAIL $*"
  exit 1
}

# Check the inputs
for file in "$NETLIST" "$CHAINS"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
[ -n "${CELL_LIBS:-}" ] && [ -n "${CELL_LEFS:-}" ] || fail "CELL_LIBS and CELL_LEFS must name the cell views (run through make)"
mkdir -p "$WORK"
echo "scan-sim: $NETLIST with $CHAINS, work in $WORK"

# Trace the chains in the netlist and write their lengths and polarities
lef_args=()
for lef in $CELL_LEFS; do
  lef_args+=(--lef "$lef")
done
python3 tests/scan/scan_chains.py --netlist "$NETLIST" --chains "$CHAINS" "${lef_args[@]}" \
  --header "$WORK/scan_chains.svh" --clock-gates "$WORK/clock_gates.v" || fail "the chains differ from the chain list"

# Write cell models from the Liberty functions
# The clock gates' state tables are left out by the reader, so the tracer writes their models.
reads=""
for lib in $CELL_LIBS; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$WORK/cells.log" -p "${reads} write_verilog -noattr $WORK/cells.v" \
  || fail "cell models could not be written, see $WORK/cells.log"

# Build the netlist with Verilator
echo "scan-sim: building, $JOBS jobs"
start=$(date +%s)
verilator --binary --timing -j "$JOBS" --threads 1 --timescale 1ns/1ps -O1 \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$WORK/obj" -I"$WORK" \
  "$WORK/cells.v" "$WORK/clock_gates.v" tests/scan/macro_stubs.v "$NETLIST" tests/scan/scan_shift_tb.sv \
  > "$WORK/build.log" 2>&1 || fail "the netlist does not build, see $WORK/build.log"
echo "scan-sim: built in $(( $(date +%s) - start )) s"

# Shift from a random start state
"$WORK/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$WORK/sim.log"
status=${PIPESTATUS[0]}
last=$(grep -E '^SCAN (PASS|FAIL)' "$WORK/sim.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  fail "shift simulation (exit $status, ${last:-no verdict}), see $WORK/sim.log"
fi
echo "scan-sim: PASS, every chain shifts its pattern"
