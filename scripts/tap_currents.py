#!/usr/bin/env python3
import argparse
import csv
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--currents", required=True, help="NET.current.csv of the analysis")
    parser.add_argument("--net", required=True)
    parser.add_argument("--half", type=float, default=3.0, help="half side of a source square, um")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--power-mw", type=float, help="expected total power, to cross-check the sum")
    parser.add_argument("--report", help="report.json of the same sign-off run, whose power_mw is expected")
    args = parser.parse_args()

    if args.report:
        try:
            with open(args.report) as file:
                args.power_mw = json.load(file)["figures"]["power_mw"]
        except (OSError, KeyError, ValueError, TypeError) as error:
            sys.exit(f"FAIL tap_currents: no power_mw in {args.report}: {error}")

    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    sources = config["power"]["sources"][args.net]

    def inside(layer, x, y, source):
        name, sx, sy = source
        return layer == name and abs(x - sx) <= args.half and abs(y - sy) <= args.half

    totals = [0.0] * len(sources)
    rows = 0
    with open(args.currents) as file:
        reader = csv.reader(file)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"FAIL tap_currents: unexpected header in {args.currents}: {header}")
        for row in reader:
            rows += 1
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
            for index, source in enumerate(sources):
                first = inside(layer0, x0, y0, source)
                second = inside(layer1, x1, y1, source)
                if first != second:
                    totals[index] += abs(current)
    if rows == 0 or not any(totals):
        sys.exit(f"FAIL tap_currents: no branch leaves any source of {args.net}")

    for index, (source, total) in enumerate(zip(sources, totals)):
        print(f"{args.net} tap {index} x {source[1]:9.2f} y {source[2]:7.2f}  {total * 1e3:6.2f} mA")
    summed = sum(totals) * 1e3
    line = f"{args.net} all taps {summed:.2f} mA"
    if args.power_mw:
        line += f", against {args.power_mw / args.volts:.2f} mA from {args.power_mw:.3f} mW at {args.volts} V"
    print(line)


if __name__ == "__main__":
    main()
