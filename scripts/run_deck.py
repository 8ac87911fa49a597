"""Run one of the project's KLayout decks on a GDS and list its markers.

Sign-off runs the project's decks itself (decks.own). This runner serves the cases that show a
deck flagging a bad layout (make check-deck-cases): it prints one line per marker, then
"FAIL RULE: N markers" for each rule with markers, and exits 1 if there are any. A run that
leaves no readable report, or a report that declares no rule, is an error (exit 2), never a pass.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("deck")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for path in (args.deck, args.gds):
        if not os.path.isfile(path):
            print(f"ERROR missing {path}")
            return 2
    klayout = shutil.which("klayout")
    if klayout is None:
        print("ERROR no klayout")
        return 2
    os.makedirs(args.work, exist_ok=True)
    report = os.path.join(args.work, "markers.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = [klayout, "-b", "-r", os.path.abspath(args.deck), "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"top_cell={args.top}", "-rd", f"report={os.path.abspath(report)}"]
    with open(os.path.join(args.work, "klayout.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0:
        print(f"ERROR klayout exited with {status}, see {args.work}/klayout.log")
        return 2
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ERROR no readable report: {error}")
        return 2
    if root.findtext("top-cell") != args.top or root.find("items") is None:
        print(f"ERROR the report is not on {args.top}")
        return 2
    rules = [category.findtext("name") for category in root.iterfind(".//categories/category")]
    if not rules:
        print("ERROR the deck declared no rule")
        return 2
    counts = {rule: 0 for rule in rules}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        if rule not in counts:
            print(f"ERROR a marker of undeclared rule {rule!r}")
            return 2
        counts[rule] += 1
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, point)) for point in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shapes)]
        if not points:
            print(f"ERROR a marker of {rule} without a place: {shapes!r}")
            return 2
        xs, ys = zip(*points)
        print(f"marker {rule} at ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})")
    failed = False
    for rule, count in counts.items():
        print(f"{'FAIL' if count else 'PASS'} {rule}: {count} markers")
        failed |= count > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
