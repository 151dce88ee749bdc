#!/usr/bin/env bash
# Bad case of the health monitor's assertion count_room_for_mark: a bounded model check of
# health_monitor alone, from reset, with the table's read data and the host inputs free. The
# assertion must fail, since the table word may then hold a current count above 64, which the
# host ingress's hold on the next lookup rules out in the chip. The assertion is copied as an
# immediate one, because the formal front end takes no 'disable iff'. Passes (exit 0) only when
# the check fails with a counterexample; writes into FORMAL_DIR (default build/formal).
set -u
cd "$(dirname "$0")/../.."
dir=${FORMAL_DIR:-build/formal}
rm -rf "$dir" && mkdir -p "$dir"
python3 - "$dir" <<'PY'
import sys
out = sys.argv[1]
text = open("rtl/health_monitor.sv").read()
old = """  count_room_for_mark : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((cur_host && starts_pending) |-> (old_entry.current_count <= (alone_marked ? 7'd63 : 7'd64)))
  );"""
if text.count(old) != 1:
    sys.exit("the assertion count_room_for_mark was not found as written in rtl/health_monitor.sv")
new = """  reg formal_started = 1'b0;
  always @(posedge clk) formal_started <= 1'b1;
  always @(*) if (!formal_started) assume (!rst_n);
  always @(posedge clk) begin
    if (rst_n) begin
      count_room_for_mark : assert (!(cur_host && starts_pending) || (old_entry.current_count <= (alone_marked ? 7'd63 : 7'd64)));
    end
  end"""
open(out + "/health_monitor_formal.sv", "w").write(text.replace(old, new))
PY
[ -f "$dir/health_monitor_formal.sv" ] || exit 1
cat > "$dir/mark_bound.sby" <<SBY
[options]
mode bmc
depth 16

[engines]
smtbmc yices

[script]
read_slang --top health_monitor prospero_pkg.sv health_monitor_formal.sv
prep -top health_monitor

[files]
$PWD/rtl/prospero_pkg.sv
$PWD/$dir/health_monitor_formal.sv
SBY
(cd "$dir" && timeout 900 sby -f mark_bound.sby > sby.log 2>&1)
if grep -q "failed assertion health_monitor.count_room_for_mark" "$dir/sby.log" && grep -q "DONE (FAIL" "$dir/sby.log"; then
  echo "the mark bound assertion failed on a free table word, as it must: $(grep -o 'failed assertion.*' "$dir/sby.log")"
  exit 0
fi
echo "the mark bound assertion did not fail on a free table word:"
tail -5 "$dir/sby.log"
exit 1
