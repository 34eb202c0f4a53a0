#!/usr/bin/env bash
# Capelin-RPE view read-back

set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/checks/views
# Slack tolerance in ps. Under the model's own conditions the inputs agree to a thousandth of a ps.
# The outputs differ by the wire of the block's own output net, which the model's tables leave out
# (0.74 ps on the clock-tree database), while a stale model, a wrong corner or a changed arc moves a
# slack by more than 2 ps.
tolerance=2.0
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --tolerance) tolerance=$2; shift 2 ;;
    -*) echo "views: FAIL unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
views=${1:-build/rpe/views}
design=rpe
passed=0
failed=0

# Stop after a failed step, or fail before any
stop() {
  echo "views: FAIL $*"
  echo "views: $passed passed, $failed failed"
  exit 1
}
fail() {
  failed=$((failed + 1))
  stop "$@"
}

# Run one step with a time limit, keep its log and count its verdict
step() {
  local name=$1 limit=$2
  shift 2
  echo "views: $name"
  timeout "$limit" "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep "^views:" "$out/$name.log"
  if [ $status -eq 124 ]; then
    echo "views: FAIL $name timed out after $limit s"
  elif [ $status -ne 0 ] && ! grep -q "^views: FAIL" "$out/$name.log"; then
    echo "views: FAIL $name stopped with status $status:"
    tail -5 "$out/$name.log"
  fi
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  return $status
}

# Check the tools and the views
for tool in openroad sta python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for view in .gds .lef _SS.lib _FF.lib .v .spef _func.sdc _shift.sdc; do
  [ -s "$views/$design$view" ] || fail "$views/$design$view is missing or empty"
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/*.sdc "$out"/wrapper.v
echo "views: reading back $views into $out, slack tolerance $tolerance ps"
export VIEWS_DIR=$views VIEWS_WORK=$out

# Write the wrapper and list the ports
step wrapper 120 python3 tests/views/budgets.py wrapper "$views/$design.v" "$out/wrapper.v" "$out/ports.txt" \
  || stop "no wrapper, so nothing else can be read back"

# Check the abstract
step abstract 600 openroad -no_init -exit tests/views/abstract.tcl

# Time the ports of the flat block and of each timing model at its own corner
step split 120 python3 tests/views/budgets.py split "$views/${design}_func.sdc" "$out/block.sdc" "$out/block_extra.sdc" \
  || stop "the functional constraints can't be read"
step registers 120 python3 tests/views/budgets.py registers "$out/block.sdc" "$out/registers.txt" \
  || stop "the functional constraints can't be read"
for corner in SS FF; do
  export VIEWS_CORNER=$corner
  VIEWS_SIDE=block step block_$corner 1200 sta -no_init -exit tests/views/ports.tcl || continue
  step constraints_$corner 120 python3 tests/views/budgets.py constraints "$out/block.sdc" \
    "$out/block_$corner.txt" "$out/wrapper_$corner.sdc" || continue
  VIEWS_SIDE=model step model_$corner 600 sta -no_init -exit tests/views/ports.tcl || continue
  step compare_$corner 120 python3 tests/views/budgets.py compare "$out/block_$corner.txt" "$out/model_$corner.txt" \
    "$out/block.sdc" $corner "$tolerance"
done

echo "views: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "views: FAIL"
  exit 1
fi
echo "views: PASS"
