#!/bin/sh
# usage: tests/cases/eco_share_over.sh WORK REVISION_REPORT BASE_REPORT
# judges the round's share with sign-off's frozen figures raised just past 4% of the base's cells,
# and then with one figure missing; passes only if the first fails and the second cannot run
set -eu
if [ $# -ne 3 ]; then
  echo "usage: $0 WORK REVISION_REPORT BASE_REPORT" >&2
  exit 2
fi
work=$1
mkdir -p "$work"
python3 - "$2" "$3" "$work" <<'PYTHON'
import json, sys
revision, base, work = sys.argv[1:]
report = json.load(open(revision))
cells = json.load(open(base))['figures']['placed_cells']
figures = report['checks']['frozen']['figures']
others = sum(figures[kind]['value'] for kind in ('cells_added', 'cells_removed', 'cells_moved'))
figures['cells_resized']['value'] = max(0, int(0.04 * cells) + 1 - others)
json.dump(report, open(f'{work}/over.json', 'w'))
print(f"broken: cells_resized set to {figures['cells_resized']['value']} against {cells} placed cells")
del figures['cells_moved']
json.dump(report, open(f'{work}/missing.json', 'w'))
print('broken: cells_moved taken out of the frozen figures')
PYTHON

status=0
python3 scripts/checks/eco_share.py --level case --revision "$work/over.json" --base "$3" > "$work/over.log" 2>&1 || status=$?
cat "$work/over.log"
if [ $status -ne 1 ] || ! grep -q '^FAIL case' "$work/over.log"; then
  echo "the share check did not fail on a round over 4%" >&2
  exit 1
fi

status=0
python3 scripts/checks/eco_share.py --level case --revision "$work/missing.json" --base "$3" > "$work/missing.log" 2>&1 || status=$?
cat "$work/missing.log"
if [ $status -ne 2 ] || ! grep -q 'cannot run: ' "$work/missing.log"; then
  echo "the share check ran without the moved cells" >&2
  exit 1
fi
echo "the share check failed on a round over 4% and refused a report without its figures"
