#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "tx-reset-view: $*"
  echo "FAIL tx-reset-view"
  exit 1
}

# INPUTS
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the kit's clock gate outputs unknown, and with them the
# rx front's storage.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "iverilog ${version:-of unknown version} found, 13 or later needed"

models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "${models[@]}"; do
  test -f "$file" || fail "no model $file"
done
bench=(tests/tx_reset_view/tx_reset_view_tb.v tests/tx_reset_view/view_monitor.v)

# RTL from the partition's design description. A file named in
# TX_RESET_VIEW_RTL replaces the RTL file of the same name, to run the check
# on a changed copy.
cd "$root"
for file in "${bench[@]}"; do
  test -f "$file" || fail "no bench file $file"
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sdi_channel.json"))["files"]))') \
  || fail "cannot read designs/sdi_channel.json"
for copy in ${TX_RESET_VIEW_RTL:-}; do
  test -f "$copy" || fail "no file $copy"
  replaced=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$copy")" ]; then
      rtl[$i]=$copy
      replaced=1
    fi
  done
  [ $replaced = 1 ] || fail "$copy replaces no RTL file"
  echo "tx-reset-view: $copy replaces the RTL file of that name"
done
for file in "${rtl[@]}"; do
  test -f "$file" || fail "no RTL file $file"
done

# BUILD AND RUN
mkdir -p "$out"
start=$(date +%s)
iverilog -g2005 -DFUNCTIONAL -s tx_reset_view_tb -o "$out/tx_reset_view.vvp" \
  "${bench[@]}" "${rtl[@]}" "${models[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "iverilog build failed"; }
built=$(date +%s)
timeout 120 vvp -n "$out/tx_reset_view.vvp" > "$out/sim.log" 2>&1 \
  || { tail -n 20 "$out/sim.log"; fail "simulation stopped"; }
done_at=$(date +%s)

# VERDICT
grep -v '\$finish called' "$out/sim.log"
echo "tx-reset-view: build $((built - start)) s, simulation $((done_at - built)) s"
grep -q '^TX_RESET_VIEW PASS$' "$out/sim.log" || fail "a watched core_clk view changed between core_clk edges, or never changed"
echo "PASS tx-reset-view"
