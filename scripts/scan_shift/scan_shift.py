import argparse
import os
import random
import re
import shutil
import subprocess
import sys

import cell_models
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
MARGIN = 64
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def used_cells(modules):
    return {cell for module in modules.values() for cell, _, _ in module.instances
            if cell not in modules and not PHYSICAL.match(cell)}


def trace_chains(modules, roles, top, chains):
    if top not in modules:
        raise netlist.NetlistError(f'no module {top} in the netlists')
    widths = {name: len(modules[top].bits(name)) for name in ('scan_in', 'scan_out')}
    if widths != {'scan_in': chains, 'scan_out': chains}:
        raise netlist.NetlistError(f'{top} has {widths["scan_in"]} scan inputs and {widths["scan_out"]} scan outputs, not {chains}')
    traced = netlist.Chains(modules, roles)
    results = []
    for chain in range(chains):
        try:
            start, flops, inversions = traced.trace(top, chain)
            problem = None if start == chain else f'starts at scan_in[{start}]'
        except netlist.NetlistError as error:
            start, flops, inversions, problem = None, [], 0, str(error)
        results.append({'chain': chain, 'flops': flops, 'inverts': inversions % 2, 'problem': problem})
    unchained = [] if any(result['problem'] for result in results) else traced.unchained_flops(top, range(chains))
    return results, unchained


# copies without physical cells; the simulator refuses an instance named like a net of its module,
# so such instances are renamed
def simulation_netlists(paths, modules, work):
    copies = []
    for path in paths:
        with open(path) as netlist_file:
            text = netlist_file.read()
        text = re.sub(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);[ \t]*\n', '', text, flags=re.M)
        for module in modules.values():
            for _, name, _ in module.instances:
                if name in module.declared:
                    pattern = re.compile(r'^(\s*[A-Za-z_][\w$]*\s+)' + re.escape(name) + r'(\s*\()', re.M)
                    text = pattern.sub(lambda match: match.group(1) + name + '_instance' + match.group(2), text)
        copy = os.path.join(work, f'{len(copies)}_{os.path.basename(path)}')
        with open(copy, 'w') as netlist_file:
            netlist_file.write(text)
        copies.append(copy)
    return copies


def partitions(modules, top):
    return {cell for cell, _, _ in modules[top].instances if cell in modules}


def level_of(flop):
    return flop.split('/', 1)[0] if '/' in flop else 'top'


def simulate(args, modules, results):
    work = os.path.abspath(args.work)
    cycles = max(len(result['flops']) for result in results) + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    pattern_file = os.path.join(work, 'pattern.txt')
    observed_file = os.path.join(work, 'observed.txt')
    with open(pattern_file, 'w') as text:
        for row in pattern:
            text.write(''.join(str(bit) for bit in reversed(row)) + '\n')

    models = os.path.join(work, 'cell_models.v')
    written = cell_models.write_models(args.liberty, models, used_cells(modules))
    # each partition is verilated once as a block of its own, which takes minutes off the build
    blocks = os.path.join(work, 'blocks.vlt')
    with open(blocks, 'w') as text:
        text.write('`verilator_config\n')
        for name in sorted(partitions(modules, args.top)):
            text.write(f'hier_block -module "{name}"\n')

    build = os.path.join(work, 'verilator')
    shutil.rmtree(build, ignore_errors=True)
    command = ['verilator', '--cc', '--exe', '--main', '--timing', '--hierarchical', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-MULTIDRIVEN', '--x-initial', 'unique', '--x-assign', 'unique',
               '--top-module', 'scan_shift_tb', '--Mdir', build, '-o', 'scan_shift',
               f'-DCHAINS={args.chains}', f'-DCYCLES={cycles}', f'-DDESIGN={args.top}', blocks,
               os.path.join(HERE, 'scan_shift_tb.sv'), os.path.join(HERE, '..', 'models', 'sram_models.v'), models]
    command += simulation_netlists(args.netlist, modules, work)

    # the block makefile verilates a block once for each of its two targets when make runs in
    # parallel, which spoils the block's library; so the blocks are verilated one at a time first
    names = sorted(partitions(modules, args.top))
    steps = [command,
             ['make', '-C', build, '-f', 'Vscan_shift_tb_hier.mk', '-j', '1']
             + [f'V{name}/V{name}.mk' for name in names] + ['Vscan_shift_tb.mk'],
             ['make', '-C', build, '-f', 'Vscan_shift_tb_hier.mk', '-j', str(args.threads), 'OPT_FAST=-O0', 'hier_build']]
    with open(os.path.join(work, 'verilator.log'), 'w') as log:
        for step in steps:
            if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise RuntimeError(f'the simulation did not build, see {log.name}')
        run = [os.path.join(build, 'scan_shift'), '+verilator+rand+reset+2', f'+verilator+seed+{args.seed}',
               f'+pattern={pattern_file}', f'+observed={observed_file}']
        if subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f'the simulation failed, see {log.name}')
    with open(observed_file) as text:
        observed = [line.strip()[::-1] for line in text if line.strip()]
    if len(observed) != cycles or any(len(row) != args.chains for row in observed):
        raise RuntimeError(f'{observed_file} holds {len(observed)} rows, not {cycles} of {args.chains} bits')
    print(f'data: {written} cell models, {cycles} shift cycles')
    return pattern, observed


def compare(result, pattern, observed):
    # the bit shifted in at edge c is seen at the output before edge c + length
    chain = result['chain']
    length = len(result['flops'])
    wrong = 0
    unknown = 0
    first = None
    for cycle in range(len(pattern) - length):
        seen = observed[cycle + length][chain]
        expected = str(pattern[cycle][chain] ^ result['inverts'])
        unknown += seen not in '01'
        wrong += seen in '01' and seen != expected
        if seen != expected and first is None:
            first = cycle
    return len(pattern) - length, wrong, unknown, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        for path in args.netlist + args.liberty:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise RuntimeError(f'cannot read {path}')
        modules = netlist.read_netlists(args.netlist)
        cells = {}
        for path in args.liberty:
            cells.update(cell_models.read_liberty(path))
        missing = sorted(used_cells(modules) - set(cells))
        if missing:
            raise RuntimeError(f'{len(missing)} cells have no Liberty view, first {missing[:3]}')
        results, unchained = trace_chains(modules, netlist.cell_roles(cells), args.top, args.chains)
    except (RuntimeError, netlist.NetlistError, OSError) as error:
        print(f'FAIL scan_shift cannot run: {error}')
        return 2

    failures = 0
    levels = {}
    for result in results:
        for flop in result['flops']:
            levels[level_of(flop)] = levels.get(level_of(flop), 0) + 1
        if result['problem']:
            print(f'FAIL chain {result["chain"]:2d}  broken: {result["problem"]}')
            failures += 1
    print('data: scan flops by level ' + ', '.join(f'{level} {count}' for level, count in sorted(levels.items())))
    if unchained:
        print(f'FAIL unchained  {len(unchained)} scan flops on no chain or on more than one, first {unchained[:3]}')
        failures += 1
    if failures:
        return 1

    try:
        pattern, observed = simulate(args, netlist.read_netlists(args.netlist), results)
    except (RuntimeError, OSError) as error:
        print(f'FAIL scan_shift cannot run: {error}')
        return 2

    for result in results:
        compared, wrong, unknown, first = compare(result, pattern, observed)
        passed = compared >= MARGIN and wrong == 0 and unknown == 0
        levels = sorted({level_of(flop) for flop in result['flops']})
        where = f', first at cycle {first}' if first is not None else ''
        print(f'{"PASS" if passed else "FAIL"} chain {result["chain"]:2d}  {len(result["flops"]):5d} flops in {"+".join(levels)}, '
              f'{"inverting" if result["inverts"] else "not inverting"}, {compared} bits compared, '
              f'{wrong} wrong, {unknown} unknown{where}')
        failures += not passed
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
