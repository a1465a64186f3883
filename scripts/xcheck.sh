#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "xcheck: $*"
  echo "FAIL xcheck"
  exit 1
}

# INPUTS
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "${models[@]}"; do
  test -f "$file" || fail "no model $file"
done

# RTL from the design description. A file named in XCHECK_RTL replaces the RTL
# file of the same name, to run the check on a changed copy.
cd "$root"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sdi_gateway.json"))["files"]))') \
  || fail "cannot read designs/sdi_gateway.json"
for copy in ${XCHECK_RTL:-}; do
  test -f "$copy" || fail "no file $copy"
  replaced=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$copy")" ]; then
      rtl[$i]=$copy
      replaced=1
    fi
  done
  [ $replaced = 1 ] || fail "$copy replaces no RTL file"
  echo "xcheck: $copy replaces the RTL file of that name"
done
for file in "${rtl[@]}"; do
  test -f "$file" || fail "no RTL file $file"
done

# BUILD AND RUN
mkdir -p "$out"
start=$(date +%s)
iverilog -g2005 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  tests/xcheck/xcheck_tb.v tests/xcheck/xcheck_port.v "${rtl[@]}" "${models[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "iverilog build failed"; }
built=$(date +%s)
vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || { tail -n 20 "$out/sim.log"; fail "simulation stopped"; }
done_at=$(date +%s)

# VERDICT
grep -E '(PASS|FAIL)$|^[0-9]+ ports' "$out/sim.log" | grep -v '^XCHECK'
echo "xcheck: build $((built - start)) s, simulation $((done_at - built)) s"
grep -q '^XCHECK PASS' "$out/sim.log" || fail "a control output was unknown after reset"
echo "PASS xcheck"
