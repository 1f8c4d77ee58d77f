#!/usr/bin/env bash
# the simulator is reached through a hook, called as HOOK FILE_LIST TOP SEED SCOPE SDF DELAY TIMING_REPORT PLUSARG..
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE_RATE:-$root/tools/simulate_rate.sh}
seed=${RATE_SWITCH_SEED:-1}
wall_limit_s=${RATE_SWITCH_WALL_LIMIT_S:-3600}
switch_limit=16
agent_clock_delay_ns=0.8

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--period NS] [--floor PS] [--mux-patch PATCH] [--netlist NETLIST [--sdf SDF min|max]] BUILD_DIR"
  exit 2
}

# arguments; the speed grade is the simulated clk_mc_hi period and the least clk_mc phase
period_ns=1.176
pulse_limit_ps=588
mux_patch=
netlist=
sdf=-
delay=-
while [ $# -gt 1 ]; do
  case $1 in
    --period) [ $# -ge 3 ] || usage; period_ns=$2; shift 2 ;;
    --floor) [ $# -ge 3 ] || usage; pulse_limit_ps=$2; shift 2 ;;
    --mux-patch) [ $# -ge 3 ] || usage; mux_patch=$2; shift 2 ;;
    --netlist) [ $# -ge 3 ] || usage; netlist=$2; shift 2 ;;
    --sdf) [ $# -ge 4 ] || usage; sdf=$2; delay=$3; shift 3 ;;
    *) usage ;;
  esac
done
[ $# -eq 1 ] || usage
out=$1
[ "$sdf" = "-" ] || [ -n "$netlist" ] || fail "delays need a netlist"
[ -z "$mux_patch" ] || [ -z "$netlist" ] || fail "the mux patch applies to the RTL only"
case $delay in
  -|min|max) ;;
  *) fail "delay '$delay' is neither min nor max" ;;
esac
[[ $period_ns =~ ^[0-9]+\.[0-9]{1,3}$ ]] || fail "period '$period_ns' is not in ns with at most three decimals"
[[ $pulse_limit_ps =~ ^[0-9]+$ ]] || fail "floor '$pulse_limit_ps' is not a whole number of ps"
half_period_ps=$(awk -v period="$period_ns" 'BEGIN { printf "%.1f", period * 500 }')
awk -v floor="$pulse_limit_ps" -v half="$half_period_ps" 'BEGIN { exit !(floor > 0 && floor <= half) }' ||
  fail "floor $pulse_limit_ps ps is not within one phase ($half_period_ps ps) of the $period_ns ns clock"

# inputs
[ -x "$simulate" ] || fail "simulator hook $simulate not found"
[[ $seed =~ ^[0-9]+$ ]] || fail "seed '$seed' is not a number"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
models=()
for model in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
  [ -f "$cells/asap7sc7p5t_$model.v" ] || fail "kit cell model $cells/asap7sc7p5t_$model.v not found"
  models+=("$cells/asap7sc7p5t_$model.v")
done
[ -f "$cells/empty.v" ] || fail "kit cell model $cells/empty.v not found"
models+=("$cells/empty.v")
bench_files=()
while read -r file; do
  [ -n "$file" ] || continue
  [ -f "$root/$file" ] || fail "bench file $file not found"
  bench_files+=("$file")
done < "$root/tb/bench.f"
for file in tb/rse_rate_monitor.sv tb/rate_switch_tb.sv tests/cells/asap7_slvt_shim.v; do
  [ -f "$root/$file" ] || fail "$file not found"
done
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "netlist $netlist not found"
[ "$sdf" = "-" ] || [ -f "$sdf" ] || fail "SDF $sdf not found"
[ -z "$mux_patch" ] || [ -f "$mux_patch" ] || fail "mux patch $mux_patch not found"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/rate.log "$out"/rate.f "$out"/timing_checks.txt "$out"/rate_switch_probes.sv "$out"/rate_switch_grade.sv "$out"/slvt_cells.v "$out"/rse_clk_mux.sv "$out"/netlist.v
list=$out/rate.f

# the monitor takes the grade's floor through a configuration, since the testbench sets none
cat > "$out/rate_switch_grade.sv" <<EOF || fail "cannot write $out/rate_switch_grade.sv"
config rate_switch_grade;
  design rate_switch_tb;
  instance rate_switch_tb.monitor use #(.PULSE_LIMIT_PS($pulse_limit_ps));
endconfig
EOF

if [ -z "$netlist" ]; then
  # RTL, with the mux spoiled by a patch for the bad input
  mux=$root/rtl/rse_clk_mux.sv
  if [ -n "$mux_patch" ]; then
    cp "$mux" "$out/rse_clk_mux.sv" || fail "cannot copy the mux"
    patch --quiet "$out/rse_clk_mux.sv" "$mux_patch" || fail "patch $mux_patch does not apply"
    cmp -s "$mux" "$out/rse_clk_mux.sv" && fail "patch $mux_patch changed nothing"
    mux=$out/rse_clk_mux.sv
    echo "bad input: rtl/rse_clk_mux.sv with $(basename "$mux_patch") applied"
  fi
  # probes at the gates' outputs and at the combining stage's output, as on the netlist
  mux_scope=rate_switch_tb.bench.dut.u_clk_mux
  rate_scope=rate_switch_tb.bench.dut.u_rate
  cat > "$out/rate_switch_probes.sv" <<EOF || fail "cannot write $out/rate_switch_probes.sv"
\`timescale 1ns/1ps

module rate_switch_probes (
  output wire clk_mc,
  output wire gated_hi,
  output wire gated_lo,
  output wire switching,
  output wire select_lo,
  output wire source_lo
);

  assign clk_mc = $mux_scope.u_combine.Y;
  assign gated_hi = $mux_scope.u_hi_gate.u_cell.GCLK;
  assign gated_lo = $mux_scope.u_lo_gate.u_cell.GCLK;
  assign switching = $rate_scope.switching;
  assign select_lo = $rate_scope.select_lo;
  assign source_lo = $mux_scope.source_lo;

endmodule
EOF
  {
    for file in "${bench_files[@]}"; do
      if [ "$file" = rtl/rse_clk_mux.sv ]; then
        echo "$mux"
      else
        echo "$root/$file"
      fi
    done
    echo "$root/tests/cells/asap7_slvt_shim.v"
    printf '%s\n' "${models[@]}"
    echo "$out/rate_switch_probes.sv"
  } > "$list"
  design="RTL"
else
  # netlist, copied first so that a flow run cannot change it under the simulation
  cp "$netlist" "$out/netlist.v" || fail "cannot copy $netlist"
  python3 "$root/scripts/rate_switch_netlist.py" "$out/netlist.v" "$out" "${models[@]}" || fail "probes could not be derived from $netlist"
  {
    printf '%s\n' "${models[@]}"
    echo "$out/slvt_cells.v"
    for file in "${bench_files[@]}"; do
      case $file in
        rtl/*) ;;
        *) echo "$root/$file" ;;
      esac
    done
    echo "$out/netlist.v"
    echo "$out/rate_switch_probes.sv"
  } > "$list"
  design="netlist $netlist"
  [ "$sdf" = "-" ] || design="$design, $delay delays of $sdf"
fi
echo "$root/tb/rse_rate_monitor.sv" >> "$list"
echo "$root/tb/rate_switch_tb.sv" >> "$list"
echo "$out/rate_switch_grade.sv" >> "$list"
echo "design: $design"
echo "grade: clk_mc_hi simulated at $period_ns ns, clk_mc phases of $pulse_limit_ps ps or more"

# the bench's rate run under the monitor; with delays the agents' clocks follow the block's clock to its ports
agent_delay=()
[ "$sdf" = "-" ] || agent_delay=("+agent_clock_delay_ns=$agent_clock_delay_ns")
log=$out/rate.log
start=$(date +%s)
timeout "$wall_limit_s" "$simulate" "$list" rate_switch_grade "$seed" rate_switch_tb.bench.dut "$sdf" "$delay" "$out/timing_checks.txt" \
  +test=rate "+period_ns=$period_ns" "${agent_delay[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "run: exit $status after $seconds s ($log)"
[ $status -ne 124 ] || fail "the run passed its limit of $wall_limit_s s"

# verdict
misses=0
miss() {
  echo "  $*"
  misses=$((misses + 1))
}
[ $status -eq 0 ] || miss "simulation exit $status"
grep -q '^BENCH PASS$' "$log" || miss "the bench did not pass"
bench_period=$(sed -n 's/^run rate, seed [0-9]*, clk_mc_hi period \([0-9.]*\) ns$/\1/p' "$log")
awk -v seen="$bench_period" -v asked="$period_ns" 'BEGIN { exit !(seen != "" && seen + 0 == asked + 0) }' ||
  miss "the bench ran clk_mc_hi at '${bench_period:-no period}', not at $period_ns ns"
! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log" || miss "the bench reported a failure"
grep -q '^RATE MONITOR DONE, 0 errors$' "$log" || miss "the monitor did not finish clean: $(grep -m1 '^RATE MONITOR DONE' "$log" || echo 'no summary')"
grep -m5 '^RATE MONITOR ERROR' "$log" | sed 's/^/  /'

switches=$(awk -v limit="$switch_limit" -v pulse="$pulse_limit_ps" '
  $1 == "SWITCH" {
    if ($2 !~ /^[0-9]+$/ || ($3 != "to_lo" && $3 != "to_hi") || $5 !~ /^[0-9.]+$/ || $7 !~ /^[0-9.]+$/ || $9 !~ /^[0-9.]+$/ || $11 !~ /^[0-9.]+$/) {
      print "unparsed " $0
      next
    }
    count++
    seen[$3] = 1
    if ($5 + 0 > limit || $7 + 0 > limit) print "slow switch " $2 " " $3 ": " $5 " and " $7 " cycles of clk_mc_lo"
    if ($9 + 0 < pulse || $11 + 0 < pulse) print "short phase in switch " $2 ": high " $9 " ps, low " $11 " ps"
  }
  END {
    if (count == 0) print "no switch seen"
    if (!("to_lo" in seen)) print "no switch to clk_mc_lo"
    if (!("to_hi" in seen)) print "no switch to clk_mc_hi"
  }' "$log")
if [ -n "$switches" ]; then
  while read -r line; do
    miss "$line"
  done <<< "$switches"
fi
for figure in clk_mc_min_high_ps clk_mc_min_low_ps; do
  value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  if [[ ! $value =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    miss "figure $figure missing or unreadable"
  elif awk -v a="$value" -v b="$pulse_limit_ps" 'BEGIN { exit !(a < b) }'; then
    miss "$figure $value under $pulse_limit_ps ps"
  fi
done

# timing checks of the annotated cells: those before mc_rst_n is released, those from the end of a drain to the
# first request after it (the agents still run on the old source while the block is paused on the new one), and
# those of a synchronizer's first stage are expected; any other is a miss
if [ "$sdf" != "-" ]; then
  report=$out/timing_checks.txt
  if [ ! -f "$report" ]; then
    miss "no timing check report"
  else
    classes=$(awk -F'\t' '
      FNR == NR {
        if ($0 ~ /^RATE MONITOR mc_rst_n released at /) { split($0, word, " "); released = word[6] * 1000 }
        if ($0 ~ /^RATE MONITOR switch [0-9]+ to /) { match($0, /drain end [0-9.]+/); start[++windows] = substr($0, RSTART + 10, RLENGTH - 10) * 1000 }
        if ($0 ~ /^RATE MONITOR first request after the switch accepted at /) { split($0, word, " "); finish[windows] = word[10] * 1000 }
        next
      }
      FNR == 1 {
        for (window = windows - 1; window >= 1; window--)
          if (!(window in finish) && (window + 1) in finish) finish[window] = finish[window + 1]
        if ($1 != "t") bad++
        next
      }
      {
        if ($1 !~ /^[0-9]+$/ || NF < 4) { bad++; next }
        if (released == "" || $1 + 0 < released) { startup++; next }
        for (window = 1; window <= windows; window++)
          if ($1 + 0 >= start[window] && (!(window in finish) || $1 + 0 <= finish[window])) { paused++; next }
        if ($2 ~ /_sync\/stage\[0\]/) { sync++; next }
        other++
        if (other <= 5) print "other " $1 " " $2 " " $4
      }
      END { printf "count %d %d %d %d %d\n", startup, paused, sync, other, bad }' "$log" "$report")
    read -r _ startup paused sync other bad <<< "$(grep '^count' <<< "$classes")"
    echo "timing checks: $startup before the reset release, $paused in the switch pauses, $sync at synchronizer first stages, $other others ($report)"
    grep '^other' <<< "$classes" | sed 's/^other/  timing check/'
    [ "$bad" -eq 0 ] || miss "$bad unparsed lines in $report"
    [ "$other" -eq 0 ] || miss "$other timing check violations outside the expected cases"
  fi
fi

grep -E '^(SWITCH|FIGURE (rate_|clk_mc_|requests_))' "$log" | sed 's/^/  /'
[ $misses -eq 0 ] || fail "rate switch on the $design at $period_ns ns: $misses misses"
echo "CHECK PASS: rate switch on the $design at $period_ns ns within $switch_limit clk_mc_lo cycles and $pulse_limit_ps ps"
