#!/usr/bin/env python3
"""Nets that cross each queue macro from west to east on one layer, by the global routing guides."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL macro crossings: {message}")
    sys.exit(1)


def read_macro_size(lef_path, master):
    text = open(lef_path).read()
    match = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE of {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def read_macros(def_path, master, width, height):
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"no UNITS in {def_path}")
    dbu = int(units.group(1))
    macros = {}
    pattern = rf"-\s+(\S+)\s+{master}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, x, y, orient in re.findall(pattern, text):
        left, bottom = int(x) / dbu, int(y) / dbu
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            fail(f"{name} is turned ({orient}), which this count does not handle")
        macros[name.replace("\\", "")] = (left, bottom, left + width, bottom + height)
    if not macros:
        fail(f"no {master} placed in {def_path}")
    return dbu, macros


def read_guides(guide_path, layer, dbu):
    guides = defaultdict(list)
    net = None
    with open(guide_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None:
                    fail(f"{guide_path}:{number}: guide without a net")
            elif words == [")"]:
                net = None
            elif len(words) == 1:
                net = words[0]
            elif len(words) == 5:
                if words[4] == layer:
                    guides[net].append(tuple(int(value) / dbu for value in words[:4]))
            else:
                fail(f"{guide_path}:{number}: line not read: {line.strip()}")
    if not guides:
        fail(f"no guide on {layer} in {guide_path}")
    return guides


def crossings(box, boxes):
    """True when the boxes over the macro's rows cover its width without a gap."""
    left, bottom, right, top = box
    spans = sorted((x0, x1) for x0, y0, x1, y1 in boxes if y1 > bottom and y0 < top and x1 > left and x0 < right)
    reach = left
    for x0, x1 in spans:
        if x0 > reach + 1e-6:
            return False
        reach = max(reach, x1)
        if reach >= right - 1e-6:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="fakeregfile_128x64")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--limit", type=int, required=True, help="free tracks over a macro on the layer")
    args = parser.parse_args()

    width, height = read_macro_size(args.lef, args.master)
    dbu, macros = read_macros(args.def_file, args.master, width, height)
    guides = read_guides(args.guide_file, args.layer, dbu)

    print(f"macro{'':38s} x um     y um   crossing nets on {args.layer}")
    worst = 0
    for name, box in sorted(macros.items(), key=lambda item: (-item[1][1], item[1][0])):
        count = sum(1 for boxes in guides.values() if crossings(box, boxes))
        worst = max(worst, count)
        print(f"{name:44s} {box[0]:7.2f} {box[1]:7.2f}   {count}")
    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"{verdict} macro crossings: at most {worst} nets cross a macro on {args.layer}, "
          f"{args.limit} tracks free, {len(macros)} macros")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
