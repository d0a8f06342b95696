import argparse
import json
import sys

LIMIT = 4.0
KINDS = ('cells_added', 'cells_removed', 'cells_resized', 'cells_moved')


class ReportError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise ReportError(f'cannot read {path}: {error}')


def whole(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0 or value != int(value):
        raise ReportError(f'{what} is {value!r}, not a count')
    return int(value)


def same_file(first, second):
    try:
        with open(first, 'rb') as one, open(second, 'rb') as other:
            return one.read() == other.read()
    except OSError as error:
        raise ReportError(f'cannot compare {first} with {second}: {error}')


# the round's changes from sign-off's frozen check, the instance count from the base's own run
# sign-off's frozen check refuses a revision whose layout is the base's byte for byte, as it is where
# a round changed nothing, and reports it as an error, or as open under its pending row; only then,
# and only with both DEFs given and equal, are the changes zero
def changes(report, path, base_def=None, revision_def=None):
    frozen = report.get('checks', {}).get('frozen')
    if not isinstance(frozen, dict):
        raise ReportError(f'{path} holds no frozen check')
    refused = [item for item in frozen.get('items', [])
               if 'frozen.start is the final layout itself' in str(item.get('text', ''))]
    if frozen.get('status') in ('error', 'open') and refused and base_def and revision_def:
        if not same_file(base_def, revision_def):
            raise ReportError(f'the frozen check of {path} refused a layout that differs from the base')
        print(f'data: {revision_def} is {base_def} byte for byte, which the frozen check refuses to compare')
        return {kind: 0 for kind in KINDS}
    if frozen.get('status') not in ('pass', 'fail'):
        raise ReportError(f'the frozen check of {path} ended as {frozen.get("status")!r}')
    figures = frozen.get('figures', {})
    counts = {}
    for kind in KINDS:
        if not isinstance(figures.get(kind), dict) or 'value' not in figures[kind]:
            raise ReportError(f'the frozen check of {path} gives no {kind}')
        counts[kind] = whole(figures[kind]['value'], f'{kind} of {path}')
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--revision', required=True, help="report.json of the revision's sign-off run")
    parser.add_argument('--base', required=True, help="report.json of the base's sign-off run")
    parser.add_argument('--base-def', help="the base's routed DEF")
    parser.add_argument('--revision-def', help="the revision's routed DEF")
    args = parser.parse_args()
    try:
        counts = changes(read_report(args.revision), args.revision, args.base_def, args.revision_def)
        base = read_report(args.base)
        cells = whole(base.get('figures', {}).get('placed_cells'), f'placed_cells of {args.base}')
        if cells == 0:
            raise ReportError(f'{args.base} counts no placed cells')
    except ReportError as error:
        print(f'FAIL eco_share cannot run: {error}')
        return 2

    total = sum(counts.values())
    share = 100.0 * total / cells
    passed = share <= LIMIT
    print('data: ' + ', '.join(f'{counts[kind]} {kind[6:]}' for kind in KINDS) +
          f' in {args.revision}; {cells} placed cells in {args.base}')
    print(f'{"PASS" if passed else "FAIL"} {args.level:16s} {total} cells changed of {cells}, '
          f'{share:.2f}% (limit {LIMIT:.0f}%, {int(LIMIT * cells / 100)} cells)')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
