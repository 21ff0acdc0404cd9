#!/usr/bin/env python3
import argparse
import textwrap

import matplotlib
matplotlib.use('Agg')
import matplotlib.pyplot as plt

CONTROLLERS = [
    ('clk_env', 'occ_env_fire', 'env', 7.273),
    ('clk_pri', 'occ_pri_fire', 'pri', 8.333),
]


# Value changes in ns for every variable, keyed by the dotted path below the testbench.
def read_vcd(path):
    codes = {}
    scope = []
    changes = {}
    time = 0.0
    with open(path) as vcd:
        for line in vcd:
            if line.startswith('$scope'):
                scope.append(line.split()[2])
            elif line.startswith('$upscope'):
                scope.pop()
            elif line.startswith('$var'):
                fields = line.split()
                name = '.'.join(scope[1:] + [fields[4]])
                codes.setdefault(fields[3], []).append(name)
                changes[name] = []
            elif line.startswith('#'):
                time = int(line[1:]) / 1000.0
            elif line[:1] in '01xz' and len(line) > 2:
                for name in codes.get(line[1:].strip(), []):
                    changes[name].append((time, line[0]))
    return changes


def rises(trace, start=float('-inf'), end=float('inf')):
    return [time for time, level in trace if level == '1' and start <= time <= end]


def draw(axis, trace, row, start, end, label):
    levels = {'0': 0.0, '1': 0.8, 'x': 0.4, 'z': 0.4}
    times = [start]
    values = [0.0]
    for time, level in trace:
        if time <= start:
            values[-1] = levels[level]
        elif time < end:
            times.append(time)
            values.append(levels[level])
    times.append(end)
    values.append(values[-1])
    axis.step(times, [row + value for value in values], where='post', linewidth=1.0)
    axis.text(start - 0.01 * (end - start), row + 0.4, label, ha='right', va='center', fontsize=7)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--vcd', required=True)
    parser.add_argument('--title', required=True)
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    changes = read_vcd(options.vcd)
    registers = {name: trace for name, trace in changes.items() if name.startswith('dut.') and name.endswith('.CLK')}
    figure, axes = plt.subplots(1, 2, figsize=(12, 6.5))

    for axis, (clock, fire, short, period) in zip(axes, CONTROLLERS):
        fire_time = rises(changes[fire])[0]
        root_edges = rises(changes[f'{short}_root'], fire_time)[:2]
        start = fire_time - 10.0
        end = root_edges[-1] + 15.0

        # Registers of this domain: two edges in the window, one period apart.
        arrivals = {}
        for name, trace in registers.items():
            edges = rises(trace, fire_time, end)
            if len(edges) == 2 and abs(edges[1] - edges[0] - period) < 0.05:
                arrivals[name] = edges[0]
        earliest = min(arrivals, key=arrivals.get)
        latest = max(arrivals, key=arrivals.get)

        rows = [
            (changes[clock], f'{clock} pin'),
            (changes['tck'], 'tck pin'),
            (changes['scan_en'], 'scan_en'),
            (changes[fire], fire),
            (changes[f'{short}_gate_enable'], 'gate enable'),
            (changes[f'{short}_gated_clock'], 'gated clock'),
            (changes[f'{short}_select_tck'], 'mux select'),
            (changes[f'{short}_root'], 'controller output'),
            (registers[earliest], 'earliest register'),
            (registers[latest], 'latest register'),
        ]
        for row, (trace, label) in enumerate(reversed(rows)):
            draw(axis, trace, row, start, end, label)
        axis.set_xlim(start, end)
        axis.set_yticks([])
        axis.set_xlabel('time (ns)')
        pin_edge = max(rises(changes[clock], end=root_edges[0]))
        axis.set_title(f'{clock}: {len(arrivals)} registers pulsed twice,\n'
                       f'{arrivals[earliest] - pin_edge:.3f} to {arrivals[latest] - pin_edge:.3f} ns '
                       f'after the {clock} pin edge', fontsize=9)
        for edge in root_edges:
            axis.axvline(edge, color='grey', linewidth=0.5, linestyle=':')

    figure.suptitle(textwrap.fill(options.title, 150), fontsize=9)
    figure.tight_layout()
    figure.savefig(options.output, dpi=110,
                   metadata={'Software': f'tests/occ/pulse_picture.py from {options.vcd}'})


if __name__ == '__main__':
    main()
