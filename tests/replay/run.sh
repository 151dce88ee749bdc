#!/usr/bin/env bash
# builds the replay bench on the real rpm_core and runs its cases, one verdict line each
set -u
cd "$(dirname "$0")/../.."
build=${REPLAY_BUILD:-build/replay}
design=${REPLAY_DESIGN:-design.json}
mkdir -p "$build"
status=0

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('$design'))['files'] if not f.endswith('prospero_chip.sv')))")
# built without C++ optimization: its largest file took 19 min to compile at the default -Os and
# under 2 min at -O0, and the cases then take 1.5 min four at a time
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module replay_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    -Irtl -Itests/replay --Mdir "$build/obj" tb/models/kit_cells.sv "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $rtl tests/replay/replay_tb.sv > "$build/build.log" 2>&1; then
  echo "fail  replay_tb build (see $build/build.log)"
  echo "FAIL replay benches"
  exit 1
fi

passed() {
  [ $1 -eq 0 ] && grep -q "^PASS" "$2" && ! grep -q "^FAIL\|^ERROR\|%Error" "$2"
}

base_cases="f1 f9 f14 r2 r3 r4 r5 r6 r6b r7 r8 r9 r10 r11 r12 refresh staging refusals"

# health and probes
health_cases="zero_timeouts command_fail restore_sweep probe_path_fail probe_plane_fail restore_window probe_loaded_fail handover_drain_answered handover_empty_pending handover_other_traffic"

# tracker and responses
tracker_cases="drain_refusal drain_late_copy copy_at_answer failover_posted decision_rate"

# ordering and replay
order_cases="swap_posted replay_circular drop_after_posted host_response_plane failed_copy_wait timeout_after_posted timeout_pending_posted timeout_take_over redundant_head_wait redundant_head_take replay_older_kept cancel_overflow expired_failed_alone growth_places_full answer_after_unsent answer_after_unsent_late answer_after_unsent_pending"

# host ingress
ingress_cases="ingress_kinds ingress_late_cut ingress_end_kept"

# cases run side by side, each writing its log and exit status, and are reported in list order
cases=${REPLAY_CASES:-$base_cases $health_cases $tracker_cases $order_cases $ingress_cases}
jobs=${REPLAY_JOBS:-4}
for name in $cases; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  rm -f "$build/$name.status"
  ( "$build/obj/Vreplay_tb" +case=$name > "$build/$name.log" 2>&1; echo $? > "$build/$name.status" ) &
done
wait

for name in $cases; do
  log=$build/$name.log
  if passed "$(cat "$build/$name.status" 2>/dev/null || echo 1)" "$log"; then
    echo "pass  replay $name ($(grep -o 'walltime [0-9.]* s' "$log"))"
  else
    echo "fail  replay $name (see $log)"
    status=1
  fi
done

# cases that the RTL is known to fail are listed as misses with their review rows, and are run and reported
# without failing the step
misses=()
declare -A row=()
for name in "${misses[@]}"; do
  log=$build/$name.log
  "$build/obj/Vreplay_tb" +case=$name > "$log" 2>&1
  if passed $? "$log"; then
    echo "unexpected pass  replay $name (listed as a miss of review row ${row[$name]}, take it off the list)"
  else
    echo "miss  replay $name (review row ${row[$name]}, see $log)"
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS replay benches"
else
  echo "FAIL replay benches"
fi
exit $status
