#!/usr/bin/env bash
# Altered cases for reset_mid_brick and commit_mid_brick of tb/tsdf_tb_assertions.sv, which must fail first
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/mid_brick_cases
binary=$PWD/build/bench/obj/cinclodes_tsdf_tb
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
failed=0
caught=0

rm -rf "$out"
mkdir -p "$out"
if ! make -s bench-build > "$out/build.log" 2>&1; then
  echo "FAIL  the bench did not build, see $out/build.log"
  exit 1
fi

# $1 assertion, $2 case, $3 opcode of the checked reset or commit
fault() {
  local name=$1 case=$2 opcode=$3
  local dir=$out/$case
  local log=$dir/$case.log
  local start=$SECONDS

  mkdir -p "$dir/tests/cases"
  cp -r "tests/cases/$case" "$dir/tests/cases/$case"

  # The checked op follows WAIT_ENTRY and WAIT_CYCLES. The wait goes to 0, so no lane has begun a brick, and
  # A keeps CHECK_LANES alone, because the port check of CHECK_OPEN would otherwise fail first.
  if ! python3 - "$dir/tests/cases/$case/ops.hex" "$opcode" <<'EOF'
import sys

path, opcode = sys.argv[1], sys.argv[2]
lines = open(path).read().split()
for n, line in enumerate(lines):
    if line[:2] == opcode and int(line[2:8], 16) & 2:
        break
else:
    sys.exit(f"no op {opcode} with CHECK_LANES")
if n < 2 or lines[n - 1][:2] != "22" or lines[n - 2][:2] != "23":
    sys.exit(f"op {opcode} at line {n + 1} does not follow WAIT_ENTRY and WAIT_CYCLES")
lines[n - 1] = lines[n - 1][:8] + "00000000" + lines[n - 1][16:]
lines[n] = lines[n][:2] + "000002" + lines[n][8:]
open(path, "w").write("\n".join(lines) + "\n")
EOF
  then
    echo "FAIL  $name: $case could not be altered"
    failed=$((failed + 1))
    return
  fi

  # exactly the wait and the checked op changed
  if [ "$(diff "tests/cases/$case/ops.hex" "$dir/tests/cases/$case/ops.hex" | grep -c '^>')" != 2 ]; then
    echo "FAIL  $name: the altered $case does not change exactly two lines of ops.hex"
    failed=$((failed + 1))
    return
  fi

  # The bench reads tests/cases/NAME under its working folder.
  (cd "$dir" && timeout 300 "$binary" +test="$case" +period_ns="$period_ns") > "$log" 2>&1

  local first
  first=$(grep -m 1 -e 'Assertion failed' -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log" 2>/dev/null)
  if [[ "$first" == *"$name:"* ]]; then
    echo "PASS  $name caught in the altered $case ($((SECONDS - start)) s)"
    caught=$((caught + 1))
  elif [ -z "$first" ]; then
    echo "FAIL  $name: the altered $case did not fail, see $log"
    failed=$((failed + 1))
  else
    echo "FAIL  $name: the altered $case failed first on another check, see $log"
    echo "      $first"
    failed=$((failed + 1))
  fi
}

fault reset_mid_brick core_reset 30
fault reset_mid_brick stale 30
fault commit_mid_brick commit 03

echo "mid-brick cases: $caught caught, $failed failed"
[ "$failed" -eq 0 ]
