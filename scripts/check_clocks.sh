#!/usr/bin/env bash
# LAYOUT is the layout tool's command line from the make include; CHECK_DB, CHECK_SPEF and CHECK_EDIT pass through
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/clocks}
modes=${CHECK_MODES:-"func_hi_7200 func_hi func_lo"}
corners=${CHECK_CORNERS:-"SS FF"}
wall_limit_s=${CHECK_WALL_LIMIT_S:-600}

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

# inputs
[ -n "${LAYOUT:-}" ] || fail "LAYOUT does not name the layout tool"
[ -n "${CHECK_DB:-}" ] || fail "CHECK_DB does not name a layout"
[ -f "$CHECK_DB" ] || fail "layout $CHECK_DB not found"
CHECK_DB=$(readlink -f "$CHECK_DB")
for name in CHECK_SPEF CHECK_EDIT; do
  file=${!name:-}
  if [ -n "$file" ]; then
    [ -f "$file" ] || fail "$name file $file not found"
    export "$name=$(readlink -f "$file")"
  fi
done
export CHECK_DB
export BUILD_DIR=${BUILD_DIR:-$root/build/flow}
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.status

# one session for each mode and corner
cd "$root" || fail "cannot enter $root"
sessions=0
misses=0
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    CHECK_MODE=$mode CHECK_CORNER=$corner timeout "$wall_limit_s" $LAYOUT scripts/check_clocks.tcl > "$log" 2>&1
    echo $? > "$out/$mode.$corner.status"
    sessions=$((sessions + 1))
  done
done

read -r first_mode _ <<< "$modes"
read -r first_corner _ <<< "$corners"
first_log=$out/$first_mode.$first_corner.log
echo "clk_mc of $CHECK_DB, late arrivals in ps"
grep -m 1 -E '^CLOCKS [a-z_]+ [A-Z]+: limits' "$first_log" | sed 's/^CLOCKS [a-z_]* [A-Z]*: //'
printf '%-8s %-6s %9s %9s %9s %7s %9s  %-9s %-5s %-5s %-5s %6s  %s\n' \
  mode corner "ins. min" "ins. mean" "ins. max" skew "port off." insertion skew port slvt "ports" "worst port register"
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    status=$(cat "$out/$mode.$corner.status")
    row=$(grep -m 1 '^CLOCKS ROW ' "$log")
    if [ -n "$row" ]; then
      echo "$row" | awk '{ printf "%-8s %-6s %9s %9s %9s %7s %9s  %-9s %-5s %-5s %-5s %6s  %s\n", $3, $4, $5, $6, $7, $8, $9, $10, $11, $12, $13, $14, $15 }'
    elif [ "$status" = "124" ]; then
      printf '%-8s %-6s stopped by the wall-clock limit of %s s\n' "$mode" "$corner" "$wall_limit_s"
    else
      printf '%-8s %-6s not measured (exit %s)\n' "$mode" "$corner" "$status"
    fi
    if [ "$status" != "0" ] || [ -z "$row" ] || ! grep -q '^CHECK PASS' "$log"; then
      misses=$((misses + 1))
    fi
  done
done

# notes and failures of each session
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    grep -E '^CLOCKS [a-z_]+ [A-Z]+: (parasitics|clk_mc from|SRAM clock pins|clk_fab)' "$log"
    grep '^CHECK FAIL' "$log" | sed "s/^CHECK FAIL: /CHECK FAIL: $mode $corner: /"
    if [ "$(cat "$out/$mode.$corner.status")" != "0" ] && ! grep -q '^CHECK FAIL' "$log"; then
      echo "CHECK FAIL: $mode $corner: the session ended without a verdict, see $log"
      tail -3 "$log" | sed 's/^/  /'
    fi
  done
done
grep -m 1 -E '^CLOCKS [a-z_]+ [A-Z]+: [0-9]+ port registers' "$first_log"
echo "logs in $out"

[ "$sessions" -gt 0 ] || fail "no mode or corner to check"
[ "$misses" -eq 0 ] || fail "$misses of $sessions mode and corner sessions missed a limit or gave no figures"
echo "CHECK PASS: clk_mc insertion, skew, port registers and clock path cells within limits in $sessions mode and corner sessions"
