#!/usr/bin/env bash
# The top level without the core's synchronizer of presetn, as in release 2.4, must fail the power-up check
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/powerup_release24
log=$out/powerup/powerup.log

rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
if ! patch -p1 -d "$out" --no-backup-if-mismatch < tests/faults/powerup_release24.patch > "$out/patch.log" 2>&1; then
  echo "FAIL  tests/faults/powerup_release24.patch does not apply to rtl/, see $out/patch.log"
  exit 1
fi

# the same build and run as make powerup-check, on the copy; a failed check is what this expects
make -s powerup-check STATUS_DIR="$out" STATUS_RTL_DIR="$out/rtl" > "$out/run.log" 2>&1
code=$?
if [ ! -s "$log" ]; then
  echo "FAIL  the power-up check did not run on the release 2.4 top level, see $out/run.log"
  exit 1
fi
if [ "$code" -eq 0 ]; then
  echo "FAIL  the power-up check passed on the release 2.4 top level, see $log"
  exit 1
fi
if ! grep -q '^POWERUP FAIL the core took a commit' "$log"; then
  echo "FAIL  the power-up check failed on the release 2.4 top level, but not on a commit without a request, see $log"
  grep -m 1 -e 'POWERUP FAIL' -e '%Error' "$log" | sed 's/^/      /'
  exit 1
fi

echo "PASS  the release 2.4 top level takes commits that nobody asked for"
grep '^POWERUP FAIL' "$log" | tail -n 1 | sed 's/^/      /'
