#!/usr/bin/env bash
# access duty of every macro clock pin over the bench's workload run on the RTL: access_duty.sh OUT_DIR
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED PLUSARG..
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/access_duty}
simulate=${SIMULATE:-$root/tools/simulate.sh}
period_ns=${DUTY_PERIOD_NS:-1.111}

fail() {
  echo "DUTY FAIL: $*"
  exit 1
}

[ -x "$simulate" ] || fail "simulator hook $simulate not found"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$cells/$model" ] || fail "kit cell model $cells/$model not found"
done
mkdir -p "$out" || fail "cannot make $out"

list=$out/access_duty.f
{
  echo "$root/tests/cells/asap7_slvt_shim.v"
  echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  sed "s|^|$root/|" "$root/tb/bench.f"
  echo "$root/tests/power/access_duty_tb.sv"
} > "$list"

log=$out/workload.log
"$simulate" "$list" access_duty_tb 1 +test=workload +period_ns=$period_ns > "$log" 2>&1
status=$?
[ $status -eq 0 ] || fail "the workload run ended with exit $status ($log)"
grep -qx 'BENCH PASS' "$log" || fail "the workload run did not pass ($log)"
python3 "$root/scripts/access_duty.py" "$log" | tee "$out/access_duty.txt"
exit "${PIPESTATUS[0]}"
