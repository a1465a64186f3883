#!/usr/bin/env bash
set -u

design=$1
db=$2
out=$3
partition_out=${4:-}
threads=${THREADS:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "scan-sim: $*"
  echo "FAIL scan-sim"
  exit 1
}

# INPUTS
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done
test -f "$db" || fail "no database $db"
test -f "$liberty" || fail "no Liberty $liberty"
if [ -n "$partition_out" ]; then
  test -f "$partition_out/chains.txt" -a -f "$partition_out/netlist.v" || fail "no partition trace in $partition_out"
  grep -q fault "$partition_out/chains.txt" && fail "the partition's own trace has faults"
fi
mkdir -p "$out"
start=$(date +%s)

# NETLIST AND CHAINS
DB=$db OUT=$out PARTITION_CHAINS=${partition_out:+$partition_out/chains.txt} \
  openroad -no_splash -no_init -threads $threads -exit "$root/scripts/scan_chains.tcl" > "$out/trace.log" 2>&1 \
  || { tail -n 20 "$out/trace.log"; fail "netlist or trace failed"; }
grep '^scan:' "$out/trace.log"
# A netlist given in NETLIST is simulated in place of the one from the database.
netlist=${NETLIST:-$out/netlist.v}
test -f "$netlist" || fail "no netlist $netlist"

# CELL MODELS
# Combinational cells, flops and latches come from the kit's Liberty functions.
# The clock gate is left out there and is modelled in scan_models.v.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models from $liberty failed"

# BUILD AND RUN
sources=("$root/scripts/scan_tb.v" "$root/scripts/scan_models.v" "$out/cells.v" "$netlist")
[ -n "$partition_out" ] && sources+=("$partition_out/netlist.v")
rm -rf "$out/obj"
verilator --binary --timing -j $threads --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
  -I"$out" --Mdir "$out/obj" -o scan_sim "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "verilator build failed"; }
built=$(date +%s)
"$out/obj/scan_sim" > "$out/sim.log" 2>&1 || { tail -n 20 "$out/sim.log"; fail "simulation stopped"; }
done_at=$(date +%s)

# VERDICT
while read -r word chain key flops key2 latches key3 inverted rest; do
  [ "$key" = flops ] || continue
  through=""
  [ "$rest" != "through -" ] && through=", $rest"
  echo "chain $chain: $flops flops, $latches lockup latches$through"
done < "$out/chains.txt"
grep '^chain .* fault' "$out/chains.txt"
grep -E '^chain [0-9]+ length|^[0-9]+ chains' "$out/sim.log"
echo "scan-sim: build $((built - start)) s, simulation $((done_at - built)) s"
grep -q fault "$out/chains.txt" && fail "chain trace has faults"
grep -q '^SHIFT PASS' "$out/sim.log" || fail "a chain did not shift its pattern"
echo "PASS scan-sim"
