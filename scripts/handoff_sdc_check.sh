#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-2}
limit=${TIME_LIMIT:-3600}
tolerance=${TOLERANCE_PS:-5}
constraints=${SDC_DIR:-$root/constraints}
generated=${HANDOFF_DIR:-$root/build/handoff}
top=${TOP:-sdi_gateway}
modes=${MODES:-func shift}

# Exit 1 is a slack that moved by more than the tolerance, exit 2 a run that
# could not be judged.
cannot() {
  echo "handoff_sdc_check: $*"
  echo "FAIL handoff_sdc_check"
  exit 2
}

# INPUTS
# A routed database is read in OpenROAD, a netlist in OpenSTA.
if [ -n "${NETLIST:-}" ]; then
  tool=(sta -no_splash)
else
  tool=(openroad -no_splash -no_init)
fi
command -v ${tool[0]} > /dev/null || cannot "${tool[0]} not found"
for corner in SLOW FAST; do
  for name in LIBS_$corner SPEF_$corner; do
    [ -n "${!name:-}" ] || cannot "$name is not set"
  done
  test -f "$(eval echo \$SPEF_$corner)" || cannot "SPEF_$corner: no file '$(eval echo \$SPEF_$corner)'"
done
for mode in $modes; do
  test -f "$constraints/$top.$mode.sdc" || cannot "no constraints $constraints/$top.$mode.sdc"
  test -f "$generated/$top.$mode.sdc" || cannot "no generated SDC $generated/$top.$mode.sdc"
done
mkdir -p "$out"

# SESSIONS
# Each mode and corner is timed twice, once with the constraints and once
# with the generated SDC, in sessions of their own.
for mode in $modes; do
  for corner in slow fast; do
    key=$(echo $corner | tr a-z A-Z)
    libs=LIBS_$key
    spef=SPEF_$key
    for source in constraints generated; do
      sdc=$([ $source = constraints ] && echo "$constraints/$top.$mode.sdc" || echo "$generated/$top.$mode.sdc")
      figures=$out/$mode.$corner.$source.txt
      rm -f "$figures"
      LIBS="${!libs}" SPEF="${!spef}" SDC=$sdc FIGURES=$figures PROJECT_DIR=$root TOP=$top \
        timeout $limit "${tool[@]}" -threads $threads -exit "$root/scripts/handoff_sdc_check.tcl" \
        > "$out/$mode.$corner.$source.log" 2>&1
      status=$?
      [ $status -eq 124 ] && cannot "$mode $corner $source: over $limit s"
      [ $status -eq 0 ] || { grep "cannot run" "$out/$mode.$corner.$source.log" || tail -n 20 "$out/$mode.$corner.$source.log"; \
        cannot "$mode $corner $source: the session stopped"; }
      grep -q '^worst hold ' "$figures" 2> /dev/null || cannot "$mode $corner $source: no figures"
    done
  done
done

# VERDICT
# Every figure must be in both files, and each pair within the tolerance.
missed=0
printf '%-6s %-5s | %11s %11s | %11s %11s | %5s %8s\n' mode corner setup "generated" hold "generated" ports "worst ps"
for mode in $modes; do
  for corner in slow fast; do
    base=$out/$mode.$corner
    rm -f $base.differences.txt
    awk -v tolerance=$tolerance -v mode=$mode -v corner=$corner -v list=$base.differences.txt '
      function key(  k) { k = $1 " " $2; return k }
      FNR == NR { for (i = 3; i <= NF; i++) first[key(), i] = $i; fields[key()] = NF; next }
      {
        k = key(); seen[k] = 1
        if (!(k in fields) || fields[k] != NF) { print "only in the generated SDC or malformed: " $0 > list; bad++; next }
        for (i = 3; i <= NF; i++) {
          a = first[k, i]; b = $i
          if (a == "inf" || b == "inf") { if (a != b) { print k " field " i - 2 ": " a " against " b > list; bad++ }; continue }
          d = (a - b) * 1000; if (d < 0) d = -d
          if (d > worst) worst = d
          if (d > tolerance) { print k " field " i - 2 ": " a " against " b > list; bad++ }
        }
        if ($1 == "worst") value[$2] = a " " b
        if ($1 == "port") ports++
      }
      END {
        for (k in fields) if (!(k in seen)) { print "only in the constraints: " k > list; bad++ }
        split(value["setup"], s, " "); split(value["hold"], h, " ")
        printf "%-6s %-5s | %11s %11s | %11s %11s | %5d %8.1f  %s\n", mode, corner, s[1], s[2], h[1], h[2], ports, worst, bad ? "FAIL" : "PASS"
        exit bad ? 1 : 0
      }' $base.constraints.txt $base.generated.txt || missed=1
  done
done
if [ $missed -ne 0 ]; then
  echo "handoff_sdc_check: slack moved by more than $tolerance ps, see $out/*.differences.txt"
  echo "FAIL handoff_sdc_check"
  exit 1
fi
echo "handoff_sdc_check: slack in ns, both SDCs on the same layout; worst ps is the largest difference of any figure"
echo "PASS handoff_sdc_check"
