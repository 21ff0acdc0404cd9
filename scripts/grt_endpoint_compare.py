"""Setup slack at global route against the first extraction of the detailed route, per clock.

usage: grt_endpoint_compare.py ROUTED LABEL=ESTIMATE [LABEL=ESTIMATE ...]

Each file is written by scripts/grt_endpoint_slacks.tcl: one line per endpoint,
clock, endpoint and slack (ns). For each estimate and clock the report gives
the worst slack against the routed one, and over the 200 endpoints that the
routed design reads worst, the estimate's slack less the routed slack (mean,
10th, 50th and 90th percentile; below zero is pessimistic). An unreadable line
or a clock without endpoints stops it with an error.
"""

import sys

import numpy

CLOCKS = ("clk_env", "clk_pri")
WORST = 200


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in CLOCKS:
                raise SystemExit(f"{path}:{number}: unreadable line: {line.strip()}")
            try:
                slacks[(fields[0], fields[1])] = float(fields[2])
            except ValueError:
                raise SystemExit(f"{path}:{number}: unreadable slack: {line.strip()}")
    for clock in CLOCKS:
        if not any(key[0] == clock for key in slacks):
            raise SystemExit(f"{path}: no endpoints of {clock}")
    return slacks


def main():
    if len(sys.argv) < 3 or any("=" not in arg for arg in sys.argv[2:]):
        raise SystemExit(__doc__)
    routed = read(sys.argv[1])
    print(f"{'estimate':16s} {'clock':8s} {'WNS est':>8s} {'routed':>8s} {'diff':>7s}   "
          f"worst {WORST} routed endpoints, est - routed: mean p10 p50 p90")
    for argument in sys.argv[2:]:
        label, path = argument.split("=", 1)
        estimate = read(path)
        for clock in CLOCKS:
            keys = [key for key in routed if key[0] == clock and key in estimate]
            if len(keys) < WORST:
                raise SystemExit(f"{label}: only {len(keys)} endpoints of {clock} in common")
            measured = numpy.array([routed[key] for key in keys])
            estimated = numpy.array([estimate[key] for key in keys])
            order = numpy.argsort(measured)[:WORST]
            difference = estimated[order] - measured[order]
            wns_estimate = min(value for key, value in estimate.items() if key[0] == clock)
            wns_routed = min(value for key, value in routed.items() if key[0] == clock)
            print(f"{label:16s} {clock:8s} {wns_estimate:8.3f} {wns_routed:8.3f} {wns_estimate - wns_routed:+7.3f}   "
                  f"{difference.mean():+.3f} " + " ".join(f"{v:+.3f}" for v in numpy.percentile(difference, [10, 50, 90])))


if __name__ == "__main__":
    main()
