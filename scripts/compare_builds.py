#!/usr/bin/env python3
import argparse
import filecmp
import json
import struct
import sys
from pathlib import Path

GDS_DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR
# Wall-clock time of the sign-off's own simulation, which follows the machine's load, not the build.
RUN_TIME_FIGURES = {"rtl_simulation_s"}


def gds_records_without_dates(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise ValueError(f"{path}: record of {length} bytes at {offset}")
        if kind in GDS_DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(data)


def compare_file(first, second):
    if not first.is_file() or not second.is_file():
        return "missing", f"{'first' if not first.is_file() else 'second'} build has none"
    if filecmp.cmp(first, second, shallow=False):
        return "equal", f"{first.stat().st_size} bytes"
    if first.suffix == ".gds":
        try:
            if gds_records_without_dates(first) == gds_records_without_dates(second):
                return "dates", "equal but for the library and cell dates"
        except ValueError as error:
            return "differs", f"unreadable GDS: {error}"
    return "differs", f"{first.stat().st_size} and {second.stat().st_size} bytes"


def compare_figures(first, second):
    if not first.is_file() or not second.is_file():
        return [("missing", f"{'first' if not first.is_file() else 'second'} build has no sign-off report")]
    figures = [json.loads(path.read_text()).get("figures") for path in (first, second)]
    if not all(isinstance(table, dict) and table for table in figures):
        return [("missing", "a sign-off report without figures")]
    rows = []
    for name in sorted(set(figures[0]) | set(figures[1])):
        values = [table.get(name, "none") for table in figures]
        values = [value.get("value", "none") if isinstance(value, dict) else value for value in values]
        status = "equal" if values[0] == values[1] else "time" if name in RUN_TIME_FIGURES else "differs"
        rows.append((status, f"{name}: {values[0]} / {values[1]}"))
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--first", required=True, type=Path, help="build folder of the first build")
parser.add_argument("--second", required=True, type=Path, help="build folder of the second build")
parser.add_argument("--design", required=True, action="append",
                    help="NAME or NAME/VARIANT (an ECO's folder), with the design name after a colon")
parser.add_argument("--allow-gds-dates", action="store_true",
                    help="count a GDS that differs only in its dates as equal")
arguments = parser.parse_args()

views = ["{d}.def", "{d}.v", "{d}.gds", "{d}.lef", "{d}.pins", "{d}.spef",
         "{d}_slow.spef", "{d}_typ.spef", "{d}_fast.spef", "{d}_slow.lib", "{d}_typ.lib", "{d}_fast.lib",
         "{d}_func.sdc", "{d}_shift.sdc"]
counts = {"equal": 0, "dates": 0, "time": 0, "differs": 0, "missing": 0}
print(f"{'status':<8} {'file':<52} detail")
for entry in arguments.design:
    folder, _, design = entry.partition(":")
    design = design or folder
    items = [f"{folder}/1_synth.v", f"{folder}/handoff/MANIFEST"]
    items += [f"{folder}/final/{view.format(d=design)}" for view in views]
    for item in items:
        status, detail = compare_file(arguments.first / item, arguments.second / item)
        counts[status] += 1
        print(f"{status:<8} {item:<52} {detail}")
    for status, detail in compare_figures(arguments.first / folder / "checks/signoff/report.json",
                                          arguments.second / folder / "checks/signoff/report.json"):
        counts[status] += 1
        print(f"{status:<8} {folder + '/checks/signoff/report.json':<52} {detail}")

failed = counts["differs"] + counts["missing"] + (0 if arguments.allow_gds_dates else counts["dates"])
print(f"compare_builds: {counts['equal']} equal, {counts['dates']} equal but for GDS dates, "
      f"{counts['time']} run times apart, {counts['differs']} differ, {counts['missing']} missing")
sys.exit(1 if failed else 0)
