#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
levels=${LEVELS:-sdi_channel sdi_gateway}

# TARGETS
# The specification's routed utilization (in percent) and channel width (in
# um), each a maximum; the SRAM keep-out is the floorplan's 10 um along the
# pin edge.
export PARTITION_TARGET=53 TOP_TARGET=50 CHANNEL_LIMIT=40
export SRAM_HALO=10 PARTITION=sdi_channel

# Exit 1 is a target missed, exit 2 a run that could not be judged.
cannot() {
  echo "utilization: $*"
  echo "FAIL utilization"
  exit 2
}

command -v openroad > /dev/null || cannot "openroad not found"
mkdir -p "$out"
rm -f "$out/result.txt"
for level in $levels; do
  case $level in
    sdi_channel) db=${PARTITION_DB:-} ;;
    sdi_gateway) db=${TOP_DB:-} ;;
    *) cannot "unknown level $level" ;;
  esac
  test -f "$db" || cannot "$level: no database '$db'"
  log=$out/$level.log
  DB=$db LEVEL=$level RESULT=$out/result.txt \
    timeout 600 openroad -no_splash -no_init -threads 1 -exit "$root/scripts/utilization.tcl" > "$log" 2>&1
  status=$?
  grep '^utilization:' "$log"
  [ $status -eq 0 ] || { grep -q "cannot run" "$log" || tail -n 20 "$log"; cannot "$level: the session stopped, see $log"; }
  grep -q "^$level " "$out/result.txt" || cannot "$level: no result"
done

# VERDICT
printf '%-12s %-28s %12s %16s  %s\n' level figure value target verdict
cat "$out/result.txt"
if grep -q 'MISS$' "$out/result.txt"; then
  echo "FAIL utilization"
  exit 1
fi
echo "PASS utilization"
