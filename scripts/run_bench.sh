#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb}
period_ns=1.176
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
runs=(
  "+test=workload"
  "+test=ordering"
  "+test=misses"
  "+test=backpressure"
  "+test=errors"
  "+test=rate"
  "+test=resets"
  "+test=regs"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=hazards"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# build
mkdir -p "$build/log"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module offing_rse_tb -Mdir "$build/obj" \
      -f tb/bench.f tests/cells/asap7_slvt_shim.v \
      "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      > "$build/log/build.log" 2>&1; then
  grep -E '%Error' "$build/log/build.log" | head -20
  echo "bench build failed, see $build/log/build.log"
  exit 1
fi

# runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/log/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Voffing_rse_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own summary lines start with '- '
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
  printf '%-28s %s  %6.2f s  (%s)\n' "$name" "$verdict" "$seconds" "$log"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs: %d, failed: %d, total %.2f s\n' "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
