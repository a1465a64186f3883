#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
gds=${GDS:-}
topcell=${TOPCELL:-sdi_gateway}
threads=${THREADS:-2}

# The metal ratio that may stand against the deck's limit of 200.
ratio_limit=${RATIO_LIMIT:-220}

# Exit 1 is a net over the limit, exit 2 a run that could not be judged.
cannot() {
  echo "strict_antenna: $*"
  echo "FAIL strict_antenna"
  exit 2
}

command -v klayout > /dev/null || cannot "klayout not found"
command -v python3 > /dev/null || cannot "python3 not found"
test -f "$gds" || cannot "no layout '$gds'"
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$decks/antenna.drc" || cannot "no antenna deck in '$decks'"
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/result.txt"

# STRICT DECK
# The kit's deck takes a net for protected when any diffusion joins it through
# the whole stack, so a gate whose driver is joined only on a higher metal
# passes. This copy looks for the diffusion at each layer's own step, with the
# layers below it alone, as the wafer stands when that layer is etched, and
# judges an unprotected step by the ratio without a diode.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  [ "$(grep -cF -- "$edit" "$out/strict.drc")" -eq 1 ] || cannot "the kit's deck no longer takes the edit '$edit'"
done

# DECK RUN
# The deck takes a relative report path from the layout's folder, so every
# path given to it is absolute.
start=$(date +%s)
timeout "${TIME_LIMIT:-5400}" klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
echo "strict_antenna: deck ran $(( ($(date +%s) - start) / 60 )) minutes on $gds ($topcell), exit $status"
[ $status -eq 0 ] || { tail -n 20 "$out/klayout.log"; cannot "the deck stopped, see $out/klayout.log"; }
grep -q "Executing rule Ant.i" "$out/klayout.log" || cannot "the deck did not reach its last rule, see $out/klayout.log"
test -s "$out/antenna.lyrdb" || cannot "no report database"

# VERDICT
python3 "$root/scripts/strict_antenna_report.py" "$out/antenna.lyrdb" "$ratio_limit" > "$out/result.txt"
status=$?
cat "$out/result.txt"
[ $status -le 1 ] || cannot "the report database could not be read"
[ $status -eq 0 ] || { echo "FAIL strict_antenna"; exit 1; }
echo "PASS strict_antenna"
