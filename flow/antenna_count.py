"""Counts the markers of the strict antenna deck's report database.

python3 flow/antenna_count.py REPORT.lyrdb TOPCELL

Fails when the report is missing or unreadable, names another top cell, lacks
one of the rule categories that the deck writes, or holds any marker. Prints
the markers per rule.
"""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# categories that the kit's antenna deck writes, one for each rule and layer
EXPECTED = ["Ant.a", "Ant.c"] + [
    f"Ant.{rule}_{layer}"
    for rule in "be"
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
] + [
    f"Ant.{rule}_{via}"
    for rule in "df"
    for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
] + ["Ant.g", "Ant.h", "Ant.i"]


def main(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA FAIL: {path} can't be read: {error}")
        return 1
    cell = root.findtext("top-cell")
    if cell != top:
        print(f"ANTENNA FAIL: {path} is of top cell {cell!r}, not {top!r}")
        return 1
    names = {node.findtext("name") for node in root.iter("category")}
    missing = [name for name in EXPECTED if name not in names]
    if missing:
        print(f"ANTENNA FAIL: {path} lacks rule categories {', '.join(missing)}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"ANTENNA FAIL: {path} has no items section")
        return 1
    markers = Counter()
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            print(f"ANTENNA FAIL: {path} has a marker without a rule")
            return 1
        markers[category] += 1
    for category, count in sorted(markers.items()):
        print(f"{category}: {count} markers")
    total = sum(markers.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"ANTENNA {verdict}: {top}, {total} markers in {len(EXPECTED)} rule categories")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
