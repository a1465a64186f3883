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
rm -f "$out/reduced.gds" "$out/result.txt" "$out/parts.txt"

"$python" "$root/scripts/extra_drc_reduce.py" "$gds" "$topcell" "$partition" "$out/reduced.gds"
[ $? -eq 0 ] || cannot "the layout could not be cut down"

# DECK RUN
# The deck is split into parts by rule family (extra_drc_split.py), each
# with only the derived layers its rules read, and the parts run side by
# side: run whole on the top, the deck had not ended after almost two hours.
# Each part runs in hierarchical mode, as the kit's run_drc.py runs the
# deck, with THREADS threads, at most JOBS parts at once. The deck takes a
# relative report path from the layout's folder, so every path is absolute.
# A part that stops, times out (TIME_LIMIT seconds), does not reach its
# end, or does not print the count of each of its rules fails the check.
jobs=${JOBS:-8}
rm -rf "$out/parts"
"$python" "$root/scripts/extra_drc_split.py" "$deck" "$out/parts" > "$out/parts.txt"
[ $? -eq 0 ] || { cat "$out/parts.txt"; cannot "the deck could not be split"; }
start=$(date +%s)
run_part() {
  local part=$1 begin status
  begin=$(date +%s)
  timeout "${TIME_LIMIT:-7200}" klayout -b -r "$out/parts/$part.drc" -rd input="$out/reduced.gds" -rd topcell="$topcell" \
    -rd report="$out/parts/$part.lyrdb" -rd log="$out/parts/$part.deck.log" -rd run_mode=deep -rd threads="$threads" \
    > "$out/parts/$part.log" 2>&1
  status=$?
  echo "$status $(( ($(date +%s) - begin) / 60 ))" > "$out/parts/$part.status"
}
running=0
for part in $(cat "$out/parts.txt"); do
  if [ $running -ge "$jobs" ]; then wait -n; running=$((running - 1)); fi
  run_part "$part" &
  running=$((running + 1))
done
wait
echo "extra_drc: deck ran $(( ($(date +%s) - start) / 60 )) minutes in $(wc -l < "$out/parts.txt") parts on $gds ($topcell, $partition cut to its pins)"
broken=0
reports=()
for part in $(cat "$out/parts.txt"); do
  read -r status minutes < "$out/parts/$part.status" || status=missing
  echo "extra_drc: part $part: exit $status, ${minutes:-?} minutes, $(wc -l < "$out/parts/$part.rules") rules"
  if [ "$status" != 0 ]; then
    tail -n 5 "$out/parts/$part.log"; broken=1; continue
  fi
  grep -q "KLayout DRC run for maximum ruleSet completed" "$out/parts/$part.log" \
    || { echo "extra_drc: part $part did not reach its end"; broken=1; continue; }
  while read -r rule; do
    grep -qF "Rule $rule: " "$out/parts/$part.log" || { echo "extra_drc: part $part printed no count for rule $rule"; broken=1; }
  done < "$out/parts/$part.rules"
  test -s "$out/parts/$part.lyrdb" || { echo "extra_drc: part $part wrote no report"; broken=1; continue; }
  reports+=("$out/parts/$part.lyrdb")
done
[ $broken -eq 0 ] || cannot "a part of the deck did not run to its end, see $out/parts"

# VERDICT
"$python" "$root/scripts/extra_drc_report.py" "${reports[@]}" > "$out/result.txt"
status=$?
cat "$out/result.txt"
[ $status -le 1 ] || cannot "the report database could not be read"
[ $status -eq 0 ] || { echo "FAIL extra_drc"; exit 1; }
echo "PASS extra_drc"
