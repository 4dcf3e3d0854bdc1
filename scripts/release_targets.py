#!/usr/bin/env python3
"""Hold the release's power and cell figures to their bounds."""

import argparse
import re
import sys

POWER_LINE = re.compile(r"^power_breakdown: ([0-9.]+) mW against power_mw [0-9.]+, SRAM access ([0-9.]+) mW "
                        r"against macro_power_mw [0-9.]+, outside the SRAMs ([0-9.]+) mW$")
CELL_LINE = re.compile(r"^cell_count: ([0-9]+) standard cells, ([0-9.]+) um2, ([0-9]+) buffers and inverters "
                       r"on tie nets$")


def fail(message):
    print(f"FAIL release_targets: {message}")
    sys.exit(1)


def last_match(path, pattern):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    matches = [pattern.match(line) for line in lines]
    matches = [match for match in matches if match]
    if not matches:
        fail(f"no summary line in {path}")
    return matches[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power breakdown of the whole workload window")
    parser.add_argument("--span21", required=True,
                        help="power breakdown of the workload run's busiest span, release 2.1's power window")
    parser.add_argument("--cells", required=True, help="cell count of the final layout")
    parser.add_argument("--max-outside-mw", type=float, required=True)
    parser.add_argument("--max-sram-mw", type=float, required=True)
    parser.add_argument("--max-span21-mw", type=float, required=True)
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-area-um2", type=float, required=True)
    parser.add_argument("--max-tie-buffers", type=int, required=True)
    args = parser.parse_args()

    power = last_match(args.power, POWER_LINE)
    span21 = last_match(args.span21, POWER_LINE)
    cells = last_match(args.cells, CELL_LINE)
    figures = [
        ("power outside the SRAMs, whole window (mW)", float(power.group(3)), args.max_outside_mw),
        ("SRAM power, whole window (mW)", float(power.group(2)), args.max_sram_mw),
        ("power on release 2.1's span of the workload run (mW)", float(span21.group(1)), args.max_span21_mw),
        ("standard cells without fill, decap and spares", int(cells.group(1)), args.max_cells),
        ("their area (um2)", float(cells.group(2)), args.max_area_um2),
        ("buffers and inverters on tie nets", int(cells.group(3)), args.max_tie_buffers),
    ]

    failed = 0
    for name, value, bound in figures:
        verdict = "PASS" if value <= bound else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {name}: {value} against at most {bound}")
    print(f"release_targets: {failed} failed")
    if failed:
        fail(f"{failed} of {len(figures)} figures over their bounds")


if __name__ == "__main__":
    main()
