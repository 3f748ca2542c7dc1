#!/usr/bin/env python3
"""Summary of an antenna report of the stricter deck: summary.py REPORT.lyrdb

Counts the flagged gate shapes, those over a ratio of 220 (the most that may stand), the worst ratio and the
places, a place being the 50 um square that holds a shape. Fails when a shape stands over 220, and stops with a
failure on a report that it cannot read."""
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

STANDING = 220.0
PLACE = 50.0
# The cumulative ratio that each metal's rule judges
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"ANTENNA-FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: summary.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    items = root.find("items")
    if items is None:
        fail("the report has no items section")

    by_rule = collections.Counter()
    places = collections.defaultdict(float)
    ratios = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        match = re.fullmatch(r"Ant\.[be]_(\w+)", rule)
        if not match or match.group(1) not in RATIO:
            fail(f"rule {rule} is not a cumulative metal rule")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon: "):
                polygon = [tuple(map(float, point.split(","))) for point in text[10:-1].split(";")]
        if polygon is None or RATIO[match.group(1)] not in values:
            fail(f"an item of {rule} has no polygon or no {RATIO[match.group(1)]}")
        ratio = values[RATIO[match.group(1)]]
        x = sum(point[0] for point in polygon) / len(polygon)
        y = sum(point[1] for point in polygon) / len(polygon)
        by_rule[rule] += 1
        ratios.append(ratio)
        place = (int(x // PLACE) * PLACE, int(y // PLACE) * PLACE)
        places[place] = max(places[place], ratio)

    over = sum(ratio > STANDING for ratio in ratios)
    worst = max(ratios, default=0.0)
    print(f"ANTENNA shapes {len(ratios)}, over {STANDING:.0f} {over}, worst {worst:.0f}, places {len(places)}")
    for rule, count in sorted(by_rule.items()):
        print(f"ANTENNA rule {rule} {count}")
    for (x, y), ratio in sorted(places.items()):
        print(f"ANTENNA place x {x:.0f} to {x + PLACE:.0f} um, y {y:.0f} to {y + PLACE:.0f} um, worst {ratio:.0f}")
    if over:
        fail(f"{over} shapes over a ratio of {STANDING:.0f}, the worst {worst:.0f}")
    print(f"ANTENNA-PASS no shape over a ratio of {STANDING:.0f}")


main()
