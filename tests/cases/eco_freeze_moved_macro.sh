#!/bin/sh
# usage: tests/cases/eco_freeze_moved_macro.sh WORK DEF LEF...
# compares a copy of the DEF, with its first block macro moved 1.08 um east, against the DEF, and
# passes only if the freeze check fails on the macros
set -eu
if [ $# -lt 3 ]; then
  echo "usage: $0 WORK DEF LEF..." >&2
  exit 2
fi
work=$1
def=$2
shift 2
mkdir -p "$work"
macros=$(awk '/^MACRO /{name = $2} /CLASS BLOCK/{print name}' "$@" | tr '\n' '|')
awk -v macros="|$macros" '
  /^COMPONENTS/ {inside = 1}
  /^END COMPONENTS/ {inside = 0}
  inside && !done && $1 == "-" && index(macros, "|" $3 "|") && match($0, /\( -?[0-9]+ -?[0-9]+ \)/) {
    split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
    $0 = substr($0, 1, RSTART - 1) "( " place[1] + 1080 " " place[2] " )" substr($0, RSTART + RLENGTH)
    print "broken: " $2 " moved from " place[1] " to " place[1] + 1080 > "/dev/stderr"
    done = 1
  }
  {print}' "$def" > "$work/moved.def"

status=0
python3 scripts/checks/eco_freeze.py --level case --base "$def" --revision "$work/moved.def" --lef "$@" \
  > "$work/moved.log" 2>&1 || status=$?
cat "$work/moved.log"
if [ $status -ne 1 ] || ! grep -q '^FAIL case macros' "$work/moved.log"; then
  echo "the freeze check did not fail on the moved macro" >&2
  exit 1
fi
echo "the freeze check failed on the moved macro"
