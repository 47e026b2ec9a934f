#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_eco_reroutes.py: nets whose wires the ECO changed, by cause
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        pins = []
        wires = []
        use = 'SIGNAL'
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- ') and name is None:
                name = text.split()[1]
                pins, wires, use = [], [], 'SIGNAL'
                routed = False
            if name is None:
                continue
            if '+ USE' in text:
                use = text.split('+ USE')[1].split()[0]
            head = text.split('+ ROUTED')[0] if '+ ROUTED' in text else (text if not routed else '')
            if '+ ROUTED' in text:
                routed = True
                wires.append(text.split('+ ROUTED', 1)[1])
            elif routed:
                wires.append(text)
            if not routed:
                pins.extend(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
            if text.endswith(';'):
                digest = hashlib.sha256('\n'.join(sorted(wires)).encode()).hexdigest()
                nets[name] = (use, frozenset(pins), digest, bool(wires))
                name = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the start layout')
    parser.add_argument('--final', required=True, help='DEF of the ECO layout')
    parser.add_argument('--touched', required=True, help='nets whose pins the patch changed')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    if not start or not final:
        sys.exit('mask_eco_reroutes: no NETS section read')
    touched = {line.strip().replace('\\', '') for line in open(args.touched) if line.strip()}

    causes = {}
    for name, (use, pins, digest, routed) in final.items():
        plain = name.replace('\\', '')
        if name not in start:
            cause = 'new net'
        elif start[name][2] == digest:
            continue
        elif plain in touched:
            cause = 'pins changed by the patch'
        elif start[name][1] != pins:
            cause = 'pins changed by the repair rounds'
        else:
            cause = f'same pins, rerouted ({use.lower()})'
        causes.setdefault(cause, []).append(name)
    gone = [name for name in start if name not in final]

    with open(args.out, 'w') as report:
        report.write(f'{"cause":40s} {"nets":>6s}\n')
        for cause, names in sorted(causes.items()):
            report.write(f'{cause:40s} {len(names):6d}\n')
        report.write(f'{"removed with the swept cells":40s} {len(gone):6d}\n')
        report.write(f'{"changed in all":40s} {sum(len(names) for names in causes.values()):6d}\n')
        for cause, names in sorted(causes.items()):
            if cause.startswith('same pins'):
                report.write(f'\n{cause}, first 40:\n')
                for name in sorted(names)[:40]:
                    report.write(f'  {name}\n')
    print(open(args.out).read().split('\n\n')[0])


if __name__ == '__main__':
    main()
