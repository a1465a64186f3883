#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-2}
limit=${TIME_LIMIT:-3600}
constraints=${SDC_DIR:-$root/constraints}
export MACROS=${MACROS:-RM_IHPSG13_1P_512x64_c2_bm_bist}
export MACRO_LIBS=${MACRO_LIBS:-$root/build/sdi_channel/lib}

# LIMITS
# The specification's clock targets in func, in ns.
export CORE_SKEW_NS=0.6 CORE_INSERTION_NS=5.1 PARTITION_INSERTION_NS=2.7
export SKEW_NS=0.5 INSERTION_NS=2.7

# Exit 1 is a target missed, exit 2 a run that could not be judged.
cannot() {
  echo "clock_skew: $*"
  echo "FAIL clock_skew"
  exit 2
}

# INPUTS
command -v sta > /dev/null || cannot "sta not found"
for name in TOP_NETLIST PARTITION_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST PARTITION_SPEF_SLOW PARTITION_SPEF_FAST; do
  test -f "${!name:-}" || cannot "$name: no file '${!name:-}'"
done
test -f "$constraints/sdi_gateway.func.sdc" || cannot "no constraints $constraints/sdi_gateway.func.sdc"
mkdir -p "$out"
rm -f "$out/result.txt"

# SESSIONS
for corner in slow fast; do
  log=$out/func.$corner.log
  start=$(date +%s)
  MODE=func CORNER=$corner SDC=$constraints/sdi_gateway.func.sdc RESULT=$out/result.txt WORK=$out \
    timeout $limit sta -no_splash -threads $threads -exit "$root/scripts/clock_skew.tcl" > "$log" 2>&1
  status=$?
  grep -E '^(flat|clock):' "$log"
  [ $status -eq 124 ] && cannot "$corner: over $limit s"
  [ $status -eq 0 ] || { grep -q "cannot run" "$log" || tail -n 20 "$log"; cannot "$corner: the session stopped, see $log"; }
  grep -q "^clock skew: $corner, [0-9]* misses" "$log" || cannot "$corner: no summary line"
  grep -q "^$corner *core_clk *all levels" "$out/result.txt" || cannot "$corner: no core_clk result"
  echo "clock_skew: $corner in $(( $(date +%s) - start )) s"
done

# VERDICT
printf '%-5s %-9s %-10s %6s %7s %7s %7s %7s %-9s %s\n' corner clock scope sinks first last skew insertion limits verdict
cat "$out/result.txt"
echo "clock_skew: latest rising arrival in ns with the 5% late derate; insertion counts from the block pin, and for a partition from its own clock pin"
if grep -q 'MISS$' "$out/result.txt"; then
  echo "FAIL clock_skew"
  exit 1
fi
echo "PASS clock_skew"
