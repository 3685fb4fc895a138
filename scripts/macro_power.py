#!/usr/bin/env python3
"""Macro and standard-cell power of a sign-off run beside a reference release."""

import argparse
import json
import sys

FIGURES = ("power_mw", "macro_power_mw", "cell_power_mw", "clock_power_mw")


def fail(message):
    print(f"FAIL macro power: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--macros", type=int, required=True, help="queue macros of the design")
    parser.add_argument("--reference", nargs=3, metavar=("NAME", "MACRO_MW", "CELL_MW"), required=True,
                        help="name, macro power and standard-cell power of the reference")
    parser.add_argument("--reference-macros", type=int, required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"{args.report}: {error}")
    if report.get("verdict") != "PASS":
        fail(f"{args.report}: the run's verdict is {report.get('verdict')}, not PASS")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{args.report}: no {', '.join(missing)}")

    name, reference_macro, reference_cell = args.reference[0], float(args.reference[1]), float(args.reference[2])
    macro = figures["macro_power_mw"]
    cell = figures["cell_power_mw"]
    print(f"{'':24s}{name:>14s}{report.get('name', ''):>20s}")
    print(f"{'macros':24s}{args.reference_macros:14d}{args.macros:20d}")
    print(f"{'macro power, mW':24s}{reference_macro:14.2f}{macro:20.2f}")
    print(f"{'per macro, mW':24s}{reference_macro / args.reference_macros:14.2f}{macro / args.macros:20.2f}")
    print(f"{'standard cells, mW':24s}{reference_cell:14.3f}{cell:20.3f}")
    print(f"{'clock, mW':24s}{'':14s}{figures['clock_power_mw']:20.3f}")
    print(f"{'total, mW':24s}{'':14s}{figures['power_mw']:20.2f}")
    print(f"PASS macro power: {macro:.2f} mW in {args.macros} macros against {reference_macro:.2f} mW "
          f"in {args.reference_macros} ({macro / reference_macro:.2f} times)")


if __name__ == "__main__":
    main()
