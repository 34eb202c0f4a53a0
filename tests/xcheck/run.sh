#!/bin/bash
# Four-state reset simulation in Icarus, on the RTL or on a netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/checks/xcheck
start=$(date +%s)

fail() {
  echo "xcheck: $*"
  echo "xcheck: FAIL"
  exit 1
}

mkdir -p $out || fail "cannot make $out"
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# Run one simulation and require the pass line
simulate() {
  local log=$1
  shift
  echo "xcheck: running $*"
  timeout 1800 vvp -n "$@" | tee $log
  grep -qx 'XCHECK PASS' $log || fail "no pass line in $log"
}

# RTL: compile with the macro and clock-gate models
if [ "${1:-}" != "--netlist" ]; then

  # Take the files from a changed copy of rtl/ if given one
  source_dir=rtl
  if [ "${1:-}" = "--rtl" ]; then
    source_dir=${2:-}
    [ -d "$source_dir" ] || fail "no RTL folder at '$source_dir'"
    shift 2
  fi
  rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in json.load(open("design.json"))["files"]))' "$source_dir") \
    || fail "design.json not read"
  echo "xcheck: compiling the RTL in $source_dir"
  iverilog -g2005 -o $out/xcheck.vvp tests/xcheck/rpe_xcheck_tb.v $rtl tb/models/*.v || fail "compilation failed"

  # Send a job at the earliest moment, then leave the block idle first
  simulate $out/xcheck.log $out/xcheck.vvp "$@"
  simulate $out/xcheck_idle.log $out/xcheck.vvp +idle "$@"
  echo "xcheck: PASS"
  exit 0
fi

# Netlist: write it from a database if given one
design=${2:-}
shift 2
[ -f "$design" ] || fail "no netlist or database at '$design'"
netlist=$design
if [[ $design == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  netlist=$out/rpe_xcheck.v
  echo "xcheck: writing the netlist of $design"
  NETLIST_DATABASE=$design NETLIST_FILE=$netlist timeout 600 openroad -no_splash -threads 4 -exit tests/netlist/write_netlist.tcl > $out/netlist.log 2>&1 \
    || fail "netlist not written, see $out/netlist.log"
fi

# Find the root-gated flops and the longest chain, and compile with the kit's cell models
python3 tests/xcheck/tree_flops.py "$netlist" $out/xcheck_netlist.vh || fail "root-gated flops not found"
python3 tests/netlist/cell_models.py $out/cells.v || fail "no cell models"
echo "xcheck: compiling $netlist"
timeout 900 iverilog -g2005 -DNETLIST -I $out -o $out/xcheck_netlist.vvp tests/xcheck/rpe_xcheck_tb.v "$netlist" $out/cells.v \
  tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v > $out/compile.log 2>&1 || fail "compilation failed, see $out/compile.log"

# Reset from all unknown, then reset right after a scan load of ones
rm -f $out/reset_state.txt
simulate $out/xcheck_unknown.log $out/xcheck_netlist.vvp +record=$out/reset_state.txt "$@"
simulate $out/xcheck_scan.log $out/xcheck_netlist.vvp +scan_load +compare=$out/reset_state.txt "$@"
simulate $out/xcheck_netlist_idle.log $out/xcheck_netlist.vvp +idle "$@"
echo "xcheck: $(($(date +%s) - start)) s"
echo "xcheck: PASS"
