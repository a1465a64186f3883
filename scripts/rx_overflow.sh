#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-2}

# A run that cannot be built or read exits 2, and a bench that finds an error
# exits 1.
broken() {
  echo "rx_overflow: $*"
  echo "FAIL rx_overflow"
  exit 2
}

fail() {
  echo "rx_overflow: $*"
  echo "FAIL rx_overflow"
  exit 1
}

# INPUTS
command -v verilator > /dev/null || broken "verilator not found"
models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${models[@]}"; do
  test -f "$file" || broken "no model $file"
done
cd "$root"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sdi_gateway.json"))["files"]))') \
  || broken "cannot read designs/sdi_gateway.json"

# CELL MODELS
# The clock muxes come from the kit's Liberty functions and the clock gate
# from the scan simulation's model.
mkdir -p "$out"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || broken "cell models from $liberty failed"
sed -n '/^module sg13g2_slgcp_1/,/^endmodule/p' scripts/scan_models.v > "$out/clock_gate.v"
grep -q endmodule "$out/clock_gate.v" || broken "no clock gate model in scripts/scan_models.v"
models+=("$out/cells.v" "$out/clock_gate.v")

# BUILD AND RUN
# The bench's rx_overflow run, which the sign-off bench leaves out.
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module sdi_gateway_tb --Mdir "$out/obj" -o bench -Itb -Irtl/common \
  "${models[@]}" "${rtl[@]}" model/sdi_model_pkg.sv tb/sdi_bench_pkg.sv tb/sdi_gateway_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; broken "verilator build failed"; }
"$out/obj/bench" +test=rx_overflow +period_ns=8.695 > "$out/sim.log" 2>&1
status=$?

# VERDICT
# The bench ends with $finish whatever it found, so the exit status alone
# never shows a failed check. The verdict reads the bench's result line.
tail -n 5 "$out/sim.log"
[ $status = 0 ] || broken "the run failed (exit $status)"
grep -Eq "^BENCH (PASS|FAIL)" "$out/sim.log" || broken "the bench printed no result line"
grep -m 5 "BENCH FAIL" "$out/sim.log"
grep -q "^BENCH PASS$" "$out/sim.log" || fail "the bench reported no pass"
echo "PASS rx_overflow"
