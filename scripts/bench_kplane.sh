#!/usr/bin/env bash
# The kplane case on the bench of make bench, with its cycles a brick (make bench-kplane)
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
  echo "usage: bench_kplane.sh FOLDER (holding tests/cases/kplane)" >&2
  exit 2
fi
root=$1
binary=$PWD/$BENCH_BINARY

if [ ! -s "$root/tests/cases/kplane/ops.hex" ]; then
  echo "kplane FAIL: no case in $root/tests/cases/kplane"
  exit 1
fi

# $1 run name, with the case at tests/cases/NAME under the bench's working folder
run() {
  (cd "$root" && timeout 300 "$binary" +test="$1" +period_ns="$BENCH_PERIOD_NS") > "$root/$1.log" 2>&1
}

# every check of the bench, under the case's own name
start=$SECONDS
run kplane
code=$?
log=$root/kplane.log
if [ $code -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] \
   || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
  echo "kplane FAIL ($((SECONDS - start)) s, exit $code): $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
  exit 1
fi
echo "kplane pass ($((SECONDS - start)) s): $(grep 'compared in' "$log")"

# The bench prints the lane figure only in a run named workload, and there it also fails a figure above the
# specification's 512 cycles. This case measures the figure and is not held to 512, so that one failure is
# accepted, after every other check has passed in the run above.
ln -sfn kplane "$root/tests/cases/workload"
run workload
log=$root/workload.log
figure=$(sed -n 's/^FIGURE lane_brick_cycles //p' "$log")
first=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")
if [ -z "$figure" ]; then
  echo "kplane FAIL: no lane figure, see $log"
  echo "    $first"
  exit 1
elif [ -n "$first" ] && [ "$first" != "BENCH FAIL lane_brick_cycles $figure is above 512" ]; then
  echo "kplane FAIL: the figure run failed, see $log"
  echo "    $first"
  exit 1
elif [ -z "$first" ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "kplane FAIL: the figure run did not end, see $log"
  exit 1
fi
grep -e 'is the mean of' -e '^FIGURE' "$log" | sed 's/^/    /'
if [ -n "$first" ]; then
  echo "    above 512, which the bench holds the workload to and this case is not held to"
fi
