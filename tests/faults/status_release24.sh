#!/usr/bin/env bash
# Release 2.4's status handshake must fail the status check on its capture window rule
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/status_release24
log=$out/status.log
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1

rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
if ! patch -p1 -d "$out" --no-backup-if-mismatch < tests/faults/status_release24.patch > "$out/patch.log" 2>&1; then
  echo "FAIL  tests/faults/status_release24.patch does not apply to rtl/, see $out/patch.log"
  exit 1
fi

# the same build as make status-check, on the copy
if ! make -s status-build STATUS_DIR="$out" STATUS_RTL_DIR="$out/rtl" > "$out/build.log" 2>&1; then
  echo "FAIL  the status testbench did not build on the release 2.4 RTL, see $out/build.log"
  exit 1
fi

start=$SECONDS
timeout 300 "$out/obj/status_tb" +period_ns="$period_ns" > "$log" 2>&1
code=$?
took=$((SECONDS - start))

# The testbench ends a failing run with exit 1. A time-out (124) or a crash is no verdict.
if [ "$code" -eq 0 ]; then
  echo "FAIL  the status check passed on the release 2.4 RTL ($took s), see $log"
  exit 1
fi
if [ "$code" -ne 1 ]; then
  echo "FAIL  the status check ended with exit $code on the release 2.4 RTL ($took s), see $log"
  exit 1
fi
if ! grep -q '^STATUS FAIL capture window:' "$log"; then
  echo "FAIL  the status check failed on the release 2.4 RTL, but not on the capture window ($took s), see $log"
  grep -m 1 -e 'STATUS FAIL' -e '%Error' "$log" | sed 's/^/      /'
  exit 1
fi

echo "PASS  release 2.4 fails the capture window rule ($took s)"
grep -m 1 '^STATUS FAIL capture window:' "$log" | sed 's/^/      /'
grep -e '^core resets' -e 'violations' "$log" | sed 's/^/      /'
