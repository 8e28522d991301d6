"""Cuts the worst path of each group out of sign-off's timing reports, for a run record."""
import re
import sys

run, base, target = sys.argv[1], sys.argv[2], sys.argv[3]
groups = ('clk', 'acc_loop', 'ring_clk', 'asynchronous')


def paths(name):
    text = open(name).read()
    found = [p for p in re.split(r'\n(?=Startpoint: )', text) if p.startswith('Startpoint')]
    return [p for p in found if slack(p) is not None]


def slack(path):
    match = re.search(r'([-0-9.]+)\s+slack', path)
    return float(match.group(1)) if match else None


def group(path):
    return re.search(r'Path Group: (\S+)', path).group(1)


def summary(path):
    start = re.search(r'Startpoint: (\S+)', path).group(1)
    end = re.search(r'Endpoint: (\S+)', path).group(1)
    arrival = re.search(r'([-0-9.]+)\s+data arrival time', path).group(1)
    required = re.search(r'([-0-9.]+)\s+data required time', path).group(1)
    return (f'  {group(path):12s} {start} -> {end}\n'
            f'               arrival {arrival} ns, required {required} ns, slack {slack(path):+.4f} ns')


def data_path(path):
    lines = []
    for line in path.split('\n'):
        if lines or '/CLK' in line:
            lines.append(line)
        if 'data arrival time' in line:
            break
    return '\n'.join(lines)


out = [f'Worst paths of run {run} at sign-off, functional mode, extracted parasitics and 5% derates,',
       f'cut from {base}/CORNER/setup.rpt and hold.rpt by runs/excerpt_paths.py', '']
for corner, kind in [('slow_1p08V_125C', 'setup'), ('fast_1p32V_m40C', 'setup'),
                     ('slow_1p08V_125C', 'hold'), ('fast_1p32V_m40C', 'hold')]:
    found = paths(f'{base}/{corner}/{kind}.rpt')
    out += [f'{kind} at {corner}', '']
    for name in groups:
        mine = [p for p in found if group(p) == name]
        if mine:
            out.append(summary(min(mine, key=slack)))
    out.append('')
for corner in ('slow_1p08V_125C', 'fast_1p32V_m40C'):
    found = paths(f'{base}/{corner}/setup.rpt')
    out += [f'acc_loop setup at {corner}, from the launching clock pin', '',
            data_path(min([p for p in found if group(p) == 'acc_loop'], key=slack)), '']
found = paths(f'{base}/slow_1p08V_125C/setup.rpt')
out += ['worst setup path at slow_1p08V_125C, from the launching clock pin', '', data_path(min(found, key=slack)), '']
found = paths(f'{base}/fast_1p32V_m40C/hold.rpt')
out += ['worst hold path at fast_1p32V_m40C, from the launching clock pin', '', data_path(min(found, key=slack))]
open(target, 'w').write('\n'.join(out) + '\n')
