#!/usr/bin/env python3
"""Sums up the strict antenna deck's report (scripts/antenna_strict.sh).

usage: antenna_report.py REPORT.lyrdb LAYOUT.def TOLERANCE LEF...

Each marker is a gate whose cumulative ratio on a layer reached the limit in
its rule's description. Markers of one gate are merged; the gate is listed
with its worst ratio against that limit and the instance of the DEF whose
outline holds it. A gate over TOLERANCE times its limit fails, as does a
marker of a rule with no ratio (Ant.a, Ant.c, Ant.g to Ant.i), an item that
can't be read or a report without the deck's rules. Exit status 0 only when
nothing fails; the last line is the verdict's text.
"""
import re
import sys
import xml.etree.ElementTree as ET

METAL_TAGS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_TAGS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def stop(text):
    print(text)
    sys.exit(1)


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def instances(def_file, sizes):
    """(name, master, x0, y0, x1, y1) of each placed component, in um"""
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        stop(f"no UNITS in {def_file}")
    dbu = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        stop(f"no COMPONENTS in {def_file}")
    boxes = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            stop(f"no SIZE for {master} of {name} in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    if not boxes:
        stop(f"no placed component in {def_file}")
    return boxes


def main():
    if len(sys.argv) < 5:
        stop("usage: antenna_report.py REPORT.lyrdb LAYOUT.def TOLERANCE LEF...")
    report, def_file, tolerance, lefs = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        stop(f"the report can't be read: {error}")
    limits = {}
    for category in root.iter("category"):
        name, description = category.findtext("name"), category.findtext("description") or ""
        if name is None:
            continue
        number = re.findall(r"([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
        limits[name.strip("'")] = float(number[-1]) if number else None
    if not any(name.startswith("Ant.b_") for name in limits):
        stop("the report has no Ant.b rule, so the deck did not run its cumulative checks")
    items = root.find("items")
    gates = {}
    failures = []
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        tags = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                tags[match.group(1)] = float(match.group(2))
        rule = re.match(r"Ant\.([bdef])_(\w+)$", category)
        if not rule:
            failures.append(f"{category}: a marker of a rule without a ratio at {polygon}")
            continue
        tag = (METAL_TAGS if rule.group(1) in "be" else VIA_TAGS).get(rule.group(2))
        limit = limits.get(category)
        if polygon is None or tag is None or tag not in tags or limit is None:
            stop(f"an item of {category} can't be read: {values[:3]}")
        points = [tuple(map(float, point.split(","))) for point in polygon[len("polygon: ("):-1].split(";")]
        key = min(points)
        share = tags[tag] / limit
        if key not in gates or share > gates[key][0]:
            gates[key] = (share, category, tags[tag], limit, points)

    boxes = instances(def_file, macro_sizes(lefs))
    rows = []
    for key, (share, category, ratio, limit, points) in gates.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        holders = [box for box in boxes if box[2] <= x <= box[4] and box[3] <= y <= box[5]]
        holder = min(holders, key=lambda box: (box[4] - box[2]) * (box[5] - box[3])) if holders else None
        where = f"{holder[0]} ({holder[1]})" if holder else "no instance"
        rows.append((share, f"{category:18} {ratio:8.1f} against {limit:g}  gate at {x:.3f} {y:.3f} in {where}"))
    rows.sort(reverse=True)
    over = [text for share, text in rows if share > tolerance]
    for share, text in rows:
        print(("FAILS  " if share > tolerance else "stands ") + text)
    for text in failures:
        print("FAILS  " + text)
    worst = f", worst {rows[0][1].split()[1]} against {rows[0][1].split()[3]}" if rows else ""
    summary = (f"{len(gates)} gates at or over a cumulative antenna limit{worst}; "
               f"{len(over)} over {tolerance:g} times it, {len(failures)} markers of other rules")
    print(summary)
    sys.exit(1 if over or failures else 0)


main()
