#!/usr/bin/env bash
# The timing correlation of a built layout against its sign-off passes as measured and fails once the flow's table
# reads one internal end 5 ps better than it did. Arguments: the correlation folder and the sign-off's timing folder.
set -uo pipefail
cd "$(dirname "$0")/../.."
tables=${1:?usage: tests/faults/correlation_offset.sh CORRELATION_DIR SIGNOFF_TIMING_DIR}
signoff=${2:?usage: tests/faults/correlation_offset.sh CORRELATION_DIR SIGNOFF_TIMING_DIR}
dir=$tables/offset_fault
for file in "$tables/hold.tsv" "$tables/hold_shift.tsv" "$signoff/func/FF/sta.tsv"; do
  test -s "$file" || { echo "correlation fault: $file is missing"; exit 1; }
done
rm -rf "$dir"
mkdir -p "$dir"
cp "$tables/hold.tsv" "$tables/hold_shift.tsv" "$dir/"
compare() {
  python3 scripts/compare_timing.py --flow "$dir" --signoff "$signoff" --sessions hold --shift-sessions hold --judged hold \
    --residuals flow/timing_residuals.tsv > "$1" 2>&1
}
compare "$dir/same.log" || { tail -n 8 "$dir/same.log"; echo "correlation fault: the measured tables fail"; exit 1; }

# the worst internal register end of the sign-off's hold reading, 5 ps better in the flow's copy
end=$(awk -F'\t' '$1 == "slack" && $2 == "min" && $3 == "hold" && $6 ~ /\/D$/ && $7 ~ /\// { print $5, $6 }' \
  "$signoff/func/FF/sta.tsv" | sort -g | head -n 1 | cut -d ' ' -f 2)
test -n "$end" || { echo "correlation fault: no internal end in the sign-off's table"; exit 1; }
awk -F'\t' -v OFS='\t' -v end="$end" '$2 == end { $3 = sprintf("%.3f", $3 + 5.0); found = 1 } { print } END { exit !found }' \
  "$tables/hold.tsv" > "$dir/hold.tsv" || { echo "correlation fault: $end is not in the flow's table"; exit 1; }
if compare "$dir/planted.log"; then
  tail -n 8 "$dir/planted.log"
  echo "correlation fault: a 5 ps offset at $end passed"
  exit 1
fi
grep -qF "hold func hold internal register" "$dir/planted.log" || { tail -n 8 "$dir/planted.log"; echo "correlation fault: the offset was not named"; exit 1; }
echo "correlation fault: the measured tables pass, and 5 ps planted at $end fails"
