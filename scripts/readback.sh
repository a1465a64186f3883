#!/usr/bin/env bash
set -u

handoff=$1
signoff=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
partition=${PARTITION:-sdi_channel}
top=${TOP:-sdi_gateway}
modes=${MODES:-func shift}
corners=${CORNERS:-slow typ fast}
kit=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

# The release run's slacks and the read-back's agree within this share of
# the period.
agree_pct=2

# Exit 1 is a view that does not read back clean, exit 2 a read-back that
# could not run.
cannot() {
  echo "readback: $*"
  echo "FAIL readback"
  exit 2
}

faults=0
fault() {
  echo "readback: $* FAIL"
  faults=$((faults + 1))
}

corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
    *) cannot "unknown corner $1" ;;
  esac
}

sram_corner() {
  case $1 in
    fast) echo fast_1p32V_m55C ;;
    *) corner_name "$1" ;;
  esac
}

model() {
  echo "$handoff/${partition}_${1}_$2.lib"
}

command -v sta > /dev/null || cannot "sta not found"
test -n "${PYTHON_EXE:-}" || cannot "PYTHON_EXE not set (python with the klayout module)"
test -d "$handoff" || cannot "no hand-off folder $handoff"
report=$signoff/$top/report.json
test -f "$report" || cannot "no sign-off report $report"
rm -rf "$out"
mkdir -p "$out"

# FILES AND MANIFEST
needed="$partition.lef $partition.gds $partition.v $top.gds $top.v"
for corner in $corners; do
  needed="$needed ${partition}_$corner.spef ${top}_$corner.spef"
  for mode in $modes; do
    needed="$needed $(basename "$(model "$mode" "$corner")")"
  done
done
for mode in $modes; do
  needed="$needed $top.$mode.sdc"
done
for file in $needed; do
  test -f "$handoff/$file" || cannot "no view $handoff/$file"
done
if [ -f "$handoff/MANIFEST" ]; then
  (cd "$handoff" && grep -v '^#' MANIFEST | sha256sum --quiet -c -) > "$out/manifest.log" 2>&1 \
    || fault "a view differs from its checksum in the manifest, see $out/manifest.log"
  for file in $needed; do
    grep -q "  $file\$" "$handoff/MANIFEST" || fault "$file is not in the manifest"
  done
else
  fault "no MANIFEST in $handoff"
fi

# LEF AND GDS
$PYTHON_EXE "$root/scripts/readback_layout.py" "$kit/sg13g2.map" "$partition" "$handoff/$partition.lef" \
  "$handoff/$partition.gds" "$top" "$handoff/$top.gds" "$handoff/$top.v" > "$out/layout.log" 2>&1
status=$?
cat "$out/layout.log"
[ $status -eq 2 ] && cannot "the layout read-back stopped, see $out/layout.log"
[ $status -eq 0 ] || fault "LEF and GDS"

# TIMING MODELS
# Each model in a session of its own with the partition's netlist and its
# parasitics of the same corner. The model's operating point must be the
# kit's for that corner.
for corner in $corners; do
  for mode in $modes; do
    lib=$(model "$mode" "$corner")
    log=$out/model.$mode.$corner.log
    KIND=model TOP=$partition MODEL=$lib NETLIST=$handoff/$partition.v SPEF=$handoff/${partition}_$corner.spef \
      KIT_LIB="$kit/lib/sg13g2_stdcell_$(corner_name "$corner").lib $kit/lib/${sram}_$(sram_corner "$corner").lib" \
      sta -no_splash -exit "$root/scripts/readback_timing.tcl" > "$log" 2>&1
    status=$?
    grep '^readback timing:' "$log" | grep -v reading
    grep -q 'cannot run' "$log" && cannot "model $mode $corner: see $log"
    [ $status -eq 0 ] || fault "model $mode $corner, see $log"
    warnings=$(grep -c -i '^warning' "$log")
    [ "$warnings" -eq 0 ] || fault "model $mode $corner: $warnings warnings, see $log"
    for key in nom_voltage nom_temperature; do
      own=$(grep -m1 "$key" "$lib" | tr -dc '0-9.-')
      kits=$(grep -m1 "$key" "$kit/lib/sg13g2_stdcell_$(corner_name "$corner").lib" | tr -dc '0-9.-')
      [ -n "$own" ] && awk -v a="$own" -v b="$kits" 'BEGIN { exit !(a + 0 == b + 0) }' \
        || fault "model $mode $corner: $key $own, the kit's $kits"
    done
  done
done

# TOP AT EACH MODE AND CORNER
# The top's netlist, its parasitics and the hand-off SDC with the model of
# the same mode and corner. Every check_setup finding and every object that
# the SDC names and the netlist lacks is a fault, and the worst setup and
# hold slacks must agree with the release run's sign-off.
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['period_ns'])" "$report") \
  || cannot "no period_ns in $report"
tolerance=$(awk -v p="$period" -v s="$agree_pct" 'BEGIN { printf "%.4f", p * s / 100 }')
printf '%-6s %-5s %9s %9s %9s %9s %7s\n' mode corner setup signoff hold signoff verdict > "$out/slacks.txt"
for mode in $modes; do
  for corner in $corners; do
    name=$(corner_name "$corner")
    log=$out/top.$mode.$corner.log
    KIND=top TOP=$top MODEL=$(model "$mode" "$corner") NETLIST=$handoff/$top.v SPEF=$handoff/${top}_$corner.spef \
      SDC=$handoff/$top.$mode.sdc KIT_LIB="$kit/lib/sg13g2_stdcell_$name.lib" \
      sta -no_splash -exit "$root/scripts/readback_timing.tcl" > "$log" 2>&1
    status=$?
    grep -q 'cannot run' "$log" && cannot "top $mode $corner: see $log"
    grep -q '^readback timing: setup' "$log" || cannot "top $mode $corner: the session ended early (exit $status), see $log"
    unmatched=$(grep -i '^warning' "$log" | grep -c 'not found')
    [ "$unmatched" -eq 0 ] || fault "top $mode $corner: $unmatched objects of the SDC not found, see $log"
    sed '/check_setup begin/,/check_setup end/d' "$log" | grep -i '^warning' | grep -v 'not found' \
      | sed 's/^/readback: note: /' | sort -u | head -n 5
    findings=$(sed -n '/check_setup begin/,/check_setup end/p' "$log" | grep -v '^readback timing' | tr -s ' \n' ' ')
    [ -z "$findings" ] || fault "top $mode $corner: check_setup:$findings"
    missing=$(sed -n 's/^readback timing: unannotated //p' "$log")
    [ "$missing" = 0 ] || fault "top $mode $corner: $missing drivers without parasitics"

    # Clocks of the mode as sign-off created them.
    ours=$(sed -n 's/^readback timing: clocks //p' "$log")
    theirs=$(awk -F'\t' '$1 == "clock" { print $2 }' "$signoff/$top/timing/$mode/$name/sta.tsv" 2>/dev/null | sort | tr '\n' ' ')
    [ -n "$theirs" ] || cannot "no clock rows in $signoff/$top/timing/$mode/$name/sta.tsv"
    [ "$(echo $ours | tr ' ' '\n' | sort | tr '\n' ' ')" = "$theirs" ] \
      || fault "top $mode $corner: clocks '$ours', sign-off's '$theirs'"

    read setup hold < <(sed -n 's/^readback timing: setup \(\S*\) hold \(\S*\)/\1 \2/p' "$log")
    read their_setup their_hold < <(python3 -c "
import json, sys
figures = json.load(open(sys.argv[1]))['figures']
print(figures['setup_slack_${mode}_${name}_ns'], figures['hold_slack_${mode}_${name}_ns'])" "$report") \
      || cannot "no slack of $mode $name in $report"
    verdict=$(awk -v a="$setup" -v b="$their_setup" -v c="$hold" -v d="$their_hold" -v t="$tolerance" \
      'BEGIN { x = a - b; y = c - d; if (x < 0) x = -x; if (y < 0) y = -y; print (x <= t && y <= t) ? "agree" : "differ" }')
    printf '%-6s %-5s %9.4f %9.4f %9.4f %9.4f %7s\n' "$mode" "$corner" "$setup" "$their_setup" "$hold" "$their_hold" \
      "$verdict" >> "$out/slacks.txt"
    [ "$verdict" = agree ] || fault "top $mode $corner: slack differs from sign-off by more than $tolerance ns"
  done
done
cat "$out/slacks.txt"

if [ $faults -gt 0 ]; then
  echo "readback: $faults faults"
  echo "FAIL readback"
  exit 1
fi
echo "PASS readback"
