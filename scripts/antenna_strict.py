#!/usr/bin/env python3
"""Antenna ratios of the final GDS with the process order taken into account.

The kit's antenna deck counts a net as protected when any diffusion lies on it, a driver's drain
included, even where only a higher metal joins that diffusion to the gate. During manufacture
the lower metals are etched before the higher ones exist, so such a gate is unprotected while
its lower metals are made. The SRAM abstracts carry no antenna areas, so the router's own check
cannot see nets that cross a macro edge either. This check runs a copy of the kit's deck, made at
run time in the output folder, in which each layer's ratio counts a diffusion only if the net as
joined up to that layer reaches it, and reports every marker of every antenna rule.

A kit deck that no longer has the three statements that the copy changes, a KLayout run that
fails or ends without its report, or a report that cannot be read fails the check.

Usage: antenna_strict.py --gds GDS --top CELL --out DIR [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# the statements of the kit's deck that the copy changes, with the replacement of each
EDITS = (
    # no net counts as protected as a whole; protection is judged layer by layer instead
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each layer's ratio also sees the diffusion that the net reaches up to that layer
    ("{ var =>", '{ "d" => diode, var =>'),
    # and is zero where the net reaches a diffusion of more than 0.16 um2
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)

# cumulative ratio of each metal's rule, as the deck names its values
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def strict_deck(kit_deck, target):
    """Write the strict copy of the kit's antenna deck; fail if any statement is not found once."""
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL the kit's antenna deck has {count} copies of '{old}', expected 1")
        text = text.replace(old, new)
    # the copy reads the kit's rule values from the kit's folder
    text, count = re.subn(r"^\s*script_dir = .*$",
                          f"script_dir = '{os.path.dirname(kit_deck)}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL the kit's antenna deck sets script_dir {count} times, expected 1")
    with open(target, "w") as handle:
        handle.write(text)


def read_markers(report):
    """Markers of a KLayout report database: (rule, polygon, {value name: number})."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL cannot read the report {report}: {error}")
    rules = root.find("categories")
    items = root.find("items")
    if rules is None or items is None:
        sys.exit(f"FAIL the report {report} has no rules or no items section")
    names = [rule.findtext("name") for rule in rules.iter("category")]
    if not any(name and name.startswith("Ant.") for name in names):
        sys.exit(f"FAIL the report {report} names no antenna rule")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"^(?:\[#(\w+)\]\s*)?(\w+):\s*(.*)$", text)
            if not match:
                sys.exit(f"FAIL unreadable marker value '{text}' in {report}")
            tag, kind, body = match.groups()
            if kind == "polygon" and polygon is None:
                polygon = body
            elif kind == "float" and tag:
                values[tag] = float(body)
        if not rule or polygon is None:
            sys.exit(f"FAIL a marker without rule or place in {report}")
        markers.append((rule, polygon, values))
    return names, markers


def centre(polygon):
    points = [tuple(float(part) for part in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        sys.exit(f"FAIL no kit antenna deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL no GDS at {args.gds}")
    # KLayout reads a relative report path from the layout's folder: every path is made absolute
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call([args.klayout, "-b", "-r", deck, "-rd", f"input={args.gds}",
                                  "-rd", f"topcell={args.top}", "-rd", f"report={report}",
                                  "-rd", f"threads={args.threads}"], stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    print(f"strict antenna deck: {seconds:.0f} s, exit {status}")
    if status != 0:
        sys.exit(f"FAIL KLayout stopped with exit {status}, see {log}")
    if not os.path.isfile(report):
        sys.exit(f"FAIL KLayout wrote no report, see {log}")

    names, markers = read_markers(report)
    summary = os.path.join(args.out, "antenna_strict.rpt")
    by_rule = {}
    rows = []
    for rule, polygon, values in markers:
        by_rule[rule] = by_rule.get(rule, 0) + 1
        layer = rule.split("_", 1)[1] if rule.startswith("Ant.b_") else None
        ratio = values.get(CUMULATIVE.get(layer, ""), None)
        x, y = centre(polygon)
        rows.append((rule, ratio, x, y))
    rows.sort(key=lambda row: -(row[1] or 0))
    with open(summary, "w") as handle:
        handle.write(f"# strict antenna deck on {args.gds} (top {args.top}), {seconds:.0f} s\n")
        handle.write(f"# {len(names)} rules read, {len(markers)} markers\n")
        handle.write("rule\tratio\tgate_x_um\tgate_y_um\n")
        for rule, ratio, x, y in rows:
            handle.write(f"{rule}\t{'' if ratio is None else f'{ratio:.2f}'}\t{x:.3f}\t{y:.3f}\n")
    for rule in sorted(by_rule):
        print(f"{rule}: {by_rule[rule]} markers")
    for rule, ratio, x, y in rows[:10]:
        print(f"  {rule} ratio {'-' if ratio is None else f'{ratio:.2f}'} at gate {x:.3f} {y:.3f} um")
    if markers:
        print(f"FAIL {len(markers)} antenna markers under the process-order deck (report {summary})")
        sys.exit(1)
    print(f"PASS no antenna marker under the process-order deck ({len(names)} rules; report {summary})")


if __name__ == "__main__":
    main()
