#!/usr/bin/env python3
# ------------------------------------------------------------------
# lyrdb_check.py    Markers of a KLayout rule deck's report
# ------------------------------------------------------------------

# Usage: lyrdb_check.py REPORT.lyrdb [--require RULE ...] [--top CELL]
# Prints each rule that has markers, with their count and the first
# places, and fails if any rule has a marker. Each --require names a
# rule that the deck must have written (with or without markers), so a
# deck that stopped early, or a report of another deck, fails too. So
# does a report that is missing or cannot be read.

import argparse
import re
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"ERROR: lyrdb_check.py: {message}")
    sys.exit(1)


def category_names(element, prefix=""):
    """Every category of the report, nested ones as PARENT.CHILD."""
    names = []
    for category in element.findall("category"):
        name = (category.findtext("name") or "").strip().strip("'")
        if not name:
            fail("a category without a name")
        full = prefix + name
        names.append(full)
        sub = category.find("categories")
        if sub is not None:
            names.extend(category_names(sub, full + "."))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--require", action="append", default=[])
    parser.add_argument("--top", default=None)
    parser.add_argument("--places", type=int, default=5)
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except FileNotFoundError:
        fail(f"report {args.report} is missing")
    except ET.ParseError as error:
        fail(f"report {args.report} cannot be read: {error}")
    if root.tag != "report-database":
        fail(f"{args.report} is no KLayout report ({root.tag})")

    categories = root.find("categories")
    if categories is None:
        fail(f"{args.report} has no categories")
    names = set(category_names(categories))
    missing = [rule for rule in args.require if rule not in names]
    if missing:
        fail(f"{args.report} has no rule {', '.join(missing)}: the deck did not run to its end")

    if args.top is not None:
        cells = [(cell.findtext("name") or "").strip() for cell in root.iter("cell")]
        if args.top not in cells:
            fail(f"{args.report} was not run on cell {args.top}")

    items = root.find("items")
    if items is None:
        fail(f"{args.report} has no item list")
    markers = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in names:
            fail(f"a marker of an unknown rule '{rule}'")
        values = item.find("values")
        place = ""
        if values is not None:
            shapes = []
            ratios = {}
            for value in values.findall("value"):
                text = value.text or ""
                # an antenna deck's marker carries its net's ratios
                ratio = re.match(r"\[#(\w+)\] float: (\S+)$", text.strip())
                if ratio:
                    ratios[ratio.group(1)] = float(ratio.group(2))
                else:
                    shapes.append(text)
            text = " ".join(shapes)
            points = re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", text)
            if points:
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                place = f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f})"
            else:
                place = text.strip()[:80]
            # The cumulative ratios only grow from layer to layer, so the
            # largest is that of the marker's own layer.
            sums = [v for k, v in ratios.items() if k.startswith("sum_") or k == "m1_ratio"]
            if sums:
                place += f", cumulative ratio {max(sums):.1f}"
        markers.setdefault(rule, []).append(place)

    print(f"{args.report}: {len(names)} rules, {sum(len(v) for v in markers.values())} markers")
    for rule in sorted(markers):
        places = markers[rule]
        print(f"FAIL  {rule}: {len(places)} markers")
        for place in places[:args.places]:
            print(f"        at {place}")
        if len(places) > args.places:
            print(f"        and {len(places) - args.places} more")
    if markers:
        sys.exit(1)
    print(f"PASS  no marker of {len(names)} rules")


if __name__ == "__main__":
    main()
