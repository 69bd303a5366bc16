#!/usr/bin/env python3
"""Signal routing layers of the final layout.

The specification routes signals on Metal1 to Metal5 and keeps TopMetal1 and TopMetal2 for the
supply grid and the pad ring. This check reads the routed nets of the final DEF (the NETS section,
not SPECIALNETS) and fails on any wire or via of a signal or clock net above the top signal layer.
Ports are reported apart: the chip's signal ports sit on their bond pads, whose opening is on
TopMetal2, and that is the pad ring's layout, not routing.

A DEF without a NETS section, a net statement that cannot be read, a via that is in neither the
technology LEF nor the DEF, or a layout with no routed net at all fails the check.
"""
import argparse
import re
import sys


def lef_layers_and_vias(path):
    """Routing and cut layers in order, and each fixed via's layers, from a technology LEF."""
    layers = []
    vias = {}
    block = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if block is None and line.startswith("LAYER ") and len(words) == 2:
                block = "layer"
                name = words[1]
                layer_type = None
            elif block == "layer" and words[0] == "TYPE":
                layer_type = words[1].rstrip(";").strip()
                if layer_type in ("ROUTING", "CUT"):
                    layers.append((name, layer_type))
            elif block is None and words[0].upper() == "VIA" and len(words) in (2, 3):
                block = "via"
                name = words[1]
                vias[name] = []
            elif block == "via" and words[0] == "LAYER":
                vias[name].append(words[1].rstrip(";").strip())
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                block = None
                name = None
    return layers, vias


def def_sections(path):
    """The VIAS, PINS and NETS sections of a DEF as statement lists (split on ';')."""
    sections = {}
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(VIAS|PINS|NETS)\s+\d+\s*;", stripped)
                if match:
                    current = match.group(1)
                    text = []
                continue
            if stripped.startswith("END " + current):
                sections[current] = " ".join(text).split(";")
                current = None
                continue
            text.append(stripped)
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers, vias = lef_layers_and_vias(args.tech_lef)
    order = [name for name, _ in layers]
    if args.top_layer not in order:
        print(f"FAIL top layer {args.top_layer} is not in the technology LEF")
        return 1
    top = order.index(args.top_layer)
    sections = def_sections(args.def_file)
    units = 1000.0
    with open(args.def_file) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = float(found.group(1))
                break
    for section in ("NETS", "PINS"):
        if section not in sections:
            print(f"FAIL the DEF has no {section} section")
            return 1

    # vias that the DEF itself defines
    for statement in sections.get("VIAS", []):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement)
        if not match:
            continue
        name, body = match.groups()
        found = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if found:
            vias[name] = list(found.groups())
        else:
            vias[name] = re.findall(r"\+\s+RECT\s+(\S+)", body)

    length = {name: 0 for name in order}
    above = []
    routed = 0
    unreadable = []
    for statement in sections["NETS"]:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            unreadable.append(statement[:80])
            continue
        net = match.group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        wiring = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", statement)[1:]
        if not wiring:
            continue
        routed += 1
        for part in wiring:
            part = re.split(r"\+\s+(?!MASK|RECT|VIRTUAL)[A-Z]+", part)[0]
            for piece in re.split(r"\bNEW\s+", part):
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                # patches and masks carry numbers that are no route points
                piece = re.sub(r"\bRECT\s*\([^)]*\)", " ", piece)
                piece = re.sub(r"\bVIRTUAL\s*\([^)]*\)", " ", piece)
                piece = re.sub(r"\bMASK\s+\d+", " ", piece)
                if layer not in order:
                    unreadable.append(f"{net}: layer {layer}")
                    continue
                used = [layer]
                previous = None
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", piece):
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    if previous is not None:
                        length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
                # a via name follows a point; it is any word that is neither a number nor a keyword
                for word in re.findall(r"\)\s+([A-Za-z_][\w\[\].$]*)", piece):
                    if word in ("MASK", "RECT", "VIRTUAL", "NEW"):
                        continue
                    if word not in vias:
                        unreadable.append(f"{net}: via {word}")
                        continue
                    used.extend(vias[word])
                high = [name for name in used if name in order and order.index(name) > top]
                if high:
                    above.append((net, sorted(set(high))))

    ports = []
    for statement in sections["PINS"]:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        for layer in re.findall(r"\+\s+LAYER\s+(\S+)", statement):
            if layer in order and order.index(layer) > top:
                ports.append((match.group(1), layer))

    with open(args.report, "w") as report:
        report.write(f"signal nets routed: {routed}\n")
        for name in order:
            if length[name]:
                report.write(f"wire {name} {length[name] / units:.0f} um\n")
        report.write(f"signal wires or vias above {args.top_layer}: {len(above)}\n")
        for net, high in above[:50]:
            report.write(f"  {net}: {' '.join(high)}\n")
        report.write(f"signal ports above {args.top_layer} (bond pads, not routing): {len(ports)}\n")
        for port, layer in ports:
            report.write(f"  {port}: {layer}\n")
        report.write(f"statements not read: {len(unreadable)}\n")
        for line in unreadable[:50]:
            report.write(f"  {line}\n")
    print(open(args.report).read(), end="")

    if unreadable:
        print(f"FAIL {len(unreadable)} routing statements could not be read")
        return 1
    if routed == 0:
        print("FAIL the layout has no routed signal net")
        return 1
    if above:
        print(f"FAIL {len(above)} signal nets have wires or vias above {args.top_layer}")
        return 1
    print(f"SIGNAL LAYERS PASS: {routed} routed signal nets, none above {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
