#!/bin/bash
# Idle and partial-load power as shares of full load
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "power: $*"
  echo "power: FAIL"
  exit 1
}

usage="usage: tests/power/run.sh [--spef FILE] [--groups] [--out FOLDER] [NETLIST_OR_DATABASE]"
design=build/rpe/final/rpe_final.odb
spef=
groups=
out=build/checks/power
while [ $# -gt 0 ]; do
  case $1 in
    --spef) spef=${2:-}; shift ;;
    --groups) groups=1 ;;
    --out) out=${2:-}; shift ;;
    -*) fail "$usage" ;;
    *) design=$1 ;;
  esac
  shift
done
runs="workload idle partial"
[ -z "$groups" ] || runs="$runs idle_still"
[ -n "$out" ] || fail "$usage"
start=$(date +%s)

mkdir -p $out || fail "cannot make $out"
rm -f $out/*.vcd $out/*.json $out/*_groups.rpt $out/power.rpt $out/parts.rpt
for tool in python3 verilator sta; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "no netlist or database at $design"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics at $spef"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || fail "design.json not read"

# Write the netlist of a database
netlist=$design
if [[ $design == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  netlist=$out/rpe_power.v
  echo "power: writing the netlist of $design"
  NETLIST_DATABASE=$design NETLIST_FILE=$netlist timeout 600 openroad -no_splash -threads 4 -exit tests/netlist/write_netlist.tcl > $out/netlist.log 2>&1 \
    || fail "netlist not written, see $out/netlist.log"
fi

# Build the testbench around the netlist, with the kit's cell models and the macro models
python3 tests/netlist/cell_models.py $out/cells.v || fail "no cell models"
echo "power: building the testbench on $netlist, which takes about a quarter of an hour"
rm -rf $out/obj
timeout 3600 verilator --binary --timing --trace --trace-depth 3 --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -j 4 --output-groups 32 --top-module rpe_power_tb --Mdir $out/obj -o rpe_power tests/power/trace.vlt tests/power/rpe_power_tb.v tb/rpe_tb.sv \
  "$netlist" $out/cells.v tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v > $out/build.log 2>&1 \
  || fail "build failed, see $out/build.log"

for run in $runs; do
  # The idle_still run is the idle test with the job and fill buses held while their valid is low
  bench_args="+test=${run%_still} +period_ns=$period"
  [ "$run" = "${run%_still}" ] || bench_args="$bench_args +still_buses"

  # Run the bench to its own verdict
  echo "power: $bench_args on the netlist"
  timeout 900 $out/obj/rpe_power $bench_args > $out/$run.log 2>&1
  grep -q '^BENCH FAIL' $out/$run.log && fail "$run fails on the netlist: $(grep -m1 '^BENCH FAIL' $out/$run.log)"
  grep -qx 'BENCH PASS' $out/$run.log || fail "$run gave no pass line, see $out/$run.log"

  # Run it again and dump the window
  echo "power: $run activity"
  timeout 900 $out/obj/rpe_power $bench_args +capture=$out/$run.vcd > $out/${run}_capture.log 2>&1
  grep '^power: window' $out/${run}_capture.log
  grep -q '^power: window closes' $out/${run}_capture.log || fail "$run window not closed, see $out/${run}_capture.log"

  # Annotate and report at the typical corner, by part of the design with --groups
  groups_file=
  [ -z "$groups" ] || groups_file=$out/${run}_groups.rpt
  POWER_NETLIST=$netlist POWER_ACTIVITY=$out/$run.vcd POWER_REPORT=$out/${run}_power.json POWER_SPEF=$spef POWER_GROUPS=$groups_file \
    timeout 1800 sta -no_init -no_splash -threads 4 -exit tests/power/power.tcl > $out/${run}_power.log 2>&1
  grep -q '^power: TT report written$' $out/${run}_power.log || fail "$run power not reported, see $out/${run}_power.log"
  if [ -n "$groups" ]; then
    grep -q '^power: groups written$' $out/${run}_power.log || fail "$run power by part not reported, see $out/${run}_power.log"
    echo "power: $run by part of the design"
    sed 's/^/power:   /' $groups_file
  fi
  rm -f $out/$run.vcd
done

# Compare with full load
python3 tests/power/ratios.py $out || fail "see the table above"
echo "power: figures in $out/power.rpt, $(($(date +%s) - start)) s"
echo "power: PASS"
