import argparse
import filecmp
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s*(.*?);\s*$', re.S)
PLACEMENT = re.compile(r'\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?')


class DefError(Exception):
    pass


def blocks(lefs):
    names = set()
    for path in lefs:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ['MACRO'] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ['CLASS'] and macro and len(words) > 1 and words[1] == 'BLOCK':
                    names.add(macro)
                elif words[:1] == ['END'] and len(words) > 1 and words[1] == macro:
                    macro = None
    return names


# statements of a section, each up to its closing semicolon
def statements(stream, section):
    statement = []
    for line in stream:
        if line.startswith(f'END {section}'):
            if statement:
                raise DefError(f'{section} ends inside a statement')
            return
        statement.append(line)
        if line.rstrip().endswith(';'):
            yield ''.join(statement)
            statement = []
    raise DefError(f'{section} has no end')


# macros by instance and the wiring of each special net, without its connection list
def read_def(path, masters):
    macros = {}
    special = {}
    sections = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] not in ('COMPONENTS', 'SPECIALNETS'):
                continue
            section = words[0]
            sections.add(section)
            for text in statements(stream, section):
                if section == 'COMPONENTS':
                    match = COMPONENT.match(text)
                    if not match:
                        raise DefError(f'unparsed component in {path}: {text.strip()[:80]}')
                    name, master, rest = match.groups()
                    if master in masters:
                        place = PLACEMENT.search(rest)
                        if not place:
                            raise DefError(f'{name} in {path} has no placement')
                        macros[name] = (master,) + place.groups()
                else:
                    body = text.strip()
                    if not body.startswith('-'):
                        raise DefError(f'unparsed special net in {path}: {body[:80]}')
                    name = body[1:].split()[0]
                    wiring = re.split(r'\)\s*\+', body, maxsplit=1)
                    special[name] = ' '.join(wiring[-1].split()) if len(wiring) > 1 else ''
    missing = {'COMPONENTS', 'SPECIALNETS'} - sections
    if missing:
        raise DefError(f'{path} has no {" or ".join(sorted(missing))}')
    return macros, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--base', required=True, help='DEF of the routed base')
    parser.add_argument('--revision', required=True, help='DEF of the revision')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files whose CLASS BLOCK macros are held')
    args = parser.parse_args()
    try:
        masters = blocks(args.lef)
        if not masters:
            raise DefError('the LEF files hold no block')
        base_macros, base_special = read_def(args.base, masters)
        revision_macros, revision_special = read_def(args.revision, masters)
    except (OSError, DefError) as error:
        print(f'FAIL eco_freeze cannot run: {error}')
        return 2
    if not base_special:
        print(f'FAIL eco_freeze cannot run: {args.base} has no special nets')
        return 2

    print(f'data: {args.level}: {len(base_macros)} macros and {len(base_special)} supply nets of {args.base}')
    if filecmp.cmp(args.base, args.revision, shallow=False):
        print(f'data: {args.level}: {args.revision} is the base\'s DEF, byte for byte')
    failures = 0

    moved = sorted(name for name in base_macros if revision_macros.get(name) != base_macros[name])
    added = sorted(set(revision_macros) - set(base_macros))
    for name in moved[:10]:
        before = ' '.join(value or '-' for value in base_macros[name])
        after = ' '.join(value or '-' for value in revision_macros[name]) if name in revision_macros else 'removed'
        print(f'data: {name}: {before} became {after}')
    passed = not moved and not added
    failures += not passed
    print(f'{"PASS" if passed else "FAIL"} {args.level} macros: {len(moved)} moved or removed, {len(added)} added, '
          f'of {len(base_macros)}')

    changed = sorted(name for name in set(base_special) | set(revision_special)
                     if base_special.get(name) != revision_special.get(name))
    passed = not changed
    failures += not passed
    print(f'{"PASS" if passed else "FAIL"} {args.level} grid: {len(changed)} of {len(base_special)} supply nets '
          f'wired differently{": " + ", ".join(changed) if changed else ""}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
