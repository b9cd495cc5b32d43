#!/usr/bin/env python3
# Parasitic correlation report

import argparse
import math
import os
import re
import sys

# Keep the linear algebra on one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["via_M1", "via_M2", "via_M3", "via_M4", "via_M5", "via_M6"]


def fail(message):
    print("correlation: " + message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_tsv(path):
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def layer_dict(text):
    lengths = {}
    for word in text.split(","):
        if "=" in word:
            key, value = word.split("=")
            lengths[key] = float(value)
    return lengths


def read_spef(path, wanted, totals):
    """Total wire capacitance (fF) and resistor list of each wanted net, and the total
    capacitance and resistance of every net when totals is set."""
    scale_c = scale_r = None
    names = {}
    nets = {}
    summary = {}
    net = None
    section = None
    keep = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                net = name
                keep = name in wanted
                summary[name] = [float(words[2]) * scale_c, 0.0]
                if keep:
                    nets[name] = {"cap": float(words[2]) * scale_c, "res": []}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    value = float(words[3]) * scale_r
                    if totals:
                        summary[net][1] += value
                    if keep:
                        nets[net]["res"].append((node_name(words[1], names), node_name(words[2], names), value))
    if scale_c is None or scale_r is None:
        fail(f"{path} gives no units")
    return nets, summary


def node_name(node, names):
    if node.startswith("*"):
        head, _, tail = node.partition(":")
        node = names.get(head, head) + ":" + tail
    return plain(node)


def effective_resistance(resistors, start, end):
    """Resistance between two nodes of a net, by nodal analysis."""
    index = {}
    for a, b, _ in resistors:
        for node in (a, b):
            index.setdefault(node, len(index))
    if start not in index or end not in index:
        return None
    size = len(index)
    matrix = numpy.zeros((size, size))
    for a, b, value in resistors:
        if value <= 0:
            value = 1e-6
        i, j = index[a], index[b]
        matrix[i, i] += 1.0 / value
        matrix[j, j] += 1.0 / value
        matrix[i, j] -= 1.0 / value
        matrix[j, i] -= 1.0 / value
    keep = [k for k in range(size) if k != index[end]]
    current = numpy.zeros(size)
    current[index[start]] = 1.0
    try:
        voltage = numpy.linalg.solve(matrix[numpy.ix_(keep, keep)], current[keep])
    except numpy.linalg.LinAlgError:
        return None
    return voltage[keep.index(index[start])]


def spef_pin(pin):
    head, _, tail = pin.rpartition("/")
    return f"{head}:{tail}" if head else pin


def stats(values):
    values = [v for v in values if v is not None]
    if not values:
        return (math.nan,) * 4
    array = numpy.array(values)
    return array.mean(), array.std(), array.min(), array.max()


def correlation(x, y):
    pairs = [(a, b) for a, b in zip(x, y) if a is not None and b is not None]
    if len(pairs) < 3:
        return math.nan
    a, b = numpy.array(pairs).T
    return float(numpy.corrcoef(a, b)[0, 1])


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def read_setrc(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if match:
                values[match.group(2)] = (float(match.group(3)), float(match.group(4) or 0.0))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "FOLDER", "SPEF"), required=True,
                        help="a dump folder and its parasitics; the first is the reference")
    parser.add_argument("--setrc", required=True, help="the platform's layer values")
    parser.add_argument("--fitted", help="file to write the fitted set_layer_rc lines to")
    parser.add_argument("--clock", help="file to write the clock wire line of the routed mix to")
    parser.add_argument("--calibrate", help="run whose global-route lengths the estimate's layer values are fitted on")
    parser.add_argument("--calibrated", help="file to write those layer values to")
    parser.add_argument("--scale-from", help="run, timed with the fitted values, whose path resistance sets the scale")
    parser.add_argument("--scaled", help="file to write the scaled layer values to")
    arguments = parser.parse_args()

    runs = [(name, folder, spef) for name, folder, spef in arguments.run]
    reference = runs[0][0]
    out = []
    say = out.append

    # Read the dumps
    data = {}
    for name, folder, spef in runs:
        print(f"correlation: reading {folder}", flush=True)
        data[name] = {
            "sinks": {row["pin"]: row for row in read_tsv(f"{folder}/sinks.tsv")},
            "paths": read_tsv(f"{folder}/paths.tsv"),
            "nets": read_tsv(f"{folder}/path_nets.tsv"),
        }
        data[name]["clock"] = read_tsv(f"{folder}/clock_wire.tsv") if os.path.exists(f"{folder}/clock_wire.tsv") else None
        data[name]["clock_paths"] = read_tsv(f"{folder}/clock_paths.tsv") if os.path.exists(f"{folder}/clock_paths.tsv") else None
    count = len(data[reference]["paths"])
    for name, _, _ in runs:
        if len(data[name]["paths"]) != count or set(data[name]["sinks"]) != set(data[reference]["sinks"]):
            fail(f"{name} does not hold the reference's {count} paths and sinks")

    # Read the parasitics of the path nets
    wanted = {row["net"] for row in data[reference]["nets"]}
    for name, folder, spef in runs:
        print(f"correlation: reading {spef}", flush=True)
        nets, summary = read_spef(spef, wanted, totals=(name == reference))
        missing = wanted - set(nets)
        if missing:
            fail(f"{spef} lacks {len(missing)} path nets, {sorted(missing)[:3]}")
        data[name]["spef"] = nets
        data[name]["summary"] = summary
        for row in data[name]["nets"]:
            net = nets[row["net"]]
            row["cap"] = net["cap"]
            row["res"] = effective_resistance(net["res"], spef_pin(row["driver"]), spef_pin(row["load"]))
            if row["res"] is None:
                fail(f"{spef}: no resistance from {row['driver']} to {row['load']}")

    # Clock arrival at the sampled sinks
    say("Clock arrival at the sampled sinks (SS, func, ps)\n")
    rows = []
    ref_sinks = data[reference]["sinks"]
    pins = sorted(ref_sinks)
    for name, _, _ in runs:
        arrivals = [float(data[name]["sinks"][p]["arrival_ps"]) for p in pins]
        differences = [a - float(ref_sinks[p]["arrival_ps"]) for a, p in zip(arrivals, pins)]
        mean, deviation, low, high = stats(arrivals)
        dmean, ddeviation, dlow, dhigh = stats(differences)
        rows.append([name, len(pins), f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}", f"{high - low:.1f}",
                     f"{dmean:+.1f}", f"{ddeviation:.1f}", f"{dlow:+.1f} to {dhigh:+.1f}",
                     f"{correlation(arrivals, [float(ref_sinks[p]['arrival_ps']) for p in pins]):.2f}"])
    say(table(rows, ["parasitics", "sinks", "earliest", "latest", "mean", "spread", "mean error",
                     "error sd", "error range", "r"]))
    rows = []
    for pin in pins:
        role = ref_sinks[pin]["role"]
        if role == "grid":
            continue
        rows.append([role, pin] + [data[name]["sinks"][pin]["arrival_ps"] for name, _, _ in runs])
    say("\nLaunch and capture clock pins of the worst path\n")
    say(table(rows, ["role", "pin"] + [name for name, _, _ in runs]))

    # Clock path of those two pins, pin by pin
    traced = [name for name, _, _ in runs if data[name]["clock_paths"]]
    if traced:
        say("\nClock paths of the worst path's two registers (arrival and slew at each pin, ps)\n")
        rows = []
        steps = {name: {(row["role"], row["pin"]): row for row in data[name]["clock_paths"]} for name in traced}
        for row in data[traced[0]]["clock_paths"]:
            key = (row["role"], row["pin"])
            if not all(key in steps[name] for name in traced):
                fail(f"clock path pin {row['pin']} is missing from a run")
            rows.append([row["role"], plain(row["pin"])] +
                        [steps[name][key]["arrival_ps"] for name in traced] +
                        [steps[name][key]["slew_ps"] for name in traced])
        say(table(rows, ["role", "pin"] + [f"arrival {n}" for n in traced] + [f"slew {n}" for n in traced]))

    # Arrival error in bands of x
    say("\nArrival error against x position (mean over the sinks in each band, ps)\n")
    xs = [float(ref_sinks[p]["x_um"]) for p in pins]
    edges = numpy.linspace(min(xs), max(xs) + 1e-6, 6)
    rows = []
    for k in range(5):
        band = [p for p, x in zip(pins, xs) if edges[k] <= x < edges[k + 1]]
        row = [f"{edges[k]:.0f} to {edges[k + 1]:.0f}", len(band), f"{numpy.mean([float(ref_sinks[p]['arrival_ps']) for p in band]):.1f}"]
        for name, _, _ in runs[1:]:
            row.append(f"{numpy.mean([float(data[name]['sinks'][p]['arrival_ps']) - float(ref_sinks[p]['arrival_ps']) for p in band]):+.1f}")
        rows.append(row)
    say(table(rows, ["x (um)", "sinks", reference] + [f"{name} error" for name, _, _ in runs[1:]]))

    # Clock wire by layer
    for name, _, _ in runs:
        clock_rows = data[name]["clock"]
        if not clock_rows:
            continue
        say(f"\nClock wire by layer, {name} (um)\n")
        groups = {}
        for row in clock_rows:
            key = (row["clock"], row["group"])
            entry = groups.setdefault(key, {"nets": 0, "sinks": 0})
            entry["nets"] += 1
            entry["sinks"] += int(row["sinks"])
            for layer, length in layer_dict(row["layers"]).items():
                entry[layer] = entry.get(layer, 0.0) + length
        rows = []
        for (clock, group), entry in sorted(groups.items()):
            total = sum(entry.get(layer, 0.0) for layer in LAYERS)
            upper = sum(entry.get(layer, 0.0) for layer in ["M5", "M6", "M7"])
            rows.append([clock, group, entry["nets"], entry["sinks"]] +
                        [f"{entry.get(layer, 0.0):.0f}" for layer in LAYERS[1:]] +
                        [f"{total:.0f}", f"{100.0 * upper / total if total else 0.0:.0f}%"])
        say(table(rows, ["clock", "group", "nets", "sinks"] + LAYERS[1:] + ["total", "M5 and up"]))

    # Worst setup paths
    say(f"\nWorst {count} setup paths at SS in func, each source on the same pins\n")
    per_path = {}
    for name, _, _ in runs:
        cap = {}
        res = {}
        for row in data[name]["nets"]:
            rank = int(row["rank"])
            cap[rank] = cap.get(rank, 0.0) + row["cap"]
            res[rank] = res.get(rank, 0.0) + row["res"]
        per_path[name] = {
            "slack": [float(row["slack_ps"]) for row in data[name]["paths"]],
            "data": [float(row["data_ps"]) for row in data[name]["paths"]],
            "skew": [float(row["launch_ps"]) - float(row["capture_ps"]) for row in data[name]["paths"]],
            "cap": [cap.get(int(row["rank"]), 0.0) for row in data[name]["paths"]],
            "res": [res.get(int(row["rank"]), 0.0) for row in data[name]["paths"]],
        }
    rows = []
    for quantity, label in [("slack", "slack (ps)"), ("data", "data delay (ps)"), ("skew", "launch less capture clock (ps)"),
                            ("cap", "wire cap per path (fF)"), ("res", "wire resistance per path (ohm)")]:
        reference_values = per_path[reference][quantity]
        for name, _, _ in runs:
            values = per_path[name][quantity]
            mean, _, low, high = stats(values)
            if name == reference:
                rows.append([label, name, f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}", "", "", ""])
            else:
                error = [v - r for v, r in zip(values, reference_values)]
                ratio = [v / r for v, r in zip(values, reference_values) if r]
                rows.append([label, name, f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}", f"{numpy.mean(error):+.1f}",
                             f"{numpy.mean(ratio):.2f}" if quantity in ("cap", "res", "data") else "",
                             f"{correlation(values, reference_values):.2f}"])
    say(table(rows, ["quantity", "parasitics", "mean", "least", "most", "mean error", "mean ratio", "r"]))

    say("\nThe ten worst paths of the reference\n")
    rows = []
    for k in range(min(10, count)):
        path = data[reference]["paths"][k]
        row = [path["rank"], path["endpoint"]]
        for name, _, _ in runs:
            row.append(f"{per_path[name]['slack'][k]:.1f}")
        for name, _, _ in runs:
            row.append(f"{per_path[name]['cap'][k]:.1f}")
        rows.append(row)
    say(table(rows, ["rank", "endpoint"] + [f"slack {n}" for n, _, _ in runs] + [f"cap {n}" for n, _, _ in runs]))

    # Layer use on the path nets
    say("\nWire of the path nets by layer, each net counted once (um)\n")
    rows = []
    for name, _, _ in runs:
        totals = {}
        seen = set()
        for row in data[name]["nets"]:
            if row["net"] in seen:
                continue
            seen.add(row["net"])
            for layer, length in layer_dict(row["layers"]).items():
                totals[layer] = totals.get(layer, 0.0) + length
        if not totals:
            continue
        total = sum(totals.get(layer, 0.0) for layer in LAYERS)
        rows.append([name, len(seen)] + [f"{totals.get(layer, 0.0):.0f}" for layer in LAYERS[1:]] +
                    [f"{total:.0f}"] + [f"{totals.get(cut, 0.0):.0f}" for cut in CUTS])
    say(table(rows, ["parasitics", "nets"] + LAYERS[1:] + ["total"] + ["V" + cut[-1] for cut in CUTS]))

    # Net by net on the paths
    say("\nPath nets, each against the reference (median over the nets)\n")
    rows = []
    reference_nets = {row["net"]: row for row in data[reference]["nets"]}
    for name, _, _ in runs[1:]:
        cap_ratio = []
        res_ratio = []
        length_ratio = []
        delay_error = []
        for row in data[name]["nets"]:
            other = reference_nets[row["net"]]
            if other["cap"] > 0:
                cap_ratio.append(row["cap"] / other["cap"])
            if other["res"] > 0:
                res_ratio.append(row["res"] / other["res"])
            delay_error.append(float(row["net_delay_ps"]) - float(other["net_delay_ps"]))
            mine = sum(layer_dict(row["layers"]).get(layer, 0.0) for layer in LAYERS)
            routed = sum(layer_dict(other["layers"]).get(layer, 0.0) for layer in LAYERS)
            if mine > 0 and routed > 0:
                length_ratio.append(mine / routed)
        rows.append([name, len(cap_ratio), f"{numpy.median(cap_ratio):.2f}", f"{numpy.median(res_ratio):.2f}",
                     f"{numpy.median(length_ratio):.2f}" if length_ratio else "",
                     f"{numpy.mean(delay_error):+.2f}"])
    say(table(rows, ["parasitics", "net hops", "wire cap ratio", "resistance ratio", "length ratio",
                     "mean wire delay error (ps)"]))

    # Per-unit values of every routed net, fitted to the extraction
    # Capacitance is fitted on layer lengths alone. Resistance is fitted on layer lengths with
    # each cut layer's via resistance held at the platform's value, then freed as a check.
    layer_rows = read_tsv(f"{runs[0][1]}/net_layers.tsv")
    summary = data[reference]["summary"]
    features = []
    caps = []
    resistances = []
    for row in layer_rows:
        name = plain(row["net"])
        if name not in summary:
            continue
        lengths = layer_dict(row["layers"])
        total = sum(lengths.get(layer, 0.0) for layer in LAYERS)
        if total < 2.0:
            continue
        features.append([lengths.get(layer, 0.0) for layer in LAYERS] + [lengths.get(cut, 0.0) for cut in CUTS])
        caps.append(summary[name][0])
        resistances.append(summary[name][1])
    if len(features) < 1000:
        fail(f"only {len(features)} routed nets match the reference parasitics")
    features = numpy.array(features)
    caps = numpy.array(caps)
    resistances = numpy.array(resistances)
    lengths = features[:, :len(LAYERS)]
    vias = features[:, len(LAYERS):]
    used = [k for k, layer in enumerate(LAYERS) if lengths[:, k].sum() > 100.0]
    cap_fit, _, _, _ = numpy.linalg.lstsq(lengths[:, used], caps, rcond=None)
    setrc = read_setrc(arguments.setrc)
    cut_names = ["V1", "V2", "V3", "V4", "V5", "V6"]
    via_ohms = numpy.array([setrc.get(cut, (0.0, 0.0))[0] * 1000.0 for cut in cut_names])
    res_fit, _, _, _ = numpy.linalg.lstsq(lengths[:, used], resistances - vias @ via_ohms, rcond=None)
    free_fit, _, _, _ = numpy.linalg.lstsq(numpy.hstack([lengths[:, used], vias]), resistances, rcond=None)
    cap_error = numpy.median(numpy.abs(lengths[:, used] @ cap_fit - caps) / caps)
    res_error = numpy.median(numpy.abs(lengths[:, used] @ res_fit + vias @ via_ohms - resistances) / numpy.maximum(resistances, 1e-9))
    say(f"\nLayer values fitted on {len(caps)} routed nets of at least 2 um, each on its routed lengths "
        f"(median error {100 * cap_error:.1f}% in capacitance, {100 * res_error:.1f}% in resistance)\n")
    rows = []
    fitted = {}
    for position, k in enumerate(used):
        layer = LAYERS[k]
        platform_r, platform_c = setrc.get(layer, (math.nan, math.nan))
        r = res_fit[position]
        c = cap_fit[position]
        fitted[layer] = (r, c)
        rows.append([layer, f"{lengths[:, k].sum():.0f}", f"{platform_r * 1000:.1f}", f"{r:.1f}", f"{free_fit[position]:.1f}",
                     f"{platform_c:.4f}", f"{c:.4f}", f"{r / (platform_r * 1000):.2f}", f"{c / platform_c:.2f}"])
    say(table(rows, ["layer", "wire (um)", "platform R (ohm/um)", "fitted R", "fitted R, vias free",
                     "platform C (fF/um)", "fitted C", "R ratio", "C ratio"]))
    rows = []
    for position, cut in enumerate(cut_names):
        rows.append([cut, f"{vias[:, position].sum():.0f}", f"{via_ohms[position]:.1f}",
                     f"{free_fit[len(used) + position]:.1f}"])
    say("\nVias of the routed nets\n")
    say(table(rows, ["cut", "vias", "platform (ohm)", "fitted, layers free"]))

    # Per-unit values for the global-route estimate
    # The extraction of each net is fitted on that net's global-route lengths, so the values take
    # up what the estimate leaves out, such as detailed-route jogs and pin-access vias.
    calibrated = {}
    if arguments.calibrate:
        folder = dict((name, folder) for name, folder, _ in runs)[arguments.calibrate]
        guide_features = []
        guide_caps = []
        guide_res = []
        for row in read_tsv(f"{folder}/net_layers.tsv"):
            name = plain(row["net"])
            if name not in summary:
                continue
            guide = layer_dict(row["layers"])
            if sum(guide.get(layer, 0.0) for layer in LAYERS) < 2.0:
                continue
            guide_features.append([guide.get(LAYERS[k], 0.0) for k in used])
            guide_caps.append(summary[name][0])
            guide_res.append(summary[name][1])
        if len(guide_features) < 1000:
            fail(f"only {len(guide_features)} global-route nets match the reference parasitics")
        guide_features = numpy.array(guide_features)
        guide_cap_fit, _, _, _ = numpy.linalg.lstsq(guide_features, numpy.array(guide_caps), rcond=None)
        guide_res_fit, _, _, _ = numpy.linalg.lstsq(guide_features, numpy.array(guide_res), rcond=None)
        guide_cap_error = numpy.median(numpy.abs(guide_features @ guide_cap_fit - guide_caps) / numpy.array(guide_caps))
        guide_res_error = numpy.median(numpy.abs(guide_features @ guide_res_fit - guide_res) / numpy.maximum(guide_res, 1e-9))
        say(f"\nLayer values for the global-route estimate, fitted on {len(guide_caps)} nets' {arguments.calibrate} "
            f"lengths (median error {100 * guide_cap_error:.1f}% in capacitance, {100 * guide_res_error:.1f}% in resistance)\n")
        rows = []
        for position, k in enumerate(used):
            layer = LAYERS[k]
            platform_r, platform_c = setrc.get(layer, (math.nan, math.nan))
            r = guide_res_fit[position]
            c = guide_cap_fit[position]
            calibrated[layer] = (r, c)
            rows.append([layer, f"{guide_features[:, position].sum():.0f}", f"{platform_r * 1000:.1f}", f"{r:.1f}",
                         f"{platform_c:.4f}", f"{c:.4f}", f"{r / (platform_r * 1000):.2f}", f"{c / platform_c:.2f}"])
        say(table(rows, ["layer", "wire (um)", "platform R (ohm/um)", "fitted R", "platform C (fF/um)",
                         "fitted C", "R ratio", "C ratio"]))

    # Effective per-unit values by the routed layer mix
    signal_length = lengths[:, used].sum(axis=0)
    mix = signal_length / signal_length.sum()
    say("\nRouted layer mix of all signal and clock nets: " +
        ", ".join(f"{LAYERS[k]} {100 * m:.1f}%" for k, m in zip(used, mix)))
    say(f"Average by that mix: {float(mix @ res_fit):.1f} ohm/um and {float(mix @ cap_fit):.4f} fF/um")

    # Per-unit values of the routed clock wire, by group
    clock_rows = data[reference]["clock"] or []
    clock_line = None
    if clock_rows:
        say("\nRouted clock wire of every clock, valued with the fitted layer values\n")
        rows = []
        for group in ["root", "branch", "leaf", "all"]:
            lengths_by_layer = {}
            for row in clock_rows:
                if group != "all" and row["group"] != group:
                    continue
                for layer, length in layer_dict(row["layers"]).items():
                    lengths_by_layer[layer] = lengths_by_layer.get(layer, 0.0) + length
            total = sum(lengths_by_layer.get(LAYERS[k], 0.0) for k in used)
            if total == 0:
                continue
            r = sum(lengths_by_layer.get(LAYERS[k], 0.0) * res_fit[p] for p, k in enumerate(used)) / total
            c = sum(lengths_by_layer.get(LAYERS[k], 0.0) * cap_fit[p] for p, k in enumerate(used)) / total
            rows.append([group, f"{total:.0f}", f"{r:.1f}", f"{c:.4f}"])
            if group == "all":
                clock_line = f"set_wire_rc -clock -resistance {r / 1000.0:.5E} -capacitance {c:.5E}"
        say(table(rows, ["group", "wire (um)", "R (ohm/um)", "C (fF/um)"]))
        platform_m5 = setrc.get("M5", (math.nan, math.nan))
        say(f"The tree step estimates clock wire as M5: {platform_m5[0] * 1000:.1f} ohm/um and {platform_m5[1]:.4f} fF/um.")

    lines = [f"set_layer_rc -layer {layer} -resistance {r / 1000.0:.5E} -capacitance {c:.5E}"
             for layer, (r, c) in fitted.items() if layer != "M1"]
    say("\nFitted layer values, in the platform's units (kohm/um, fF/um)\n")
    say("\n".join("  " + line for line in lines))
    calibrated_lines = [f"set_layer_rc -layer {layer} -resistance {r / 1000.0:.5E} -capacitance {c:.5E}"
                        for layer, (r, c) in calibrated.items() if layer != "M1"]
    if calibrated_lines:
        say("\nLayer values for the global-route estimate, in the platform's units\n")
        say("\n".join("  " + line for line in calibrated_lines))
        if arguments.calibrated:
            with open(arguments.calibrated, "w") as stream:
                stream.write("# Layer values for the global-route estimate, fitted by flow/scripts/correlation_report.py\n")
                stream.write("\n".join(calibrated_lines) + "\n")

    # Scale the fitted resistance by a run's shortfall in path resistance
    # The global-route estimate leaves out the detailed route's jogs and pin-access vias, so with
    # the fitted values its driver-to-load resistance falls short by a near-constant factor.
    if arguments.scale_from:
        ratio = numpy.mean([v / r for v, r in zip(per_path[arguments.scale_from]["res"], per_path[reference]["res"]) if r])
        scaled_lines = [f"set_layer_rc -layer {layer} -resistance {r / ratio / 1000.0:.5E} -capacitance {c:.5E}"
                        for layer, (r, c) in fitted.items() if layer != "M1"]
        say(f"\nFitted layer values with resistance scaled by {1 / ratio:.3f}, the inverse of the path resistance "
            f"ratio of {arguments.scale_from}\n")
        say("\n".join("  " + line for line in scaled_lines))
        if arguments.scaled:
            with open(arguments.scaled, "w") as stream:
                stream.write(f"# Fitted layer values with resistance scaled by {1 / ratio:.3f}, "
                             "from flow/scripts/correlation_report.py\n")
                stream.write("\n".join(scaled_lines) + "\n")
    if clock_line:
        say("\nClock wire by the routed mix\n\n  " + clock_line)
    if arguments.fitted:
        with open(arguments.fitted, "w") as stream:
            stream.write("# Layer values fitted to the extraction by flow/scripts/correlation_report.py\n")
            stream.write("\n".join(lines) + "\n")
    if arguments.clock and clock_line:
        with open(arguments.clock, "w") as stream:
            stream.write("# Clock wire values of the routed mix, from flow/scripts/correlation_report.py\n")
            stream.write(clock_line + "\n")

    print("\n".join(out))
    print("correlation: report done")


if __name__ == "__main__":
    main()
