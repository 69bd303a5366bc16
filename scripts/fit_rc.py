#!/usr/bin/env python3
"""Fits per-layer wire capacitance and resistance to sign-off's extraction and writes flow/rc.tcl.

Reads a routed DEF (the flow's final.def or the GDS stage's DEF) and sign-off's SPEF files of one
run, one per corner. For every routed signal net it sums the wire length on each routing layer and
the number of vias, and fits by least squares the net's total capacitance (ground and coupling) and
the sum of its resistors to those lengths. The flow's placement and global-route estimates then use
the fitted values instead of the kit flow's layer table.

usage: fit_rc.py DEF SLOW_SPEF FAST_SPEF RUN_NAME OUT_TCL
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def def_lengths(path):
    """Wire length per layer (um) and via count of each routed signal net of a DEF."""
    nets = {}
    name = None
    text = []
    in_nets = False
    with open(path) as f:
        for line in f:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            s = line.strip()
            if s.startswith("- "):
                name = s.split()[1]
                text = [s]
            elif name:
                text.append(s)
            if name and s.endswith(";"):
                body = " ".join(text)
                if not re.search(r"\+ USE (CLOCK|POWER|GROUND)", body):
                    lengths = dict.fromkeys(LAYERS, 0)
                    vias = 0
                    for seg in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
                        seg = seg.split(";")[0]
                        layer = seg.split()[0]
                        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", seg)
                        words = re.sub(r"\([^)]*\)", " ", seg).split()[1:]
                        vias += sum(1 for w in words if "via" in w.lower())
                        last = None
                        for x, y in points:
                            if last is None:
                                last = (int(x), int(y))
                                continue
                            nx = last[0] if x == "*" else int(x)
                            ny = last[1] if y == "*" else int(y)
                            if layer in lengths:
                                lengths[layer] += abs(nx - last[0]) + abs(ny - last[1])
                            last = (nx, ny)
                    nets[name] = [lengths[l] / 1000.0 for l in LAYERS] + [vias]
                name = None
    return nets


def spef_totals(path):
    """Total capacitance (pF, C_UNIT applied) and sum of resistors (ohm) of each net of a SPEF."""
    names = {}
    caps = {}
    res = {}
    c_unit = 1.0
    current = None
    section = None
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1])
            elif line.startswith("*D_NET"):
                p = line.split()
                current = p[1]
                caps[current] = float(p[2]) * c_unit
                res[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and current:
                p = line.split()
                if len(p) >= 4:
                    res[current] += float(p[3])
            elif current is None and re.match(r"^\*\d+ ", line):
                p = line.split()
                if len(p) == 2:
                    names[p[1].replace("\\", "")] = p[0]
    return names, caps, res


def fit(nets, spef):
    names, caps, res = spef
    rows, c_y, r_y = [], [], []
    for name, row in nets.items():
        key = names.get(name.replace("\\", ""))
        if key is None or key not in caps or sum(row[:-1]) < 5.0:
            continue
        rows.append(row)
        c_y.append(caps[key])
        r_y.append(res[key])
    x = np.array(rows)
    c = np.linalg.lstsq(x, np.array(c_y), rcond=None)[0]
    r = np.linalg.lstsq(x, np.array(r_y), rcond=None)[0]
    predicted = x @ c
    error = np.median(np.abs(predicted - c_y) / np.array(c_y))
    return len(rows), c, r, error


def main():
    def_path, slow_spef, fast_spef, run, out = sys.argv[1:6]
    nets = def_lengths(def_path)
    totals = np.array([row[:-1] for row in nets.values()]).sum(axis=0)
    weights = totals / totals.sum()
    notes = []
    averages = []
    values = []
    for corner, spef in (("slow", slow_spef), ("fast", fast_spef)):
        count, c, r, error = fit(nets, spef_totals(spef))
        notes.append(f"# {corner}: {count} nets, median capacitance error {error:.1%}")
        pairs = " ".join(f"{layer} {{{c[i]:.4e} {r[i] * 1e-3:.4e}}}" for i, layer in enumerate(LAYERS))
        values.append(f"  {corner} {{{pairs}}}")
        via_resistance = r[len(LAYERS)] * 1e-3
        averages.append(f"  {corner} {{{float(weights @ c[:len(LAYERS)]):.4e} {float(weights @ r[:len(LAYERS)]) * 1e-3:.4e}}}")
    text = [
        "# Generated by scripts/fit_rc.py from the routed layout and sign-off's extraction of run",
        f"# {run}; do not edit by hand. Per-layer wire capacitance (pF/um) and resistance (kohm/um),",
        "# fitted over every routed signal net, replace the kit flow's table, whose Metal5 capacitance is",
        "# less than half of what sign-off extracts, so that placement and global-route estimates see",
        "# the long Metal5 nets as sign-off does. Via1 to Via4 take the fitted resistance of a via (kohm).",
        *notes,
        "set fitted_layer_rc {",
        *values,
        "}",
        f"set fitted_via_resistance {via_resistance:.4e}",
        "# signal wire for placement estimates: the layers' values weighted by the routed length on each",
        "# (" + ", ".join(f"{l} {w:.0%}" for l, w in zip(LAYERS, weights)) + ")",
        "set fitted_signal_rc {",
        *averages,
        "}",
        "",
        "# A session that defines the slow and fast corners passes their names and gets each corner's",
        "# values; a session with one corner passes its name, or none for the slow corner's.",
        "proc apply_fitted_rc {corners} {",
        "  foreach via {Via1 Via2 Via3 Via4} {",
        "    set_layer_rc -via $via -resistance $::fitted_via_resistance",
        "  }",
        "  if {[llength $corners] < 2} {",
        "    set corner [expr {[llength $corners] ? [lindex $corners 0] : \"slow\"}]",
        "    dict for {layer rc} [dict get $::fitted_layer_rc $corner] {",
        "      set_layer_rc -layer $layer -capacitance [lindex $rc 0] -resistance [lindex $rc 1]",
        "    }",
        "    set rc [dict get $::fitted_signal_rc $corner]",
        "    set_wire_rc -signal -capacitance [lindex $rc 0] -resistance [lindex $rc 1]",
        "    return",
        "  }",
        "  foreach corner $corners {",
        "    dict for {layer rc} [dict get $::fitted_layer_rc $corner] {",
        "      set_layer_rc -corner $corner -layer $layer -capacitance [lindex $rc 0] -resistance [lindex $rc 1]",
        "    }",
        "    set rc [dict get $::fitted_signal_rc $corner]",
        "    set_wire_rc -corner $corner -signal -capacitance [lindex $rc 0] -resistance [lindex $rc 1]",
        "  }",
        "}",
    ]
    with open(out, "w") as f:
        f.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
