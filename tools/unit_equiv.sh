#!/usr/bin/env bash
# proves one unit of the work tree's RTL equal to the same unit at a base commit:
#   unit_equiv.sh OUT_DIR BASE_COMMIT TOP [job lines..]
# UNIT_EQUIV_PATCH names a patch that is applied to the work tree's copy first, for the bad case
set -u
out=$1
base=$2
top=$3
shift 3
threads=${TOOL_THREADS:-4}
budget=${UNIT_EQUIV_BUDGET_S:-900}
libs="$LIB_STDCELL_SLOW $LIB_SRAM_SLOW"

rm -rf "$out"
mkdir -p "$out/base" "$out/now" "$out/in"
git archive "$base" rtl design.json | tar -x -C "$out/base" || { echo "no base $base"; exit 1; }
cp -r rtl design.json "$out/now/"
if [ -n "${UNIT_EQUIV_PATCH:-}" ]; then
  patch -s -d "$out/now" -p1 < "$UNIT_EQUIV_PATCH" || { echo "patch $UNIT_EQUIV_PATCH does not apply"; exit 1; }
fi
# the gates brought a scan enable into some units, which the base has to show as an unread input
base_file=$out/base/rtl/$top.sv
if ! grep -q "input  *logic  *scan_en" "$base_file"; then
  sed -i '0,/^\( *\)input  *logic  *clk,$/s//&\n\1input  logic        scan_en,/' "$base_file"
fi

files_now=$(cd "$out/now" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files_base=$(cd "$out/base" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done

(cd "$out/base" && gatesyn ref --top "$top" $lib_args -o ../in/ref.v --findings ../ref.findings $files_base) \
  > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; echo "reference of $top failed"; exit 1; }

(cd "$out/now" && gatesyn --top "$top" $lib_args --lef "$LEF_TECH" --lef "$LEF_STDCELL" \
  $(for lef in $LEF_SRAM; do echo --lef "$lef"; done) --threads "$threads" --same-polarity --stages ../in/stages \
  -o ../in/net.v $files_now) > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; echo "synthesis of $top failed"; exit 1; }

liberty=""
for lib in $libs; do
  cp "$lib" "$out/in/"
  liberty="$liberty, 'in/$(basename "$lib")'"
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${liberty#, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "clock_gates: as_enables"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  for line in "$@"; do
    echo "$line"
  done
} > "$out/job.yaml"

cd "$(realpath "$out")"
start=$SECONDS
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1
status=$?
echo "$top: exit $status in $((SECONDS - start)) s: $(grep -h -m1 "Verdict\|EQUIVALENT" run.log)"
exit $status
