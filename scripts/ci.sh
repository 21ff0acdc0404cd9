#!/bin/bash
# Continuous integration: function checks beside the flow through placement.
set -uo pipefail

mkdir -p build/ci
status=0

make --no-print-directory function > build/ci/function.log 2>&1 &
function_job=$!

# The checks on the placed database are independent, so they run four at a time.
{ make --no-print-directory place &&
  make --no-print-directory -j4 --output-sync=target check-floorplan check-floorplan-cases check-input-nets \
    check-input-nets-fault chain-timing chain-timing-fault early scan-shift occ-pulses xcheck queue-reset queue-reset-fault; } > build/ci/flow.log 2>&1
flow_status=$?

wait $function_job
function_status=$?

echo "== function checks (lock, design, bench, mutants, coverage)"
tail -n 40 build/ci/function.log
echo "== flow through placement, floorplan, input net and chain checks, early sign-off, own checks"
tail -n 40 build/ci/flow.log

if [ $function_status -ne 0 ]; then
  echo "FAIL: function checks (exit $function_status)"
  status=1
fi
if [ $flow_status -ne 0 ]; then
  echo "FAIL: flow, floorplan check or early sign-off (exit $flow_status)"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "2 passed, 0 failed"
else
  echo "$(( 2 - status )) passed, $status failed"
fi
exit $status
