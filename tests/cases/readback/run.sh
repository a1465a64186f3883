#!/usr/bin/env bash
set -u

handoff=$1
signoff=$2
out=$3
root=$(cd "$(dirname "$0")/../../.." && pwd)
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# A case passes when the read-back exits with the expected code and prints
# the expected line.
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$code" ] && grep -Eq -- "$pattern" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name (exit $status)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, expected $code and '$pattern'; see $out/$name.log"
  fi
}

# A copy of the hand-off folder whose views are links to the originals.
copy() {
  mkdir -p "$out/$1"
  for file in "$handoff"/*; do ln -sfn "$(readlink -f "$file")" "$out/$1/$(basename "$file")"; done
}

# PIN MOVED IN THE LEF
# desk_data[0] moved 5 um east in the abstract, as a LEF written from an
# older layout would have it.
copy lef_pin_moved
rm "$out/lef_pin_moved/sdi_channel.lef"
awk '$1 == "PIN" { pin = $2 } pin == "desk_data[0]" && $1 == "RECT" { $2 += 5; $4 += 5; $0 = "        " $0 } { print }' \
  "$handoff/sdi_channel.lef" > "$out/lef_pin_moved/sdi_channel.lef"
cmp -s "$handoff/sdi_channel.lef" "$out/lef_pin_moved/sdi_channel.lef" && { echo "cannot move the pin"; exit 2; }
expect lef_pin_moved 1 'pin desk_data\[0\]: LEF shape .* not covered by pin shapes of the GDS' \
  env MODES=func CORNERS=fast "$root/scripts/readback.sh" "$out/lef_pin_moved" "$signoff" "$out/lef_pin_moved.out"

# CLOCK MISSING FROM THE SDC
# The func SDC without rx_wclk2, however the file creates it.
copy clock_missing
rm "$out/clock_missing/sdi_gateway.func.sdc"
{
  echo 'rename create_clock readback_create_clock'
  echo 'proc create_clock {args} { if {"rx_wclk2" in $args} return; readback_create_clock {*}$args }'
  cat "$handoff/sdi_gateway.func.sdc"
  echo 'rename create_clock {}'
  echo 'rename readback_create_clock create_clock'
} > "$out/clock_missing/sdi_gateway.func.sdc"
expect clock_missing 1 'top func fast: clocks .*, sign-off' \
  env MODES=func CORNERS=fast "$root/scripts/readback.sh" "$out/clock_missing" "$signoff" "$out/clock_missing.out"

echo "readback tests: $passed passed, $failed failed"
[ $failed -eq 0 ] && echo "PASS readback-tests" || { echo "FAIL readback-tests"; exit 1; }
