"""Global route estimate against sign-off's extraction of the detailed route, net by net.

usage: grt_correlation.py MATRIX_DIR SPEF CURRENT REPORT

MATRIX_DIR is written by scripts/grt_rc_matrix.tcl on 5_1_grt.odb (slow corner):
per-layer SPEFs of the estimate at unit values, the estimate with the flow's
values as the session holds it and as its SPEF, the clock nets and the nets of
the worst setup paths. SPEF is the first extraction of the detailed route of
the same run (flow/eco_extract.tcl, unit capacitance scale), which holds the
same netlist. CURRENT is the flow's parasitics file (flow/rc.tcl).

REPORT gets, for signal nets: the estimate against the extraction by the estimate's length
and on the worst paths of clk_env and clk_pri; and two per-layer fits on the
estimate's own lengths, with what they would give, each also written as a Tcl
file beside REPORT for a timing probe. The fits are proposals for the record;
the flow does not read them. A missing file or net list stops
the report with an error.
"""

import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
# The slow corner's capacitance scale (flow/rc.tcl, flow/eco_extract.tcl)
SLOW = 1.12
BANDS = ((0, 10), (10, 30), (30, 100), (100, float("inf")))


def clean(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (pF), summed resistance (ohm) and pin count of every net."""
    names = {}
    totals = {}
    c_unit = r_unit = None
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * UNITS[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * UNITS[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = clean(fields[1])
                    continue
            if line.startswith("*D_NET"):
                if c_unit is None or r_unit is None:
                    raise SystemExit(f"{path}: no *C_UNIT or *R_UNIT before the nets")
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"{path}: unreadable line: {line.strip()}")
                net = names.get(fields[1], clean(fields[1]))
                totals[net] = [float(fields[2]) * c_unit, 0.0, 0]
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*END"):
                section = None
            elif section == "conn" and (line.startswith("*I") or line.startswith("*P")):
                totals[net][2] += 1
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3]) * r_unit
    if not totals:
        raise SystemExit(f"{path}: no nets")
    return totals


def read_current(path):
    """Slow-corner layer capacitance of the flow's file, at unit scale (pF/um)."""
    capacitance = {}
    pattern = re.compile(r"set_layer_rc -corner \$corner -layer (\S+) -resistance \S+ "
                         r"-capacitance \[expr \{(\S+) \* \$scale\}\]")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                capacitance[match.group(1)] = float(match.group(2))
    if set(capacitance) != set(LAYERS):
        raise SystemExit(f"{path}: layer capacitance not found for every layer")
    return numpy.array([capacitance[layer] for layer in LAYERS])


def read_pairs(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != columns:
                raise SystemExit(f"{path}:{number}: unreadable line: {line.strip()}")
            rows.append(fields)
    if not rows:
        raise SystemExit(f"{path}: empty")
    return rows


def ratio(predicted, measured):
    return predicted.sum() / measured.sum()


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    matrix_dir, spef_path, current_path, report_path = sys.argv[1:5]
    estimates = {item: read_spef(os.path.join(matrix_dir, item + ".spef")) for item in LAYERS + CUTS}
    flow_spef = read_spef(os.path.join(matrix_dir, "flow_values.spef"))
    in_session = {clean(net): float(value) for net, value in read_pairs(os.path.join(matrix_dir, "in_session.txt"), 2)}
    path_nets = {"clk_env": set(), "clk_pri": set()}
    for clock, net in read_pairs(os.path.join(matrix_dir, "path_nets.txt"), 2):
        if clock not in path_nets:
            raise SystemExit(f"path_nets.txt: unknown clock {clock}")
        path_nets[clock].add(clean(net))
    with open(os.path.join(matrix_dir, "clock_nets.txt")) as handle:
        clock_nets = {clean(line.strip()) for line in handle if line.strip()}
    extracted = read_spef(spef_path)
    current = read_current(current_path)

    # NETS
    # Signal nets that the estimate and the extraction both hold, with wire in
    # the extraction. More than 1% of the estimate's nets missing from the
    # extraction means the two are not the same netlist.
    estimate_nets = list(estimates["Metal2"])
    missing = [net for net in estimate_nets if net not in extracted]
    if len(missing) > len(estimate_nets) // 100:
        raise SystemExit(f"{len(missing)} nets of the estimate are not in the extraction")
    for source, names in [(item, estimates[item]) for item in LAYERS + CUTS] + \
            [("flow_values.spef", flow_spef), ("in_session.txt", in_session)]:
        lacking = [net for net in estimate_nets if net not in names]
        if lacking:
            raise SystemExit(f"{source} lacks {len(lacking)} nets of the estimate, {lacking[0]} first")
    nets = [net for net in estimate_nets
            if net in extracted and extracted[net][0] > 1e-6 and net not in clock_nets]
    index = {net: i for i, net in enumerate(nets)}
    lengths = numpy.array([[estimates[layer][net][0] * 1000 for layer in LAYERS] for net in nets])
    total_length = lengths.sum(axis=1)
    pins = numpy.array([flow_spef[net][2] for net in nets])
    routed = numpy.array([extracted[net][0] for net in nets]) * SLOW
    spef_c = numpy.array([flow_spef[net][0] for net in nets])
    session_c = numpy.array([in_session[net] for net in nets])
    check = lengths @ current * SLOW
    if abs(check.sum() / spef_c.sum() - 1) > 0.01:
        raise SystemExit(f"the per-layer lengths give {check.sum():.4f} pF against the SPEF's {spef_c.sum():.4f} pF")

    lines = [f"Signal nets compared: {len(nets)} (estimate nets missing from the extraction: {len(missing)})",
             "Capacitance at the slow corner (pF), routed = first extraction x 1.12.", ""]

    # SESSION AGAINST ITS OWN SPEF
    # The session's wire capacitance is the SPEF's net total. (The SPEF's
    # node list leaves out the half of each pin stub that stands at the pin,
    # so the file read back holds less than the session.)
    spread = numpy.percentile(session_c / spef_c, [1, 99])
    if spread[0] < 0.99 or spread[1] > 1.01:
        raise SystemExit(f"the session's wire capacitance is not the SPEF's net total (p1/p99 {spread})")

    # FITS ON THE ESTIMATE'S OWN LENGTHS
    # Metal1 holds no global route and keeps its value. Absolute: every pF
    # counts alike, so long nets lead. Load-relative: each net's error over
    # its wire and a load of 3 fF a sink, so short nets count as much as long.
    fits = {}
    sink_load = 0.003 * numpy.maximum(pins - 1, 1) * SLOW
    for name, weights in (("absolute", numpy.ones_like(routed)), ("load-relative", 1 / (routed + sink_load))):
        solution, _, _, _ = numpy.linalg.lstsq(lengths[:, 1:] * SLOW * weights[:, None], routed * weights, rcond=None)
        fits[name] = numpy.concatenate([[current[0]], solution])
    lines.append("Layer capacitance, fF/um at unit scale: " + " ".join(LAYERS))
    lines.append("  flow/rc.tcl        " + " ".join(f"{v * 1000:.4f}" for v in current))
    for name, values in fits.items():
        lines.append(f"  fit {name:14s}" + " ".join(f"{v * 1000:.4f}" for v in values))
    lines.append("")

    # BANDS AND PATHS
    columns = [("session", session_c), ("SPEF", spef_c)] + \
              [(f"fit {name}", lengths @ values * SLOW) for name, values in fits.items()]
    lines.append("Summed capacitance, estimate over routed: " + ", ".join(name for name, _ in columns))
    for low, high in BANDS:
        pick = (total_length >= low) & (total_length < high)
        if pick.any():
            lines.append(f"  length {low:>3.0f} to {high:>4.0f} um {int(pick.sum()):6d} nets  "
                         + "  ".join(f"{ratio(values[pick], routed[pick]):.3f}" for _, values in columns))
    for clock, members in path_nets.items():
        picked = [index[net] for net in members if net in index]
        if not picked:
            raise SystemExit(f"no nets of the {clock} paths among the signal nets")
        lines.append(f"  {clock} worst paths {len(picked):5d} nets  "
                     + "  ".join(f"{ratio(values[picked], routed[picked]):.3f}" for _, values in columns))
    lines.append("  all signal nets           "
                 + "  ".join(f"{ratio(values, routed):.3f}" for _, values in columns))
    lines.append("Median net, estimate over routed: "
                 + "  ".join(f"{numpy.median(values / routed):.2f}" for _, values in columns))

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # Each fit as a Tcl file beside the report, for a timing probe at global
    # route; the layer resistance and the via values stay those of CURRENT.
    for name, values in fits.items():
        with open(os.path.join(os.path.dirname(report_path) or ".", f"grt_fit_{name}.tcl"), "w") as handle:
            handle.write(f"# Generated by scripts/grt_correlation.py: layer capacitance fitted ({name}) on the\n"
                         "# global route's own lengths. A proposal for a timing probe; the flow does not read it.\n"
                         "foreach {corner scale} {slow 1.12 fast 0.88} {\n"
                         "  if {$corner ni [sta::scenes]} continue\n")
            for layer, value in zip(LAYERS, values):
                handle.write(f"  set_layer_rc -corner $corner -layer {layer} -capacitance [expr {{{value:.5e} * $scale}}]\n")
            handle.write("}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
