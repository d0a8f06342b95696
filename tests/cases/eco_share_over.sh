#!/bin/sh
# usage: tests/cases/eco_share_over.sh WORK BASE_REPORT
# judges a round whose frozen figures come to one cell over 4% of the base's placed cells, and one
# whose figures lack the moved cells; passes only if the first fails and the second cannot run
set -eu
if [ $# -ne 2 ]; then
  echo "usage: $0 WORK BASE_REPORT" >&2
  exit 2
fi
work=$1
mkdir -p "$work"
python3 - "$2" "$work" <<'PYTHON'
import json, sys
base, work = sys.argv[1:]
cells = json.load(open(base))['figures']['placed_cells']
resized = int(0.04 * cells) + 1 - 20
figures = {'cells_added': 12, 'cells_removed': 0, 'cells_resized': resized, 'cells_moved': 8}
report = {'checks': {'frozen': {'status': 'pass', 'figures': {kind: {'value': value} for kind, value in figures.items()}}}}
json.dump(report, open(f'{work}/over.json', 'w'))
print(f'broken: 12 added, {resized} resized and 8 moved against {cells} placed cells')
del report['checks']['frozen']['figures']['cells_moved']
json.dump(report, open(f'{work}/missing.json', 'w'))
print('broken: cells_moved taken out of the frozen figures')
PYTHON

status=0
python3 scripts/checks/eco_share.py --level case --revision "$work/over.json" --base "$2" > "$work/over.log" 2>&1 || status=$?
cat "$work/over.log"
if [ $status -ne 1 ] || ! grep -q '^FAIL case' "$work/over.log"; then
  echo "the share check did not fail on a round over 4%" >&2
  exit 1
fi

status=0
python3 scripts/checks/eco_share.py --level case --revision "$work/missing.json" --base "$2" > "$work/missing.log" 2>&1 || status=$?
cat "$work/missing.log"
if [ $status -ne 2 ] || ! grep -q 'cannot run: ' "$work/missing.log"; then
  echo "the share check ran without the moved cells" >&2
  exit 1
fi
# a frozen check that refused its layout as the base's, given two DEFs that differ
printf '%s\n' '{"checks": {"frozen": {"status": "error", "items": [{"name": "run", "status": "error", "text": "frozen.start is the final layout itself"}]}}}' \
  > "$work/refused.json"
printf 'DESIGN base ;\n' > "$work/base.def"
printf 'DESIGN revision ;\n' > "$work/revision.def"
echo "broken: a refused frozen check with DEFs that differ"
status=0
python3 scripts/checks/eco_share.py --level case --revision "$work/refused.json" --base "$2" \
  --base-def "$work/base.def" --revision-def "$work/revision.def" > "$work/refused.log" 2>&1 || status=$?
cat "$work/refused.log"
if [ $status -ne 2 ] || ! grep -q 'cannot run: ' "$work/refused.log"; then
  echo "the share check took a refused frozen check for an unchanged layout" >&2
  exit 1
fi
echo "the share check failed on a round over 4% and refused a report without its figures or with a refused layout that changed"
