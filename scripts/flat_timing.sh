#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-2}
limit=${TIME_LIMIT:-3600}
constraints=${SDC_DIR:-$root/constraints}
export MACROS=${MACROS:-RM_IHPSG13_1P_512x64_c2_bm_bist}
export MACRO_LIBS=${MACRO_LIBS:-$root/build/sdi_channel/lib}

# Exit 1 is a slack below zero, exit 2 a run that could not be judged.
cannot() {
  echo "flat_timing: $*"
  echo "FAIL flat_timing"
  exit 2
}

# INPUTS
command -v sta > /dev/null || cannot "sta not found"
for name in TOP_NETLIST PARTITION_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST PARTITION_SPEF_SLOW PARTITION_SPEF_FAST; do
  test -f "${!name:-}" || cannot "$name: no file '${!name:-}'"
done
for mode in func shift; do
  test -f "$constraints/sdi_gateway.$mode.sdc" || cannot "no constraints $constraints/sdi_gateway.$mode.sdc"
done
mkdir -p "$out"
rm -f "$out/result.txt"

# SESSIONS
# One session for each mode and corner, as sign-off times each level.
for mode in func shift; do
  for corner in slow fast; do
    log=$out/$mode.$corner.log
    start=$(date +%s)
    MODE=$mode CORNER=$corner SDC=$constraints/sdi_gateway.$mode.sdc \
      RESULT=$out/result.txt REPORT=$out/$mode.$corner.rpt WORK=$out \
      timeout $limit sta -no_splash -threads $threads -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    grep '^flat:' "$log"
    [ $status -eq 124 ] && cannot "$mode $corner: over $limit s"
    [ $status -eq 0 ] || { grep -q "cannot run" "$log" || tail -n 20 "$log"; cannot "$mode $corner: the session stopped, see $log"; }
    grep -q "^$mode *$corner " "$out/result.txt" || cannot "$mode $corner: no result line"
    echo "flat_timing: $mode $corner in $(( $(date +%s) - start )) s"
  done
done

# VERDICT
missed=0
printf '%-6s %-5s | %9s %10s %7s %9s | %9s %10s %7s %9s\n' mode corner "setup WNS" TNS failing boundary "hold WNS" TNS failing boundary
while read -r mode corner setup_key setup_wns setup_tns setup_count setup_across hold_key hold_wns hold_tns hold_count hold_across; do
  [ "$setup_key $hold_key" = "setup hold" ] || cannot "unreadable result line for $mode $corner"
  verdict=PASS
  if awk -v s="$setup_wns" -v h="$hold_wns" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    verdict=FAIL
    missed=1
  fi
  printf '%-6s %-5s | %9s %10s %7s %9s | %9s %10s %7s %9s  %s\n' $mode $corner $setup_wns $setup_tns $setup_count $setup_across \
    $hold_wns $hold_tns $hold_count $hold_across $verdict
done < "$out/result.txt"
[ "$(wc -l < "$out/result.txt")" -eq 4 ] || cannot "expected four result lines"
echo "flat_timing: slack in ns; boundary is the worst path across a partition pin; worst paths in $out/*.rpt"
if [ $missed -ne 0 ]; then
  echo "FAIL flat_timing"
  exit 1
fi
echo "PASS flat_timing"
