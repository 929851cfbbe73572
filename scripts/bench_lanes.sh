#!/usr/bin/env bash
# Workload run of the benches built for other lane counts (make bench-lanes)
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "usage: bench_lanes.sh LANES..." >&2
  exit 2
fi

status=0
for lanes in "$@"; do
  binary=$BENCH_DIR/lanes$lanes/obj/$BENCH_TOP
  log=$BENCH_DIR/lanes$lanes/workload.log
  start=$SECONDS

  # BENCH_PLUSARGS is split into words on purpose, one plusarg a word.
  # shellcheck disable=SC2086
  "$binary" +test=workload +period_ns="$BENCH_PERIOD_NS" ${BENCH_PLUSARGS:-} > "$log" 2>&1
  code=$?

  # The bench must pass and must have measured exactly this many lanes.
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
  measured=$(grep -m 1 'is the mean of' "$log" | sed -n 's/.*by lane \([0-9 ]*\),.*/\1/p' | wc -w)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" \
     && [ "$measured" -eq "$lanes" ]; then
    echo "LANES=$lanes workload pass ($((SECONDS - start)) s)"
  else
    echo "LANES=$lanes workload FAIL ($((SECONDS - start)) s, exit $code, $measured lanes measured):" \
      "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
    status=1
  fi
  grep -e '^FIGURE' -e 'is the mean of' "$log" | sed 's/^/    /'
done
exit $status
