#!/usr/bin/env python3
"""Judges the strict antenna deck's report: every marked gate is a miss.

judge.py REPORT.lyrdb
"""
import re
import sys
import xml.etree.ElementTree as ElementTree


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA STRICT: cannot read {path}: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"ANTENNA STRICT: {path} has no items section")
        return 1

    gates = {}
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((text for text in values if text.startswith("polygon")), "")
        ratios = [float(match.group(1)) for text in values
                  for match in [re.match(r"\[#sum_\w+\] float: ([-0-9.eE+]+)", text)] if match]
        if not polygon or not ratios:
            print(f"ANTENNA STRICT: unparsed item in {rule}: {values[:2]}")
            return 1
        worst = max(ratios)
        if worst > gates.get(polygon, (0.0, ""))[0]:
            gates[polygon] = (worst, rule)

    for polygon, (worst, rule) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f"MISS gate {polygon} ratio {worst:.1f} against 200 ({rule})")
    verdict = "pass" if not gates else f"{len(gates)} gate shapes over the limit"
    print(f"ANTENNA STRICT: {verdict}")
    return 0 if not gates else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
