#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_compare.py: the flow's extraction and estimates against sign-off's
# ----------------------------------------------------------------------------
"""Compares parasitics and endpoint slack of one routed layout.

Inputs: the routed DEF (per-net wire length by layer and via count by cut
layer), one SPEF a parasitic set (per-net total C and total R), and the
endpoint slack files of flow/rc_compare.tcl (one TSV a set: side, pin, slack).
The reference set is sign-off's; every other set is compared with it.

Per layer, the wire C and R of a set are fitted per micron over all nets
(least squares of each net's total C, and total R, on its lengths by layer
and its vias by cut layer), so the totals by layer and the via resistance
come from the extraction itself. Writes a text report.
"""

import argparse
import math
import re
import sys

import numpy as np

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CLOCK_NETS = set()


# ============================================================================
# DEF and LEF
# ============================================================================

def via_cut_layers(lef_paths, def_path):
    """Via name -> cut layer, from the LEF VIA blocks and the DEF VIAS."""
    cut_of = {}
    for path in lef_paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) >= 2:
                    via = words[1]
                elif words[0].upper() == "END" and via is not None and len(words) >= 2 and words[1] == via:
                    via = None
                elif via is not None and words[0].upper() == "LAYER" and len(words) >= 2 and words[1] in CUTS + ["Cont"]:
                    cut_of[via] = words[1]
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("VIAS "):
                inside = True
                continue
            if line.startswith("END VIAS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+).*\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", line)
                if found:
                    cut_of[found.group(1)] = found.group(2)
    return cut_of


def def_geometry(def_path, cut_of):
    """Net name -> (lengths by routing layer in um, vias by cut layer)."""
    nets = {}
    units = 1000.0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                break
        name = None
        lengths = None
        vias = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lengths = [0.0] * len(ROUTING)
                vias = [0] * len(CUTS)
                nets[name.replace("\\", "")] = (lengths, vias)
                if "+ USE CLOCK" in text:
                    CLOCK_NETS.add(name.replace("\\", ""))
                continue
            if "+ USE CLOCK" in text:
                CLOCK_NETS.add(name.replace("\\", ""))
            if name is None:
                continue
            at = text.find("ROUTED ")
            if at < 0:
                at = text.find("NEW ")
                if at < 0:
                    continue
            words = text[at:].split(None, 2)
            if len(words) < 3:
                continue
            layer, rest = words[1], words[2]
            if " RECT " in " " + rest or rest.startswith("RECT"):
                rest = rest.split("RECT")[0]
            points = point.findall(rest)
            if layer in ROUTING and len(points) >= 2:
                index = ROUTING.index(layer)
                x0, y0 = points[0]
                x0, y0 = float(x0), float(y0)
                for x, y in points[1:]:
                    x1 = x0 if x == "*" else float(x)
                    y1 = y0 if y == "*" else float(y)
                    lengths[index] += (abs(x1 - x0) + abs(y1 - y0)) / units
                    x0, y0 = x1, y1
            tail = point.sub(" ", rest).split()
            for word in tail:
                cut = cut_of.get(word)
                if cut in CUTS:
                    vias[CUTS.index(cut)] += 1
    return nets


# ============================================================================
# SPEF
# ============================================================================

def read_spef(path):
    """Dict net -> (total C in pF, total R in ohm, coupling C in pF), C_UNIT."""
    c_unit = 1.0
    r_unit = 1.0
    names = {}
    nets = {}
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    rscale = {"OHM": 1.0, "KOHM": 1e3}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * rscale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                break
        for line in handle:
            if line.startswith("*D_NET") or line.startswith("*PORTS"):
                first = line
                break
            if line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip().replace("\\", "")
        else:
            first = ""
        line = first
        net = None
        total = 0.0
        section = None
        res = 0.0
        coupled = 0.0
        while line:
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                total = float(words[2])
                res = 0.0
                coupled = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                if net is not None:
                    nets[net] = (total * c_unit, res * r_unit, coupled * c_unit)
                net = None
                section = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    res += float(words[3])
            elif section == "cap":
                words = line.split()
                if len(words) == 4:
                    coupled += float(words[3])
            line = handle.readline()
    return nets, c_unit


# ============================================================================
# Fits and figures
# ============================================================================

def fit_layers(names, geometry, values, column):
    """Per-um C or R by layer (and per cut for R) by least squares."""
    rows = []
    target = []
    for name in names:
        lengths, vias = geometry[name]
        if column == 0:
            rows.append(lengths[:5])
        else:
            rows.append(lengths[:5] + vias[:4])
        target.append(values[name][column])
    matrix = np.array(rows)
    vector = np.array(target)
    used = matrix.sum(axis=0) > 0
    solution = np.zeros(matrix.shape[1])
    solution[used] = np.linalg.lstsq(matrix[:, used], vector, rcond=None)[0]
    return solution


def percentiles(values, marks=(1, 10, 50, 90, 99)):
    return [float(np.percentile(values, mark)) for mark in marks]


def read_slacks(path):
    """Dict (side, pin) -> slack in ns from a TSV of rc_compare.tcl."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) == 3 and words[0] in ("setup", "hold"):
                slacks[(words[0], words[1])] = float(words[2])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[], metavar="LABEL=FILE[@FACTOR]",
                        help="parasitic set, its C times FACTOR as the timer takes it; the first is the reference")
    parser.add_argument("--slacks", action="append", default=[], metavar="LABEL=FILE")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = open(args.out, "w")

    def say(text=""):
        out.write(text + "\n")
        print(text)

    # ------------------------------------------------------------------ slack
    slack_sets = []
    for item in args.slacks:
        label, path = item.split("=", 1)
        slack_sets.append((label, read_slacks(path)))
    if slack_sets:
        ref_label, ref = slack_sets[0]
        say(f"== Worst {args.worst} endpoints of {ref_label} (setup at slow, hold at fast), slack in ns")
        say(f"{'set':<22} {'side':<6} {'worst':>8} {'mean':>8} {'d_max':>8} {'d_mean':>8} {'|d|_max':>8} {'|d|_mean':>8} {'own_worst':>9}")
        for side in ("setup", "hold"):
            ends = sorted((slack, pin) for (kind, pin), slack in ref.items() if kind == side)[:args.worst]
            for label, slacks in slack_sets:
                diffs = []
                values = []
                for slack, pin in ends:
                    if (side, pin) in slacks:
                        values.append(slacks[(side, pin)])
                        diffs.append(slacks[(side, pin)] - slack)
                own = min([s for (kind, _), s in slacks.items() if kind == side], default=float("nan"))
                if not diffs:
                    say(f"{label:<22} {side:<6} no endpoints in common")
                    continue
                d = np.array(diffs)
                far = d[np.argmax(np.abs(d))]
                say(f"{label:<22} {side:<6} {min(values):8.3f} {np.mean(values):8.3f} {far:8.3f} {d.mean():8.3f} "
                    f"{np.abs(d).max():8.3f} {np.abs(d).mean():8.3f} {own:9.3f}"
                    + ("" if len(diffs) == len(ends) else f"  ({len(ends) - len(diffs)} missing)"))
        say("d = set's slack minus the reference's on the same endpoint; own_worst = the set's own worst endpoint")
        say()

    if not args.spef:
        return

    # ------------------------------------------------------------ geometry
    cut_of = via_cut_layers(args.lef, args.def_path)
    geometry = def_geometry(args.def_path, cut_of)
    totals_length = np.zeros(len(ROUTING))
    totals_vias = np.zeros(len(CUTS))
    for lengths, vias in geometry.values():
        totals_length += lengths
        totals_vias += vias
    say("== Routed layout: wire length by layer (um) and vias by cut layer")
    say("  ".join(f"{layer} {length:.0f}" for layer, length in zip(ROUTING, totals_length) if length > 0))
    say("  ".join(f"{cut} {count:.0f}" for cut, count in zip(CUTS, totals_vias) if count > 0))
    say()

    # ------------------------------------------------------------- parasitics
    sets = []
    for item in args.spef:
        label, path = item.split("=", 1)
        factor = 1.0
        if "@" in path:
            path, factor = path.rsplit("@", 1)
            factor = float(factor)
        nets, c_unit = read_spef(path)
        if factor != 1.0:
            nets = {name: (c * factor, r, cc * factor) for name, (c, r, cc) in nets.items()}
        sets.append((label, nets, c_unit * factor))
    ref_label, ref_nets, _ = sets[0]
    common = [name for name in ref_nets if name in geometry and sum(geometry[name][0]) > 0]
    for label, nets, _ in sets[1:]:
        common = [name for name in common if name in nets]

    say(f"== Parasitic sets ({len(common)} routed nets in common)")
    say(f"{'set':<22} {'C_UNIT':>6} {'C total pF':>11} {'coupling %':>10} {'R total kohm':>13}")
    for label, nets, c_unit in sets:
        c = sum(nets[n][0] for n in common)
        cc = sum(nets[n][2] for n in common)
        r = sum(nets[n][1] for n in common)
        say(f"{label:<22} {c_unit:6.2f} {c:11.1f} {100 * cc / c if c else 0:10.1f} {r / 1e3:13.1f}")
    say()

    say("== Fitted per layer: wire C (fF/um) and R (ohm/um), via R (ohm/cut); layer totals C (pF) and R (kohm)")
    fits = {}
    for label, nets, _ in sets:
        cfit = fit_layers(common, geometry, nets, 0)
        rfit = fit_layers(common, geometry, nets, 1)
        fits[label] = (cfit, rfit)
    head = f"{'layer':<8}" + "".join(f" {label[:16]:>16}" for label, _, _ in sets)
    say("C per um (fF/um)")
    say(head)
    for i, layer in enumerate(ROUTING[:5]):
        say(f"{layer:<8}" + "".join(f" {1e3 * fits[label][0][i]:16.4f}" for label, _, _ in sets))
    say("C total by layer (pF): fit x length")
    say(head)
    for i, layer in enumerate(ROUTING[:5]):
        say(f"{layer:<8}" + "".join(f" {fits[label][0][i] * totals_length[i]:16.1f}" for label, _, _ in sets))
    say("R per um (ohm/um)")
    say(head)
    for i, layer in enumerate(ROUTING[:5]):
        say(f"{layer:<8}" + "".join(f" {fits[label][1][i]:16.4f}" for label, _, _ in sets))
    say("R total by layer (kohm): fit x length")
    say(head)
    for i, layer in enumerate(ROUTING[:5]):
        say(f"{layer:<8}" + "".join(f" {fits[label][1][i] * totals_length[i] / 1e3:16.1f}" for label, _, _ in sets))
    say("Via R (ohm per cut), fitted")
    say(head)
    for i, cut in enumerate(CUTS[:4]):
        say(f"{cut:<8}" + "".join(f" {fits[label][1][5 + i]:16.2f}" for label, _, _ in sets))
    say("Via R total by cut layer (kohm): fit x count")
    say(head)
    for i, cut in enumerate(CUTS[:4]):
        say(f"{cut:<8}" + "".join(f" {fits[label][1][5 + i] * totals_vias[i] / 1e3:16.1f}" for label, _, _ in sets))
    say()

    say("== Per-net ratio to sign-off of the same corner (the first set, or signoff_CORNER where"
        " the label ends _CORNER): percentiles p1 p10 p50 p90 p99, and the total ratio")
    by_label = {label: nets for label, nets, _ in sets}
    for label, nets, _ in sets[1:]:
        if label.startswith("signoff"):
            continue
        corner = label.rsplit("_", 1)[-1]
        ref_nets = by_label.get(f"signoff_{corner}", sets[0][1])
        for column, word in ((0, "C"), (1, "R")):
            ratios = []
            for name in common:
                base = ref_nets[name][column]
                if base > 0:
                    ratios.append(nets[name][column] / base)
            ratios = np.array(ratios)
            total = sum(nets[n][column] for n in common) / sum(ref_nets[n][column] for n in common)
            say(f"{label:<22} {word}  " + " ".join(f"{v:6.3f}" for v in percentiles(ratios)) + f"   total {total:6.3f}")
        for kind, chosen in (("clock", [n for n in common if n in CLOCK_NETS]),
                             ("signal", [n for n in common if n not in CLOCK_NETS])):
            if not chosen:
                continue
            c = sum(nets[n][0] for n in chosen) / sum(ref_nets[n][0] for n in chosen)
            r = sum(nets[n][1] for n in chosen) / sum(ref_nets[n][1] for n in chosen)
            say(f"{'':<22}    {kind + ' nets:':<19} {len(chosen):6d} nets, C ratio {c:6.3f}, R ratio {r:6.3f}")
        # ratio by routed length
        bins = [(0, 20), (20, 100), (100, 500), (500, 1e9)]
        for lo, hi in bins:
            chosen = [n for n in common if lo <= sum(geometry[n][0]) < hi]
            if not chosen:
                continue
            c = sum(nets[n][0] for n in chosen) / sum(ref_nets[n][0] for n in chosen)
            r_ref = sum(ref_nets[n][1] for n in chosen)
            r = sum(nets[n][1] for n in chosen) / r_ref if r_ref else float("nan")
            say(f"{'':<22}    nets {lo:>4.0f}-{hi if hi < 1e8 else math.inf:<5} um: {len(chosen):6d} nets, C ratio {c:6.3f}, R ratio {r:6.3f}")
    say()
    out.close()


if __name__ == "__main__":
    sys.exit(main())
