#!/usr/bin/env bash
# builds and runs the unit benches, then the runs that must fail
set -u
cd "$(dirname "$0")/../.."
build=build/edge/unit
mkdir -p "$build"
status=0

compile() {
  local top=$1
  shift
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --top-module "$top" \
    -Mdir "$build/$top" "$@" tb/unit/"$top".sv > "$build/$top.build.log" 2>&1
}

run() {
  local top=$1
  local arguments=${2:-}
  local log="$build/$top${arguments//[+=]/_}.log"
  "$build/$top/V$top" $arguments > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^FAIL\|%Error" "$log"; then
    echo "pass  $top $arguments"
    return 0
  fi
  echo "fail  $top $arguments (see $log)"
  return 1
}

# a run with a planted fault passes only when the bench or an assertion rejects it
run_bad() {
  local top=$1
  local arguments=$2
  if run "$top" "$arguments" > /dev/null; then
    echo "fail  $top $arguments was not caught"
    return 1
  fi
  echo "pass  $top $arguments caught"
  return 0
}

# the core benches take the whole core with the kit's SRAM models
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
core_rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if not f.endswith('prospero_chip.sv')))")

compile_core() {
  local top=$1
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module "$top" \
    -Irtl -Mdir "$build/$top" tb/models/kit_cells.sv "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $core_rtl tb/unit/"$top".sv > "$build/$top.build.log" 2>&1
}

compile port_loop_tb rtl/crc16_pkg.sv rtl/port_rx.sv rtl/port_tx.sv || { echo "fail  port_loop_tb build"; status=1; }
compile slot_timer_tb rtl/slot_timer.sv || { echo "fail  slot_timer_tb build"; status=1; }
compile spi_slave_tb tb/models/kit_cells.sv rtl/synchronizer.sv rtl/spi_slave.sv || { echo "fail  spi_slave_tb build"; status=1; }
compile edge_slot_tb rtl/crc16_pkg.sv rtl/slot_timer.sv rtl/port_rx.sv rtl/port_tx.sv tb/unit/packet_source.sv \
  || { echo "fail  edge_slot_tb build"; status=1; }
compile_core core_smoke_tb || { echo "fail  core_smoke_tb build"; status=1; }
compile_core core_rate_tb || { echo "fail  core_rate_tb build"; status=1; }

run port_loop_tb || status=1
run slot_timer_tb || status=1
run spi_slave_tb || status=1
run edge_slot_tb || status=1
run core_smoke_tb || status=1
run core_smoke_tb +sync_start=1001 || status=1
run core_smoke_tb +reset_cycles=6 || status=1
run core_rate_tb || status=1
run_bad port_loop_tb +bad_load=1 || status=1
run_bad port_loop_tb +bad_output=1 || status=1
run_bad spi_slave_tb +clear_in_reset=1 || status=1

if [ $status -eq 0 ]; then
  echo "PASS unit benches"
else
  echo "FAIL unit benches"
fi
exit $status
