#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-2}

fail() {
  echo "rx_overflow: $*"
  echo "FAIL rx_overflow"
  exit 1
}

# INPUTS
command -v verilator > /dev/null || fail "verilator not found"
models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${models[@]}"; do
  test -f "$file" || fail "no model $file"
done
cd "$root"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sdi_gateway.json"))["files"]))') \
  || fail "cannot read designs/sdi_gateway.json"

# CELL MODELS
# The clock muxes come from the kit's Liberty functions and the clock gate
# from the scan simulation's model.
mkdir -p "$out"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models from $liberty failed"
sed -n '/^module sg13g2_slgcp_1/,/^endmodule/p' scripts/scan_models.v > "$out/clock_gate.v"
grep -q endmodule "$out/clock_gate.v" || fail "no clock gate model in scripts/scan_models.v"
models+=("$out/cells.v" "$out/clock_gate.v")

# BUILD AND RUN
# The bench's rx_overflow run, which the sign-off bench leaves out.
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module sdi_gateway_tb --Mdir "$out/obj" -o bench -Itb -Irtl/common \
  "${models[@]}" "${rtl[@]}" model/sdi_model_pkg.sv tb/sdi_bench_pkg.sv tb/sdi_gateway_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "verilator build failed"; }
"$out/obj/bench" +test=rx_overflow +period_ns=8.695 > "$out/sim.log" 2>&1
status=$?

# VERDICT
tail -n 5 "$out/sim.log"
[ $status = 0 ] || fail "the run failed (exit $status)"
echo "PASS rx_overflow"
