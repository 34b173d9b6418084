#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extracted routed design.

Reads the routed nets of a DEF (wire length per routing layer, vias per cut layer) and the SPEF that was extracted
from the same database (each net's total capacitance and the sum of its resistors), and fits by least squares

    C_net = sum over layers of c_layer * length_layer
    R_net = sum over layers of r_layer * length_layer + sum over cuts of r_cut * vias_cut

Writes the fitted values as set_layer_rc commands in the kit's Liberty units (kOhm/um and fF/um), and the placement
estimate (set_wire_rc -signal) as the extracted totals over the routed length, with the totals that the fit and the
platform's set_layer_rc file give on the same wires for comparison. A net with no routed wire is
left out. The script stops when a section is missing or a line cannot be parsed.

    fit_layer_rc.py DEF SPEF PLATFORM_SETRC OUT_TCL [SOURCE]

SOURCE names the run that the DEF and SPEF come from, for the output's header.
"""

import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6"}


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """Per-net length by layer (um) and via count by cut"""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit(f"fit_layer_rc: no UNITS in {path}")
    dbu = float(match.group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"fit_layer_rc: no NETS section in {path}")
    body = text[start.end():end.start()]
    for record in body.split(";"):
        record = record.strip()
        if not record.startswith("-"):
            if record:
                sys.exit(f"fit_layer_rc: unparsed net record: {record[:80]}")
            continue
        name = clean(record.split()[1])
        if "ROUTED" not in record:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS.values(), 0)
        routing = record[record.index("+ ROUTED") + len("+ ROUTED"):]
        # Stop at a following attribute such as + USE
        routing = re.split(r"\n\s*\+ (?!ROUTED)", routing)[0]
        for statement in re.split(r"\bNEW\b", routing):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            if layer not in lengths:
                sys.exit(f"fit_layer_rc: {name}: unknown layer {layer}")
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    coords = tokens[index + 1:close]
                    x = coords[0]
                    y = coords[1]
                    last = points[-1] if points else None
                    x = float(x) if x != "*" else last[0]
                    y = float(y) if y != "*" else last[1]
                    points.append((x, y))
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    index = close + 1
                elif token == "MASK":
                    index += 2
                elif token in CUTS:
                    vias[CUTS[token]] += 1
                    index += 1
                elif token.startswith("TAPER") or token == "STYLE":
                    index += 2 if token == "STYLE" else 1
                else:
                    sys.exit(f"fit_layer_rc: {name}: unparsed token {token}")
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
        nets[name] = (lengths, vias)
    return nets


def read_spef(path):
    """Per-net total capacitance (pF) and sum of resistors (Ohm)"""
    names = {}
    nets = {}
    section = None
    current = None
    units = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                parts = line.split()
                units[parts[0]] = (float(parts[1]), parts[2])
                continue
            if line == "*NAME_MAP":
                section = "map"
                continue
            if line.startswith("*D_NET"):
                parts = line.split()
                current = clean(names.get(parts[1], parts[1]))
                nets[current] = [float(parts[2]), 0.0]
                section = "net"
                continue
            if line in ("*CONN", "*CAP"):
                section = line
                continue
            if line == "*RES":
                section = "res"
                continue
            if line == "*END":
                section = None
                current = None
                continue
            if section == "map" and line.startswith("*"):
                parts = line.split(None, 1)
                if len(parts) == 1:
                    section = None
                    continue
                names[parts[0]] = parts[1]
            elif section == "res":
                parts = line.split()
                if len(parts) != 4:
                    sys.exit(f"fit_layer_rc: unparsed resistor line: {line}")
                nets[current][1] += float(parts[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        sys.exit(f"fit_layer_rc: {path} is not in PF and OHM: {units}")
    if not nets:
        sys.exit(f"fit_layer_rc: no nets in {path}")
    return nets


def read_setrc(path):
    layer_rc = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if match:
                layer_rc[match.group(2)] = (float(match.group(3)),
                                            float(match.group(4)) if match.group(4) else 0.0)
    return layer_rc


def main():
    def_path, spef_path, setrc_path, out_path = sys.argv[1:5]
    source = sys.argv[5] if len(sys.argv) > 5 else "a routed design"
    routed = read_def(def_path)
    extracted = read_spef(spef_path)
    platform = read_setrc(setrc_path)
    common = sorted(set(routed) & set(extracted))
    if len(common) < 1000:
        sys.exit(f"fit_layer_rc: only {len(common)} nets in both files")
    cut_names = list(CUTS.values())
    lengths = np.array([[routed[n][0][layer] for layer in LAYERS] for n in common])
    vias = np.array([[routed[n][1][cut] for cut in cut_names] for n in common])
    caps = np.array([extracted[n][0] for n in common])
    ress = np.array([extracted[n][1] for n in common])
    used = [i for i, layer in enumerate(LAYERS) if lengths[:, i].sum() > 100.0]
    # Capacitance by layer length alone, so that each layer's figure carries its share of the vias' capacitance,
    # which set_layer_rc cannot take
    c_fit = np.zeros(len(LAYERS))
    solution, *_ = np.linalg.lstsq(lengths[:, used], caps, rcond=None)
    c_fit[used] = solution
    design = np.hstack([lengths[:, used], vias])
    solution, *_ = np.linalg.lstsq(design, ress, rcond=None)
    r_fit = np.zeros(len(LAYERS))
    r_fit[used] = solution[:len(used)]
    v_fit = solution[len(used):]
    # The platform gives kOhm/um and fF/um, the kit's Liberty units
    platform_c = np.array([platform.get(layer, (0, 0))[1] / 1000 for layer in LAYERS])
    platform_r = np.array([platform.get(layer, (0, 0))[0] * 1000 for layer in LAYERS])
    platform_v = np.array([platform.get(cut, (0, 0))[0] * 1000 for cut in cut_names])
    fit_c = lengths @ c_fit
    fit_r = design @ np.concatenate([r_fit[used], v_fit])
    est_c = lengths @ platform_c
    est_r = lengths @ platform_r + vias @ platform_v
    total = lambda values: float(values.sum())
    lines = [
        "# Per-layer wire resistance and capacitance fitted to an extracted routed design",
        f"# Generated by scripts/fit_layer_rc.py (make fit-rc-array) from {len(common)} routed nets of {source},",
        "# with the extraction rules of the finish stage and of sign-off; do not edit by hand.",
        f"# Total capacitance: extracted {total(caps) * 1e3:.0f} fF, fitted {total(fit_c) * 1e3:.0f} fF, "
        f"platform estimate {total(est_c) * 1e3:.0f} fF",
        f"# Total resistance: extracted {total(ress) / 1e3:.0f} kOhm, fitted {total(fit_r) / 1e3:.0f} kOhm, "
        f"platform estimate {total(est_r) / 1e3:.0f} kOhm",
        "# Layer  length (um)  R fitted / platform (Ohm/um)  C fitted / platform (fF/um)",
    ]
    for i, layer in enumerate(LAYERS):
        lines.append(f"#   {layer}  {lengths[:, i].sum():10.0f}  {r_fit[i]:7.2f} / {platform_r[i]:7.2f}"
                     f"  {c_fit[i] * 1e3:6.3f} / {platform_c[i] * 1e3:6.3f}")
    for j, cut in enumerate(cut_names):
        lines.append(f"#   {cut}  {vias[:, j].sum():10d} vias  R fitted / platform {v_fit[j]:6.2f} / "
                     f"{platform_v[j]:6.2f} Ohm")
    for i, layer in enumerate(LAYERS):
        if i in used and c_fit[i] > 0 and r_fit[i] > 0:
            lines.append(f"set_layer_rc -layer {layer} -resistance {r_fit[i] / 1e3:.5e} "
                         f"-capacitance {c_fit[i] * 1e3:.5e}")
    for j, cut in enumerate(cut_names):
        if v_fit[j] > 0:
            lines.append(f"set_layer_rc -via {cut} -resistance {v_fit[j] / 1e3:.5e}")
    # The placement estimate: the extracted totals over the routed length, vias counted into the resistance
    length = lengths.sum()
    lines.append(f"set_wire_rc -signal -resistance {total(ress) / length / 1e3:.5e} "
                 f"-capacitance {total(caps) / length * 1e3:.5e}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
