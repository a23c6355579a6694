"""Count the markers of an antenna deck's report and judge them.

Every marker fails. A report that is missing, can't be read or lists none of the deck's rule
categories fails too, as does a log without the deck's last rule.

usage: antenna_report.py REPORT LOG
"""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, log = sys.argv[1:]
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"STRICT ANTENNA FAIL: the report can't be read ({error})")
        return 1
    try:
        with open(log) as handle:
            finished = "Executing rule Ant.i" in handle.read()
    except OSError as error:
        print(f"STRICT ANTENNA FAIL: the log can't be read ({error})")
        return 1
    categories = [entry.findtext("name") for entry in root.iter("category")]
    rules = [name for name in categories if name and name.startswith("Ant.")]
    if not rules or not finished:
        print(f"STRICT ANTENNA FAIL: the deck did not run to its end ({len(rules)} rule categories, last rule "
              f"{'reached' if finished else 'not reached'})")
        return 1
    markers = Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    total = sum(markers.values())
    for rule, count in sorted(markers.items()):
        print(f"marker: {rule} {count}")
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"STRICT ANTENNA {verdict}: {total} markers in {len(rules)} rule categories")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
