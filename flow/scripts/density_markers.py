"""Markers of the kit's density deck: python density_markers.py RUN_DIR; exits 1 on any marker, 2 without a report."""

import glob
import sys
import xml.etree.ElementTree as ElementTree


def main():
    reports = glob.glob(f"{sys.argv[1]}/**/*.lyrdb", recursive=True)
    if not reports:
        print(f"DENSITY FAIL: no report in {sys.argv[1]}")
        return 2
    counts = {}
    for report in reports:
        root = ElementTree.parse(report).getroot()
        for item in root.iter("item"):
            rule = item.findtext("category", "").strip("'")
            counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"{rule:12s} {count:6d}")
    if counts:
        print(f"DENSITY FAIL: {sum(counts.values())} markers")
        return 1
    print(f"DENSITY PASS: no marker in {len(reports)} report(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
