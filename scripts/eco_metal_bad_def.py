#!/usr/bin/env python3
# ============================================================================
# eco_metal_bad_def.py : faulty copies of a patched DEF
# ============================================================================
"""Writes a copy of a patched DEF with one fault, and the list of nets that
the check must treat as changed.

  apart    the last wiring statement of the first new net with three or more
           is removed, so that the net falls into two parts
  contact  a met2 segment of an unchanged net is copied into a changed net
  antenna  every antenna diode of the base is taken off its net
"""

import argparse
import re
import sys

SEGMENT = re.compile(r'^met2 \( \S+ \S+(?: \S+)? \) \( \S+ \S+(?: \S+)? \)$')


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    return start, end


def entries(lines, start, end):
    """(name, first line, last line) of every net entry in the section."""
    found = []
    index = start + 1
    while index < end:
        match = re.match(r'^\s*- (\S+)', lines[index])
        if not match:
            index += 1
            continue
        last = index
        while not lines[last].rstrip().endswith(';'):
            last += 1
        found.append((match.group(1), index, last))
        index = last + 1
    return found


def statements(lines, first, last):
    """Line numbers and texts of the wiring statements of one entry."""
    result = []
    for index in range(first, last + 1):
        match = re.match(r'^\s*(?:\+ ROUTED|NEW) (.*?)\s*;?\s*$', lines[index])
        if match:
            result.append((index, match.group(1)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', choices=['apart', 'contact', 'antenna'], required=True)
    parser.add_argument('--def', dest='source', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--out-changed', required=True)
    args = parser.parse_args()

    lines = open(args.source).read().split('\n')
    base_text = open(args.base).read()
    changed = open(args.changed).read().split()
    start, end = nets_section(lines)
    nets = entries(lines, start, end)
    by_name = {name: (first, last) for name, first, last in nets}
    base_nets = set(re.findall(r'^\s*- (\S+)', base_text[base_text.index('\nNETS '):], re.M))

    if args.case == 'apart':
        name = next(name for name in changed
                    if name not in base_nets and len(statements(lines, *by_name[name])) >= 3)
        first, last = by_name[name]
        index, text = statements(lines, first, last)[-1]
        if index == last:
            lines[index - 1] = lines[index - 1].rstrip() + ' ;'
        del lines[index]
        print(f'apart: statement "{text}" removed from net {name}')

    elif args.case == 'contact':
        name = next(name for name in changed
                    if any(text.startswith('met2 ') for _, text in statements(lines, *by_name[name])))
        other, text = next((other, text) for other, first, last in nets if other not in changed
                           for _, text in statements(lines, first, last) if SEGMENT.match(text))
        first, last = by_name[name]
        lines[last] = lines[last].rstrip().rstrip(';').rstrip()
        lines.insert(last + 1, f'      NEW {text} ;')
        print(f'contact: segment "{text}" of net {other} copied into net {name}')

    else:
        components = base_text[base_text.index('\nCOMPONENTS '):base_text.index('\nEND COMPONENTS')]
        diodes = set(re.findall(r'^\s*- (\S+) sky130_fd_sc_hd__diode_\d+ ', components, re.M))
        if not diodes:
            sys.exit('eco_metal_bad_def: the base has no antenna diodes')
        taken = []
        for name, first, last in nets:
            for index in range(first, last + 1):
                text = lines[index]
                for diode in re.findall(r'\( (\S+) DIODE \)', text):
                    if diode in diodes:
                        text = text.replace(f'( {diode} DIODE )', '')
                        taken.append(name)
                lines[index] = text
        if not taken:
            sys.exit('eco_metal_bad_def: no net carries a diode of the base')
        changed = changed + sorted(set(taken))
        print(f'antenna: {len(taken)} diodes taken off {len(set(taken))} nets')

    open(args.out, 'w').write('\n'.join(lines))
    open(args.out_changed, 'w').write('\n'.join(changed) + '\n')


if __name__ == '__main__':
    main()
