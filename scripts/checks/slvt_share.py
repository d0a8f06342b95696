import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scan_shift'))
import netlist  # noqa: E402

LIMIT = 35.0
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
FLAVOR = re.compile(r'_ASAP7_75t_(SL|L|R)$')


# cells and SLVT cells by level, each partition instance counted again
def count(modules, name, totals, level):
    for cell, instance, _ in modules[name].instances:
        if cell in modules:
            count(modules, cell, totals, cell)
            continue
        if PHYSICAL.match(cell) or cell.startswith('fakeram'):
            continue
        match = FLAVOR.search(cell)
        if not match:
            raise netlist.NetlistError(f'{name}: {instance} is a {cell}, which is no ASAP7 standard cell')
        totals.setdefault(level, [0, 0])
        totals[level][0] += 1
        totals[level][1] += match.group(1) == 'SL'
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('netlists', nargs='+')
    args = parser.parse_args()
    try:
        for path in args.netlists:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise OSError(f'cannot read {path}')
        modules = netlist.read_netlists(args.netlists)
        if args.top not in modules:
            raise netlist.NetlistError(f'no module {args.top} in the netlists')
        overall = count(modules, args.top, {}, 'top')
        levels = {name: count(modules, name, {}, name).get(name, [0, 0]) for name in modules}
    except (OSError, netlist.NetlistError) as error:
        print(f'FAIL slvt_share cannot run: {error}')
        return 2

    if not any(cells for cells, _ in overall.values()):
        print('FAIL slvt_share cannot run: the netlists hold no standard cells')
        return 2
    print('data: a cell is SLVT when its name ends in _SL; fill, tap and decap cells and the SRAMs are not counted, '
          'and each partition counts once as a level and once for each instance overall')
    failures = 0

    def report(item, slvt, cells):
        nonlocal failures
        share = 100.0 * slvt / cells if cells else 0.0
        passed = share <= LIMIT
        failures += not passed
        print(f'{"PASS" if passed else "FAIL"} {item:16s} {slvt:7d} of {cells:7d} cells SLVT, {share:4.1f}% (limit {LIMIT:.0f}%)')

    top_cells, top_slvt = overall.get('top', [0, 0])
    report(args.top, top_slvt, top_cells)
    for name in sorted(modules):
        if name != args.top:
            cells, slvt = levels[name]
            report(name, slvt, cells)
    report('overall', sum(slvt for _, slvt in overall.values()), sum(cells for cells, _ in overall.values()))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
