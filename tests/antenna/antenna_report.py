import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def write_bad_layout(path):
    # one gate of 0.13 x 1.0 um whose poly reaches a Metal1 plate of 100 um2, with no diode
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    shapes = {
        (1, 0): [db.Box(0, 0, 2000, 1000)],
        (5, 0): [db.Box(935, -200, 1065, 1300), db.Box(800, 1300, 1200, 1700)],
        (6, 0): [db.Box(920, 1420, 1080, 1580)],
        (8, 0): [db.Box(700, 1350, 100700, 2350)],
    }
    for (layer, datatype), boxes in shapes.items():
        target = layout.layer(layer, datatype)
        for box in boxes:
            top.shapes(target).insert(box)
    layout.write(path)


def read_items(path):
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or items section")
    names = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        names[name] = category.findtext("description") or ""
    counts = {name: 0 for name in names}
    for item in items.iter("item"):
        name = item.findtext("category").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return names, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-bad", metavar="GDS")
    parser.add_argument("--report", metavar="LYRDB")
    parser.add_argument("--log", metavar="LOG")
    parser.add_argument("--out", metavar="TEXT")
    arguments = parser.parse_args()

    if arguments.write_bad:
        write_bad_layout(arguments.write_bad)
        return 0

    # the deck's log must show its last rule, or the run did not finish
    with open(arguments.log) as handle:
        log = handle.read()
    if "Executing rule Ant.i" not in log:
        print(f"antenna-strict: FAIL, the deck did not reach its last rule ({arguments.log})")
        return 1
    names, counts = read_items(arguments.report)
    if not names:
        print(f"antenna-strict: FAIL, no rule categories in {arguments.report}")
        return 1

    lines = [f"{name:16s} {counts[name]:6d}  {names[name]}" for name in sorted(counts)]
    total = sum(counts.values())
    verdict = "PASS" if total == 0 else "FAIL"
    lines.append(f"antenna-strict: {total} violations over {len(names)} rules: {verdict}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
