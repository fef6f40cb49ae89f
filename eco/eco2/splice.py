#!/usr/bin/env python3
"""ECO 2 splice: put the routed wiring of the changed nets into the edited layout's DEF.

The edited DEF holds every other net with its wiring as it was; the routing session's DEF holds the changed nets'
new wiring. Each changed net's entry in the NETS section of the edited DEF is replaced by its entry from the routing
session, which must name the same pins. Any other difference stops the splice.
"""
import re
import sys


def net_entries(lines):
    """Return the NETS section's span and each net's entry (list of lines) by name."""
    start = next(i for i, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        line = lines[i]
        match = re.match(r'^\s*- (\S+)', line)
        if match:
            current = match.group(1)
            if current in entries:
                raise SystemExit(f'splice: net {current} appears twice')
            entries[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f'splice: line {i + 1} lies outside a net entry')
        entries[current].append(line)
    return start, end, entries, order


def pins(entry):
    """The ( instance pin ) pairs of a net entry, up to its wiring."""
    text = ' '.join(entry)
    text = re.split(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', text)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text))


def main():
    edited_path, routed_path, changed_path, out_path = sys.argv[1:5]
    edited = open(edited_path).read().split('\n')
    routed = open(routed_path).read().split('\n')
    changed = [name for name in open(changed_path).read().split() if name]
    _, _, routed_entries, _ = net_entries(routed)
    start, end, edited_entries, order = net_entries(edited)
    for name in changed:
        key = name.replace('[', '\\[').replace(']', '\\]') if name not in edited_entries else name
        if key not in edited_entries or key not in routed_entries:
            raise SystemExit(f'splice: changed net {name} is missing from a DEF')
        if pins(edited_entries[key]) != pins(routed_entries[key]):
            raise SystemExit(f'splice: net {name} has other pins in the routing session')
        if not any('ROUTED' in line for line in routed_entries[key]):
            raise SystemExit(f'splice: net {name} has no wiring in the routing session')
        if any('ROUTED' in line for line in edited_entries[key]):
            raise SystemExit(f'splice: net {name} still has wiring in the edited layout')
        edited_entries[key] = routed_entries[key]
    body = [line for name in order for line in edited_entries[name]]
    out = edited[:start + 1] + body + edited[end:]
    open(out_path, 'w').write('\n'.join(out))
    print(f'splice: {len(changed)} nets spliced into {out_path}')


if __name__ == '__main__':
    main()
