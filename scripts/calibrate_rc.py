"""Fit the flow's layer and via parasitics to sign-off's extraction of a routed design.

usage: calibrate_rc.py DEF SPEF RUN OUTPUT

DEF is the routed design, SPEF its extraction at unit capacitance scale
(flow/eco_extract.tcl), RUN names the run in the header of OUTPUT, a Tcl file of
set_layer_rc and set_wire_rc commands for the slow and fast corners.
"""

import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
# Sign-off scales the extraction's capacitance per corner (flow/eco_extract.tcl)
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}
# The platform's estimation values, in pF/um and ohm/um (2 ohm per cut)
PLATFORM_CAPACITANCE = {"Metal1": 1e-10, "Metal2": 1.69121e-04, "Metal3": 1.82832e-04,
                        "Metal4": 1.66454e-04, "Metal5": 8.57431e-05}
PLATFORM_RESISTANCE = {"Metal1": 8.54576, "Metal2": 2.53519, "Metal3": 1.54329,
                       "Metal4": 0.631424, "Metal5": 0.684051}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def cut_of(via):
    match = re.match(r"[Vv]ia(\d)", via)
    if match and 1 <= int(match.group(1)) <= 4:
        return "Via" + match.group(1)
    raise SystemExit(f"unknown via {via}")


def read_def(path):
    """Routed length per layer (um), cuts per via layer and pin count of every net."""
    nets = {}
    clock_nets = set()
    scale = None
    in_nets = False
    name = None
    statement = []

    def close(text):
        lengths = defaultdict(float)
        vias = defaultdict(int)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
        if "+ USE CLOCK" in text:
            clock_nets.add(name)
        for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            part = part.split("+")[0].split(";")[0]
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            tokens = [token for token in tokens[1:] if token != "TAPER"]
            rest = " ".join(tokens)
            rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
            points = POINT.findall(rest)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    lengths[layer] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / scale
                previous = current
            after = re.sub(r"\([^)]*\)", " ", rest).split()
            for token in after:
                if token in ("MASK", "VIRTUAL") or token.isdigit():
                    continue
                vias[cut_of(token)] += 1
        nets[name] = (lengths, vias, pins)

    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                statement = [stripped]
            else:
                statement.append(stripped)
            if stripped.endswith(";"):
                close(" ".join(statement))
    if scale is None or not nets:
        raise SystemExit(f"{path}: no units or no nets")
    return nets, clock_nets


def read_spef(path):
    """Total capacitance (pF) and summed segment resistance (ohm) of every net."""
    names = {}
    totals = {}
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise SystemExit(f"{path}: capacitance unit {line.strip()}")
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                raise SystemExit(f"{path}: resistance unit {line.strip()}")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                totals[net] = [float(fields[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    if not totals:
        raise SystemExit(f"{path}: no nets")
    return totals


def fit(rows, targets, fallback):
    # A column with almost no length (Metal1, below the lowest routing layer)
    # keeps the platform's value and is taken out of the targets first.
    matrix = numpy.array(rows)
    targets = numpy.array(targets)
    totals = matrix.sum(axis=0)
    used = totals > 1e-3 * totals.max()
    targets = targets - matrix[:, ~used] @ numpy.array(fallback)[~used]
    solution = numpy.array(fallback, dtype=float)
    solution[used], _, _, _ = numpy.linalg.lstsq(matrix[:, used], targets, rcond=None)
    return solution, used


def spread(predicted, measured):
    ratios = numpy.array(predicted) / numpy.array(measured)
    return numpy.percentile(ratios, [10, 50, 90])


def main():
    def_path, spef_path, run, output = sys.argv[1:5]
    nets, clock_nets = read_def(def_path)
    extracted = read_spef(spef_path)

    # FIT
    # Nets with routing and a real load; supplies and single-pin nets out.
    # The tree's root nets carry a wider rule, so layers are fitted on signal nets.
    routed = [net for net in nets if net in extracted and sum(nets[net][0].values()) > 5.0]
    keys = [net for net in routed if net not in clock_nets]
    missing = [net for net in nets if net not in extracted and sum(nets[net][0].values()) > 0]
    if len(missing) > len(nets) // 100:
        raise SystemExit(f"{len(missing)} routed nets of the DEF are not in the SPEF")
    capacitance_rows = []
    resistance_rows = []
    for net in keys:
        lengths, vias, pins = nets[net]
        capacitance_rows.append([lengths[layer] for layer in LAYERS] + [pins])
        resistance_rows.append([lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS])
    capacitance, capacitance_fitted = fit(capacitance_rows, [extracted[net][0] for net in keys],
                                          [PLATFORM_CAPACITANCE[layer] for layer in LAYERS] + [0.0])
    resistance, resistance_fitted = fit(resistance_rows, [extracted[net][1] for net in keys],
                                        [PLATFORM_RESISTANCE[layer] for layer in LAYERS] + [2.0] * len(CUTS))
    layer_capacitance = dict(zip(LAYERS, capacitance[:5]))
    pin_capacitance = capacitance[5]
    layer_resistance = dict(zip(LAYERS, resistance[:5]))
    via_resistance = dict(zip(CUTS, resistance[5:]))
    for value in list(layer_capacitance.values()) + list(layer_resistance.values()) + list(via_resistance.values()):
        if value <= 0:
            raise SystemExit(f"fit gave a value of {value}; check the inputs")

    # ESTIMATION WIRE
    # Placement estimates use one wire for every layer: the routed mix of each
    # net class, with the per-pin capacitance spread over the length.
    wire = {}
    for label, members in (("signal", keys), ("clock", [n for n in routed if n in clock_nets])):
        length = sum(sum(nets[n][0].values()) for n in members)
        wire[label] = (sum(extracted[n][1] for n in members) / length,
                       sum(extracted[n][0] for n in members) / length, len(members), length)

    # CORRELATION
    platform_capacitance = PLATFORM_CAPACITANCE
    platform_resistance = PLATFORM_RESISTANCE
    report = []
    for label, members in (("signal", keys), ("clock", [n for n in routed if n in clock_nets])):
        measured_c = [extracted[n][0] for n in members]
        measured_r = [max(extracted[n][1], 1e-3) for n in members]
        before_c = [sum(platform_capacitance[l] * nets[n][0][l] for l in LAYERS) for n in members]
        after_c = [sum(layer_capacitance[l] * nets[n][0][l] for l in LAYERS) + pin_capacitance * nets[n][2]
                   for n in members]
        before_r = [sum(platform_resistance[l] * nets[n][0][l] for l in LAYERS) + 2.0 * sum(nets[n][1].values())
                    for n in members]
        after_r = [sum(layer_resistance[l] * nets[n][0][l] for l in LAYERS)
                   + sum(via_resistance[c] * nets[n][1][c] for c in CUTS) for n in members]
        report.append((label, len(members), spread(before_c, measured_c), spread(after_c, measured_c),
                       spread(before_r, measured_r), spread(after_r, measured_r)))

    # OUTPUT
    lines = [f"# Generated by scripts/calibrate_rc.py from the extraction of {run}; do not edit.",
             f"# Fitted on {len(keys)} routed signal nets; set_wire_rc takes each net class's routed mix.",
             "# Values are per um (kohm, pF) at the extraction's scale, times each corner's capacitance scale.",
             "set applied 0",
             "foreach {corner scale} {" + " ".join(f"{c} {v}" for c, v in CORNER_SCALE.items()) + "} {",
             "  if {$corner ni [sta::scenes]} continue"]
    for layer in LAYERS:
        lines.append(f"  set_layer_rc -corner $corner -layer {layer} "
                     f"-resistance {layer_resistance[layer] / 1000:.5e} "
                     f"-capacitance [expr {{{layer_capacitance[layer]:.5e} * $scale}}]")
    for cut in CUTS:
        lines.append(f"  set_layer_rc -corner $corner -via {cut} -resistance {via_resistance[cut] / 1000:.5e}")
    for label in ("signal", "clock"):
        per_um_r, per_um_c = wire[label][0], wire[label][1]
        lines.append(f"  set_wire_rc -corner $corner -{label} -resistance {per_um_r / 1000:.5e} "
                     f"-capacitance [expr {{{per_um_c:.5e} * $scale}}]")
    lines += ["  incr applied", "}",
              "if {!$applied} {",
              "  error \"Calibrated parasitics are given for the slow and fast corners only.\"",
              "}"]
    with open(output + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"nets fitted {len(keys)}, routed nets missing from the SPEF {len(missing)}")
    print("layer    R ohm/um  C fF/um   platform R  platform C")
    print(f"fitted columns: C {capacitance_fitted.tolist()} R {resistance_fitted.tolist()}")
    for layer in LAYERS:
        print(f"{layer:8s} {layer_resistance[layer]:8.4f} {layer_capacitance[layer] * 1000:8.4f}"
              f"   {platform_resistance[layer]:8.4f}   {platform_capacitance[layer] * 1000:8.4f}")
    for cut in CUTS:
        print(f"{cut:8s} {via_resistance[cut]:8.3f} ohm per cut (platform 2.0)")
    print(f"pin access capacitance {pin_capacitance * 1000:.4f} fF per pin")
    for label, values in wire.items():
        print(f"{label:7s} wire {values[0]:.4f} ohm/um {values[1] * 1000:.4f} fF/um over {values[2]} nets, "
              f"{values[3] / 1000:.0f} mm")
    print("class   nets   C predicted/extracted p10 p50 p90 (platform -> fitted)   R the same")
    for label, count, before_c, after_c, before_r, after_r in report:
        print(f"{label:7s} {count:6d}  " + " ".join(f"{v:.2f}" for v in before_c) + " -> "
              + " ".join(f"{v:.2f}" for v in after_c) + "   " + " ".join(f"{v:.2f}" for v in before_r)
              + " -> " + " ".join(f"{v:.2f}" for v in after_r))


if __name__ == "__main__":
    main()
