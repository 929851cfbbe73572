#!/usr/bin/env bash
# The footprint check on the 1.35 GHz grade's own views: it passes against itself and fails once a pin of a copy
# of the abstract moves by one track. The target check's outline rule passes against the grade's own floorplan and
# fails against a copy whose die is one track taller.
set -uo pipefail
cd "$(dirname "$0")/../.."
build=build/cinclodes_tsdf
dir=build/footprint_fault
for file in $build/handoff/cinclodes_tsdf.lef $build/final.def $build/floorplan.def $build/place.def build/lane_size/lane_cells.txt; do
  test -s "$file" || { echo "footprint fault: $file is missing"; exit 1; }
done
rm -rf "$dir"
mkdir -p "$dir"
check() {
  python3 scripts/compare_footprint.py --lef "$1" --reference-lef $build/handoff/cinclodes_tsdf.lef \
    --def $build/final.def --reference-def $build/final.def > "$2" 2>&1
}
check $build/handoff/cinclodes_tsdf.lef "$dir/same.log" || { cat "$dir/same.log"; echo "footprint fault: the views fail against themselves"; exit 1; }
cp $build/handoff/cinclodes_tsdf.lef "$dir/moved.lef"
python3 tests/faults/move_lef_pin.py "$dir/moved.lef" apb_irq 0.048 || exit 1
if check "$dir/moved.lef" "$dir/moved.log"; then
  cat "$dir/moved.log"
  echo "footprint fault: a moved pin passed"
  exit 1
fi
grep -q "footprint: 1 pins different: apb_irq" "$dir/moved.log" || { cat "$dir/moved.log"; echo "footprint fault: the moved pin was not named"; exit 1; }

targets() {
  python3 scripts/check_targets.py --floorplan $build/floorplan.def --placed $build/place.def --settings flow/settings.tcl \
    --lane-cells build/lane_size/lane_cells.txt --outline-of "$1" > "$2" 2>&1
}
targets $build/floorplan.def "$dir/outline_same.log" || { cat "$dir/outline_same.log"; echo "outline fault: the floorplan fails against itself"; exit 1; }
python3 - $build/floorplan.def "$dir/taller.def" <<'PYTHON' || exit 1
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", lambda m: f"DIEAREA ( 0 0 ) ( {m.group(1)} {int(m.group(2)) + 48} )",
                      text, flags=re.M)
if count != 1:
    sys.exit("outline fault: no DIEAREA to change")
open(sys.argv[2], "w").write(text)
PYTHON
if targets "$dir/taller.def" "$dir/outline_taller.log"; then
  cat "$dir/outline_taller.log"
  echo "outline fault: a taller die passed"
  exit 1
fi
grep -q "core or die differs from the grade of record" "$dir/outline_taller.log" || { cat "$dir/outline_taller.log"; echo "outline fault: the outline was not named"; exit 1; }
echo "footprint fault: the same views pass, and a pin moved by one track fails; the same outline passes, and a taller die fails"
