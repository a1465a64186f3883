#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-2}
limit=${TIME_LIMIT:-3600}
levels=${LEVELS:-sdi_channel sdi_gateway}
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
macro_libs=${MACRO_LIBS:-$root/build/sdi_channel/lib}
views=${PARTITION_VIEWS:-$root/build/sdi_channel/views}
constraints=${SDC_DIR:-$root/constraints}
export PROJECT_DIR=$root

# The specification's hold buffer budget, in percent of standard-cell area.
share_limit=10

# Exit 1 is a level over its budget, exit 2 a run that could not be judged.
cannot() {
  echo "hold_classes: $*"
  echo "FAIL hold_classes"
  exit 2
}

command -v openroad > /dev/null || cannot "openroad not found"
mkdir -p "$out"
rm -f "$out"/*.tsv
missed=0
for level in $levels; do
  case $level in
    sdi_channel) db=${PARTITION_DB:-}; spef_slow=${PARTITION_SPEF_SLOW:-}; spef_fast=${PARTITION_SPEF_FAST:-}; blocks="" ;;
    sdi_gateway) db=${TOP_DB:-}; spef_slow=${TOP_SPEF_SLOW:-}; spef_fast=${TOP_SPEF_FAST:-}; blocks=$views/sdi_channel ;;
    *) cannot "unknown level $level" ;;
  esac
  test -f "$db" || cannot "$level: no database '$db'"
  for spef in $spef_slow $spef_fast; do
    test -f "$spef" || cannot "$level: no parasitics $spef"
  done

  # SESSIONS
  # One a sign-off mode, each with the partition's view of that mode. A
  # buffer takes the class of its worst path over both modes and corners.
  for mode in func shift; do
    slow_libs="$platform/sg13g2_stdcell_slow_1p08V_125C.lib $macro_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    fast_libs="$platform/sg13g2_stdcell_fast_1p32V_m40C.lib $macro_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"
    if [ -n "$blocks" ]; then
      view=$blocks$([ $mode = func ] || echo _$mode)
      slow_libs="$slow_libs ${view}_slow.lib"
      fast_libs="$fast_libs ${view}_fast.lib"
    fi
    log=$out/$level.$mode.log
    DB=$db LEVEL=$level MODE=$mode SDC=$constraints/$level.$mode.sdc SLOW_LIBS="$slow_libs" FAST_LIBS="$fast_libs" \
      SPEF_SLOW="$spef_slow" SPEF_FAST="$spef_fast" OUT=$out/$level.$mode.tsv \
      timeout $limit openroad -no_splash -no_init -threads $threads -exit "$root/scripts/hold_classes.tcl" > "$log" 2>&1
    status=$?
    grep '^hold classes:' "$log"
    [ $status -eq 124 ] && cannot "$level $mode: over $limit s"
    [ $status -eq 0 ] || { grep -q "cannot run" "$log" || tail -n 20 "$log"; cannot "$level $mode: the session stopped, see $log"; }
    grep -q '^cells ' "$out/$level.$mode.tsv" 2>/dev/null || cannot "$level $mode: no cell area line"
  done

  # VERDICT
  awk -v level=$level -v limit=$share_limit '
    $1 == "cells" { cells = $2; next }
    $1 != "buffer" { bad = 1; next }
    {
      name = $2
      if (!(name in area) || ($5 != "-" && (worst[name] == "-" || $5 + 0 < worst[name] + 0))) {
        area[name] = $3; class[name] = $4; worst[name] = $5
      }
    }
    END {
      if (bad || cells <= 0) { print "unreadable"; exit 2 }
      n = split("macro port scan crossing local unmatched", order, " ")
      for (name in area) { count[class[name]]++; sum[class[name]] += area[name]; total += area[name]; buffers++ }
      for (i = 1; i <= n; i++)
        printf "%-12s %-10s %6d %10.0f %6.2f%%\n", level, order[i], count[order[i]], sum[order[i]], 100 * sum[order[i]] / cells
      share = 100 * total / cells
      printf "%-12s %-10s %6d %10.0f %6.2f%%  of %.0f um2, limit %d%%  %s\n", level, "all", buffers, total, share, cells, limit, share <= limit ? "ok" : "MISS"
      exit share <= limit ? 0 : 1
    }' "$out/$level.func.tsv" "$out/$level.shift.tsv" > "$out/$level.txt"
  status=$?
  printf '%-12s %-10s %6s %10s %7s\n' level class cells "area um2" share
  cat "$out/$level.txt"
  [ $status -eq 2 ] && cannot "$level: unreadable buffer list"
  [ $status -eq 1 ] && missed=1
done
echo "hold_classes: each buffer in the class of its worst hold path over func and shift at both corners; buffers in $out/*.tsv"
if [ $missed -ne 0 ]; then
  echo "FAIL hold_classes"
  exit 1
fi
echo "PASS hold_classes"
