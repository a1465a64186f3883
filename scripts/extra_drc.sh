#!/usr/bin/env bash
set -u

# EXTRA RULES ON THE TOP'S OWN SHAPES
# The kit's extra deck (minimum metal areas, end-cap enclosures and others)
# on the top's GDS with each partition cut down to its pins. The partition's
# own sign-off runs the extra rules on its whole GDS, and the top's runs only
# the main rules, so this covers the top's cells and wires and where they
# meet the partitions' pins.
# Exit 0: no marker. 1: markers. 2: a run that could not be judged.
out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
gds=${GDS:-}
topcell=${TOPCELL:-sdi_gateway}
partition=${PARTITION:-sdi_channel}
threads=${THREADS:-2}
python=${PYTHON_EXE:-python3}

cannot() {
  echo "extra_drc: $*"
  echo "FAIL extra_drc"
  exit 2
}

command -v klayout > /dev/null || cannot "klayout not found"
command -v "$python" > /dev/null || cannot "$python not found"
test -f "$gds" || cannot "no layout '$gds'"
deck=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
test -f "$deck" || cannot "no extra-rule deck '$deck'"
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/reduced.gds" "$out/maximal.lyrdb" "$out/result.txt" "$out/klayout.log" "$out/deck.log"

"$python" "$root/scripts/extra_drc_reduce.py" "$gds" "$topcell" "$partition" "$out/reduced.gds"
[ $? -eq 0 ] || cannot "the layout could not be cut down"

# DECK RUN
# Hierarchical mode, as the kit's run_drc.py runs it. The deck takes a
# relative report path from the layout's folder, so every path is absolute.
start=$(date +%s)
timeout "${TIME_LIMIT:-7200}" klayout -b -r "$deck" -rd input="$out/reduced.gds" -rd topcell="$topcell" \
  -rd report="$out/maximal.lyrdb" -rd log="$out/deck.log" -rd run_mode=deep -rd threads="$threads" \
  > "$out/klayout.log" 2>&1
status=$?
echo "extra_drc: deck ran $(( ($(date +%s) - start) / 60 )) minutes on $gds ($topcell, $partition cut to its pins), exit $status"
[ $status -eq 0 ] || { tail -n 20 "$out/klayout.log"; cannot "the deck stopped, see $out/klayout.log"; }
grep -q "KLayout DRC run for maximum ruleSet completed" "$out/klayout.log" || cannot "the deck did not reach its end, see $out/klayout.log"
test -s "$out/maximal.lyrdb" || cannot "no report database"

# VERDICT
"$python" "$root/scripts/extra_drc_report.py" "$out/maximal.lyrdb" > "$out/result.txt"
status=$?
cat "$out/result.txt"
[ $status -le 1 ] || cannot "the report database could not be read"
[ $status -eq 0 ] || { echo "FAIL extra_drc"; exit 1; }
echo "PASS extra_drc"
