#!/usr/bin/env bash
# Unit testbenches of the RTL units
set -u
cd "$(dirname "$0")/.."

BUILD=${UNIT_BUILD:-build/unit}
mkdir -p "$BUILD"
passed=0
failed=0

# Build and run one unit testbench
# A run passes only when its last line is UNIT PASS and it exits 0, since an assertion
# stops the simulation with no verdict line.
run_unit() {
  local name=$1
  shift
  local obj="$BUILD/$name"
  echo "unit: building $name"
  if ! verilator --binary --timing --assert -j 2 --threads 1 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style --top-module "$name" -Mdir "$obj" "$@" \
      > "$obj.build.log" 2>&1; then
    echo "unit: FAIL $name does not build, see $obj.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "unit: running $name"
  "$obj/V$name" +seed=1 > "$obj.log" 2>&1
  local status=$?
  local last
  last=$(grep -v -e '^- ' -e '^\s*$' "$obj.log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "UNIT PASS" ]; then
    echo "unit: PASS $name"
    passed=$((passed + 1))
  else
    echo "unit: FAIL $name (exit $status, last line: $last), see $obj.log"
    failed=$((failed + 1))
  fi
}

run_unit rb_link_tb rtl/rb_pkg.sv rtl/rb_link.sv tests/unit/rb_link_tb.sv
run_unit rb_bank_tb rtl/rb_pkg.sv rtl/rb_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/rb_bank.sv tests/unit/rb_bank_tb.sv
run_unit rb_egress_sched_tb rtl/rb_pkg.sv rtl/rb_egress_sched.sv tests/unit/rb_egress_sched_tb.sv
run_unit rb_desc_queue_tb rtl/rb_pkg.sv rtl/rb_desc_queue.sv tests/unit/rb_desc_queue_tb.sv
run_unit rb_egress_port_tb rtl/rb_pkg.sv rtl/rb_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/rb_egress_port.sv tests/unit/rb_egress_port_tb.sv
run_unit rb_lane_tb rtl/rb_pkg.sv rtl/rb_sync.sv rtl/rb_reset_sync.sv rtl/rb_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_R.v rtl/rb_lane_fe.sv rtl/rb_lane_align.sv rtl/rb_cell_pack.sv \
  tests/unit/rb_lane_tb.sv
run_unit rb_admission_tb rtl/rb_pkg.sv rtl/rb_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/rb_classifier.sv rtl/rb_admission.sv rtl/rb_free_list.sv \
  tests/unit/rb_admission_tb.sv
run_unit rb_regs_tb rtl/rb_pkg.sv rtl/rb_sync.sv rtl/rb_reset_sync.sv rtl/rb_regfile_64x64.sv \
  tb/models/fakeregfile_64x64.v rtl/rb_counters.sv rtl/rb_reg_port.sv rtl/rb_reg_target.sv \
  tests/unit/rb_regs_tb.sv

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
