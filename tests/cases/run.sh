#!/usr/bin/env bash
set -u

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# A case passes when the check exits with the expected code and prints the
# expected line.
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

# build NAME COMMAND: a test input that must be made before the cases run.
build() {
  local name=$1
  shift
  "$@" > "$out/$name.build.log" 2>&1 || { echo "cannot build $name, see $out/$name.build.log"; echo "FAIL own-check-tests"; exit 2; }
}

# TWO LEVELS
# The stand-in top with four partitions whose clock tree is either one buffer
# or four delay cells deep. The deep one clocks its registers and SRAM about
# 2.5 ns after the top's, so a top register that feeds it misses hold and the
# clock spread misses its target.
levels=$cases/two_levels
build top_spef env NETLISTS="$levels/channel_shallow.v $levels/top.v" MODULE=sdi_gateway SPEF=$out/top.spef \
  sta -no_splash -exit "$levels/toy_spef.tcl"
for depth in shallow deep; do
  build ${depth}_spef env NETLISTS=$levels/channel_$depth.v MODULE=sdi_channel SPEF=$out/channel_$depth.spef \
    sta -no_splash -exit "$levels/toy_spef.tcl"
done
flat() {
  local depth=$1 spef=$2
  shift 2
  env TOP_NETLIST=$levels/top.v PARTITION_NETLIST=$levels/channel_$depth.v \
    TOP_SPEF_SLOW=$out/top.spef TOP_SPEF_FAST=$out/top.spef PARTITION_SPEF_SLOW=$spef PARTITION_SPEF_FAST=$spef \
    SDC_DIR=$levels MACRO_LIBS=$kit THREADS=1 "$@"
}
expect flat_timing_shallow 0 '^PASS flat_timing' flat shallow $out/channel_shallow.spef "$root/scripts/flat_timing.sh" $out/flat_shallow
expect flat_timing_deep 1 '^func +fast .* -0\.[0-9]+ .*FAIL$' flat deep $out/channel_deep.spef "$root/scripts/flat_timing.sh" $out/flat_deep
expect flat_timing_no_spef 2 'PARTITION_SPEF_SLOW: no file' flat shallow $out/none.spef "$root/scripts/flat_timing.sh" $out/flat_none
expect flat_timing_wrong_spef 2 'drivers of nets without parasitics' flat deep $out/channel_shallow.spef "$root/scripts/flat_timing.sh" $out/flat_wrong
expect clock_skew_shallow 0 '^PASS clock_skew' flat shallow $out/channel_shallow.spef "$root/scripts/clock_skew.sh" $out/clock_shallow
expect clock_skew_deep 1 '^slow +core_clk +all levels .*MISS$' flat deep $out/channel_deep.spef "$root/scripts/clock_skew.sh" $out/clock_deep

# HOLD BUFFERS
# Forty registers with two hold buffers, and four registers with four.
holds=$cases/hold_classes
build hold_few env FLOPS=40 BUFFERS=2 OUT=$out/hold_few.odb openroad -no_splash -no_init -threads 1 -exit "$holds/make_db.tcl"
build hold_many env FLOPS=4 BUFFERS=4 OUT=$out/hold_many.odb openroad -no_splash -no_init -threads 1 -exit "$holds/make_db.tcl"
hold() {
  env LEVELS=sdi_channel PARTITION_DB=$1 SDC_DIR=$holds MACRO_LIBS=$kit THREADS=1 "$root/scripts/hold_classes.sh" $2
}
expect hold_classes_few 0 '^sdi_channel +local +1 ' hold $out/hold_few.odb $out/hold_few
expect hold_classes_many 1 '^sdi_channel +all +4 .*MISS$' hold $out/hold_many.odb $out/hold_many
expect hold_classes_no_db 2 'no database' hold $out/hold_none.odb $out/hold_none

# A hold buffer on scan_en, which both modes hold constant, is classed under
# the flow's constraints. One that drives nothing has no class and stops the check.
build hold_control env FLOPS=4 BUFFERS=0 CONTROL=1 OUT=$out/hold_control.odb openroad -no_splash -no_init -threads 1 -exit "$holds/make_db.tcl"
build hold_stray env FLOPS=4 BUFFERS=0 STRAY=1 OUT=$out/hold_stray.odb openroad -no_splash -no_init -threads 1 -exit "$holds/make_db.tcl"
expect hold_classes_control 0 '^sdi_channel +1 of them classed under the flow constraints only' hold $out/hold_control.odb $out/hold_control
expect hold_classes_stray 2 '1 buffers with no hold path in any mode or in the flow.s constraints \(hold_91\)' \
  hold $out/hold_stray.odb $out/hold_stray

# An SRAM enable behind one delay cell, and behind twelve, which leave less
# setup slack than the flow's margin. The second level has a hundred
# registers, so that its hold buffers stay within their share.
build hold_sram_one env FLOPS=4 BUFFERS=0 SRAM=1 OUT=$out/hold_sram_one.odb openroad -no_splash -no_init -threads 1 -exit "$holds/make_db.tcl"
build hold_sram_twelve env FLOPS=100 BUFFERS=0 SRAM=12 OUT=$out/hold_sram_twelve.odb openroad -no_splash -no_init -threads 1 -exit "$holds/make_db.tcl"
expect hold_classes_sram_one 0 '^sdi_channel +sram +1 padded inputs, 1 cells, .* 0 under .* ok$' hold $out/hold_sram_one.odb $out/hold_sram_one
expect hold_classes_sram_twelve 1 '^sdi_channel +sram +1 padded inputs, 12 cells, .* 1 under .* MISS$' \
  hold $out/hold_sram_twelve.odb $out/hold_sram_twelve

# The same level with parasitics for every net, and with those of one net cut out.
build hold_spef env NETLISTS=$out/hold_few.odb.v MODULE=sdi_channel SPEF=$out/hold_few.spef \
  sta -no_splash -exit "$levels/toy_spef.tcl"
awk '/^\*D_NET q_0 / { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' $out/hold_few.spef > $out/hold_cut.spef
spef_hold() {
  env PARTITION_SPEF_SLOW=$2 PARTITION_SPEF_FAST=$2 LEVELS=sdi_channel PARTITION_DB=$1 SDC_DIR=$holds MACRO_LIBS=$kit \
    THREADS=1 "$root/scripts/hold_classes.sh" $3
}
expect hold_classes_spef 0 'sdi_channel, mode shift, .* extracted wires' spef_hold $out/hold_few.odb $out/hold_few.spef $out/hold_spef
expect hold_classes_cut_spef 2 '1 drivers of nets without parasitics \(register_0/Q\)' \
  spef_hold $out/hold_few.odb $out/hold_cut.spef $out/hold_cut

# UTILIZATION
# A strip at 50% over partitions 39.6 um apart, and the same 60 um apart.
use=$cases/utilization
for channel in 39.6 60; do
  build top_$channel env CHANNEL=$channel OUT=$out/top_$channel.odb openroad -no_splash -no_init -threads 1 -exit "$use/make_db.tcl"
done
expect utilization_near 0 '^PASS utilization' env LEVELS=sdi_gateway TOP_DB=$out/top_39.6.odb "$root/scripts/utilization.sh" $out/use_near
expect utilization_far 1 'channel u_channel0 u_channel1 +60\.00 um .*MISS$' \
  env LEVELS=sdi_gateway TOP_DB=$out/top_60.odb "$root/scripts/utilization.sh" $out/use_far
expect utilization_wrong_level 2 'holds sdi_gateway, not sdi_channel' \
  env LEVELS=sdi_channel PARTITION_DB=$out/top_60.odb "$root/scripts/utilization.sh" $out/use_wrong

# HAND-OFF SDC
# A top whose registers sit one, two and three buffers down its clock tree.
# The SDC generated from its constraints must time as they do, and the same
# SDC with its reference pin moved to the first register must not. A use of
# the helper that the generator can't write out stops it.
handoff=$cases/handoff_sdc
build handoff_spef env NETLISTS=$handoff/top.v MODULE=sdi_gateway SPEF=$out/handoff.spef \
  sta -no_splash -exit "$levels/toy_spef.tcl"
handoff_env() {
  env NETLIST=$handoff/top.v TOP=sdi_gateway CORNERS="slow typ fast" PROJECT_DIR=$root THREADS=1 \
    LIBS_SLOW=$kit/sg13g2_stdcell_slow_1p08V_125C.lib LIBS_TYP=$kit/sg13g2_stdcell_typ_1p20V_25C.lib \
    LIBS_FAST=$kit/sg13g2_stdcell_fast_1p32V_m40C.lib \
    SPEF_SLOW=$out/handoff.spef SPEF_TYP=$out/handoff.spef SPEF_FAST=$out/handoff.spef "$@"
}
mkdir -p $out/handoff_good $out/handoff_moved
expect handoff_sdc_generate 0 '^handoff_sdc: .* with 1 budgets' handoff_env SDC=$handoff/sdi_gateway.func.sdc \
  OUT=$out/handoff_good/sdi_gateway.func.sdc sta -no_splash -exit "$root/flow/lib/handoff_sdc.tcl"
sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin [get_pins {first\/CLK}]/' \
  $out/handoff_good/sdi_gateway.func.sdc > $out/handoff_moved/sdi_gateway.func.sdc
expect handoff_sdc_check_same 0 '^PASS handoff_sdc_check' handoff_env SDC_DIR=$handoff HANDOFF_DIR=$out/handoff_good \
  MODES=func "$root/scripts/handoff_sdc_check.sh" $out/handoff_check_same
expect handoff_sdc_check_moved 1 '^func +slow .*FAIL$' handoff_env SDC_DIR=$handoff HANDOFF_DIR=$out/handoff_moved \
  MODES=func "$root/scripts/handoff_sdc_check.sh" $out/handoff_check_moved
expect handoff_sdc_check_missing 2 'no generated SDC' handoff_env SDC_DIR=$handoff HANDOFF_DIR=$out/handoff_none \
  MODES=func "$root/scripts/handoff_sdc_check.sh" $out/handoff_check_missing
sed '/at_mean_arrival/a set core_mean [mean_clock_arrival core_clk slow]' $handoff/sdi_gateway.func.sdc > $out/handoff_other.sdc
expect handoff_sdc_other_helper 2 'line not written out' handoff_env SDC=$out/handoff_other.sdc \
  OUT=$out/handoff_other_out.sdc sta -no_splash -exit "$root/flow/lib/handoff_sdc.tcl"
# A clock that another mode's constraints put on a port which this mode
# times as data would time paths here, so it is not written as an idle clock.
printf 'create_clock -name data_clk -period 10.0 [get_ports data_in]\n' > $out/handoff_idle_other.sdc
expect handoff_sdc_idle_clock_times 2 'data_clk would time paths in this mode' handoff_env \
  SDC=$handoff/sdi_gateway.func.sdc OTHER_SDCS=$out/handoff_idle_other.sdc OUT=$out/handoff_idle_out.sdc \
  sta -no_splash -exit "$root/flow/lib/handoff_sdc.tcl"

# STRICT ANTENNA
# A floating inverter input on a Metal1 plate with a ratio of 208, which may
# stand, and the same beside one with a ratio of 299.
antenna=$cases/strict_antenna
build antenna_stands env PLATES=46 OUT=$out/antenna_stands.gds ${PYTHON_EXE:-python3} "$antenna/make_gds.py"
build antenna_over env PLATES="46 68" OUT=$out/antenna_over.gds ${PYTHON_EXE:-python3} "$antenna/make_gds.py"
strict() {
  env GDS=$1 TOPCELL=antenna_case THREADS=1 "$root/scripts/strict_antenna.sh" $2
}
expect strict_antenna_stands 0 '^Ant\.b_Metal1 +208\.[0-9] .* stands$' strict $out/antenna_stands.gds $out/antenna_stands
expect strict_antenna_over 1 '^Ant\.b_Metal1 +299\.[0-9] .* MISS$' strict $out/antenna_over.gds $out/antenna_over
expect strict_antenna_no_gds 2 'no layout' strict $out/antenna_none.gds $out/antenna_none

# EXTRA RULES
# A partition cell with a Metal3 scrap inside, which the check cuts away, and
# a top with a Metal4 stub of 0.2 x 0.8 um, then of 0.2 x 0.4 um (M4.d); and
# the short stub with a time limit of one second, which no part of the deck
# meets.
extra=$cases/extra_drc
build extra_clean env OUT=$out/extra_clean.gds STUB_LENGTH=0.8 ${PYTHON_EXE:-python3} "$extra/make_gds.py"
build extra_small env OUT=$out/extra_small.gds STUB_LENGTH=0.4 ${PYTHON_EXE:-python3} "$extra/make_gds.py"
extra() {
  env GDS=$1 TOPCELL=extra_case PARTITION=${3:-part_case} THREADS=1 "$root/scripts/extra_drc.sh" $2
}
expect extra_drc_clean 0 '^PASS extra_drc' extra $out/extra_clean.gds $out/extra_clean
expect extra_drc_small 1 '^M4\.d +1 +extra_case ' extra $out/extra_small.gds $out/extra_small
expect extra_drc_no_partition 2 'no cell sdi_channel' extra $out/extra_clean.gds $out/extra_none sdi_channel
expect extra_drc_time_limit 2 'part [a-z]+: exit 124' env TIME_LIMIT=1 GDS=$out/extra_small.gds TOPCELL=extra_case \
  PARTITION=part_case THREADS=1 "$root/scripts/extra_drc.sh" $out/extra_time_limit

echo "own-check-tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
