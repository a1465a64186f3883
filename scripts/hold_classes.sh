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

# Exit 1 is a level over its budget, exit 2 a run that could not be judged,
# which includes a buffer that no hold path places in a class.
cannot() {
  echo "hold_classes: $*"
  echo "FAIL hold_classes"
  exit 2
}

command -v openroad > /dev/null || cannot "openroad not found"
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.unclassed "$out"/*.names "$out"/*.sram.*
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
  # One a sign-off mode, each with the partition's view of that mode (the
  # func view under the flow's constraints). A buffer takes the class of its
  # worst path over both modes and corners. A buffer that neither mode times (one on a test
  # control, which both modes hold constant) is classed in a third session
  # under the flow's constraints, which leave scan_en and test_mode free as
  # the hold repair that placed it did.
  session() {
    local mode=$1 sdc=$2 log=$out/$level.$1.log
    shift 2
    test -f "$sdc" || cannot "$level $mode: no constraints $sdc"
    local slow_libs="$platform/sg13g2_stdcell_slow_1p08V_125C.lib $macro_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    local fast_libs="$platform/sg13g2_stdcell_fast_1p32V_m40C.lib $macro_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"
    if [ -n "$blocks" ]; then
      local view=$blocks$([ $mode = shift ] && echo _shift)
      slow_libs="$slow_libs ${view}_slow.lib"
      fast_libs="$fast_libs ${view}_fast.lib"
    fi
    env "$@" DB=$db LEVEL=$level MODE=$mode SDC=$sdc SLOW_LIBS="$slow_libs" FAST_LIBS="$fast_libs" \
      SPEF_SLOW="$spef_slow" SPEF_FAST="$spef_fast" OUT=$out/$level.$mode.tsv \
      timeout $limit openroad -no_splash -no_init -threads $threads -exit "$root/scripts/hold_classes.tcl" > "$log" 2>&1
    local status=$?
    grep '^hold classes:' "$log"
    [ $status -eq 124 ] && cannot "$level $mode: over $limit s"
    [ $status -eq 0 ] || { grep -q "cannot run" "$log" || tail -n 20 "$log"; cannot "$level $mode: the session stopped, see $log"; }
    grep -q '^cells ' "$out/$level.$mode.tsv" 2>/dev/null || cannot "$level $mode: no cell area line"
  }
  for mode in func shift; do
    session $mode $constraints/$level.$mode.sdc SRAM_OUT=$out/$level.$mode.sram.tsv
  done
  tables="$out/$level.func.tsv $out/$level.shift.tsv"
  awk '$1 == "buffer" { seen[$2] = 1; if ($4 != "unmatched") timed[$2] = 1 }
    END { for (name in seen) if (!(name in timed)) print name }' $tables > "$out/$level.flow.names"
  if [ -s "$out/$level.flow.names" ]; then
    echo "$level: $(wc -l < "$out/$level.flow.names") buffers with no hold path in func or shift, classed under the flow's constraints"
    session flow $constraints/$level.flow.sdc BUFFERS=$out/$level.flow.names
    tables="$tables $out/$level.flow.tsv"
  fi

  # VERDICT
  awk -v level=$level -v limit=$share_limit -v unclassed=$out/$level.unclassed '
    $1 == "cells" { cells = $2; next }
    $1 != "buffer" { bad = 1; next }
    {
      name = $2
      if (!(name in area) || ($5 != "-" && (worst[name] == "-" || $5 + 0 < worst[name] + 0))) {
        area[name] = $3; class[name] = $4; worst[name] = $5; flow[name] = FILENAME ~ /\.flow\.tsv$/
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
      for (name in class) if (flow[name] && class[name] != "unmatched") by_flow++
      if (by_flow) printf "%-12s %d of them classed under the flow constraints only\n", level, by_flow
      for (name in class) if (class[name] == "unmatched") print name > unclassed
      if (count["unmatched"]) exit 3
      exit share <= limit ? 0 : 1
    }' $tables > "$out/$level.txt"
  status=$?
  printf '%-12s %-10s %6s %10s %7s\n' level class cells "area um2" share
  cat "$out/$level.txt"
  [ $status -eq 2 ] && cannot "$level: unreadable buffer list"
  [ $status -eq 3 ] && cannot "$level: $(wc -l < "$out/$level.unclassed") buffers with no hold path in any mode or in the flow's constraints ($(sort "$out/$level.unclassed" | head -n 5 | xargs))"
  [ $status -eq 1 ] && missed=1

  # SRAM INPUT PADDING
  # Each padded SRAM input path with its worst setup slack at the slow
  # corner over both modes, held to the setup margin that the level's flow
  # repairs with, so that padding never sits on a path that the flow counts
  # as critical.
  margin=$(awk '$1 == "export" && $2 == "SETUP_SLACK_MARGIN" { print $4 }' "$root/flow/$level/config.mk" 2>/dev/null)
  [ -n "$margin" ] || cannot "$level: no SETUP_SLACK_MARGIN in flow/$level/config.mk"
  awk -v level=$level -v margin=$margin -v list=$out/$level.sram.txt '
    $1 == "macros" { macros = $2; next }
    $1 != "pin" { bad = 1; next }
    {
      name = $2
      if (!(name in cells)) { cells[name] = $3; setup[name] = "-"; hold[name] = "-"; start[name] = $6 }
      if ($4 != "-" && (setup[name] == "-" || $4 + 0 < setup[name] + 0)) { setup[name] = $4; start[name] = $6 }
      if ($5 != "-" && (hold[name] == "-" || $5 + 0 < hold[name] + 0)) hold[name] = $5
    }
    END {
      if (bad) { print "unreadable"; exit 2 }
      printf "%-40s %5s %9s %9s  %s\n", "SRAM pin", "cells", "setup", "hold", "start" > list
      close(list)
      for (name in cells) {
        pins++; total += cells[name]
        if (setup[name] == "-") { untimed++; continue }
        if (worst == "" || setup[name] + 0 < worst + 0) { worst = setup[name]; at = name }
        if (setup[name] + 0 < margin) under++
        line[name] = sprintf("%-40s %5d %9.3f %9s  %s%s", name, cells[name], setup[name], hold[name], start[name], setup[name] + 0 < margin ? "  UNDER MARGIN" : "")
      }
      order = "sort -g -k3 >> " list
      for (name in line) print line[name] | order
      close(order)
      if (macros == 0) { printf "%-12s sram       no SRAM at this level\n", level; exit 0 }
      if (pins == 0) { printf "%-12s sram       %d SRAMs and no padded input\n", level, macros; exit 2 }
      if (untimed) { printf "%-12s sram       %d padded inputs with no setup path\n", level, untimed; exit 2 }
      printf "%-12s sram       %d padded inputs, %d cells, worst setup %+.3f ns at slow (%s), %d under the %.2f ns margin  %s\n",
        level, pins, total, worst, at, under, margin, under ? "MISS" : "ok"
      exit under ? 1 : 0
    }' $out/$level.func.sram.tsv $out/$level.shift.sram.tsv > "$out/$level.sram.summary"
  status=$?
  cat "$out/$level.sram.summary"
  [ $status -eq 2 ] && cannot "$level: SRAM input padding could not be judged"
  [ $status -eq 1 ] && missed=1
done
echo "hold_classes: each buffer in the class of its worst hold path over func and shift at both corners; buffers in $out/*.tsv; padded SRAM inputs in $out/*.sram.txt"
if [ $missed -ne 0 ]; then
  echo "FAIL hold_classes"
  exit 1
fi
echo "PASS hold_classes"
