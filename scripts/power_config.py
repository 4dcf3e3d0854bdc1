#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

WINDOW_KEYS = ("from_ns", "to_ns")


def fail(message):
    print(f"FAIL power_config: {message}")
    sys.exit(1)


def toml_value(text):
    """A number stays a number, anything else becomes a string."""
    try:
        float(text)
        return text
    except ValueError:
        return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration to start from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-ns", help="window start: a time, or the name of a FIGURE of the run")
    parser.add_argument("--to-ns", help="window end, the same")
    parser.add_argument("--workload", help="the run whose activity gives power, in place of the configuration's")
    parser.add_argument("--macro-mw", nargs="*", metavar="CELL=MW",
                        help="macro_mw of each macro for this window, in place of all of the configuration's")
    parser.add_argument("--file", nargs="*", default=[], metavar="KEY=PATH", help="entries of [files] to replace")
    args = parser.parse_args()

    try:
        text = open(args.config).read()
        tomllib.loads(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")

    # POWER WINDOW AND MACRO ENERGY
    # The comment block above a replaced key speaks of the old value, so it goes with the key.
    lines = text.splitlines()
    section = None
    kept = []
    comments = []
    power_end = None
    files = dict(item.split("=", 1) for item in args.file)
    for line in lines:
        header = re.match(r"\s*\[+\s*([\w.]+)\s*\]+", line)
        if header:
            if section == "power":
                power_end = len(kept)
            section = header.group(1)
        if line.lstrip().startswith("#"):
            comments.append(line)
            continue
        key = re.match(r"\s*([\w.]+)\s*=", line)
        window = args.from_ns is not None and key and key.group(1) in WINDOW_KEYS
        energy = args.macro_mw is not None and key and key.group(1).startswith("macro_mw.")
        run = args.workload is not None and key and key.group(1) == "workload"
        if section == "power" and (window or energy or run):
            comments = []
            continue
        if section == "files" and key and key.group(1) in files:
            line = f"{key.group(1)} = {toml_value(files.pop(key.group(1)))}"
        kept += comments + [line]
        comments = []
    kept += comments
    if section == "power":
        power_end = len(kept)
    if power_end is None:
        fail(f"no [power] table in {args.config}")
    if files:
        fail(f"no [files] entry {', '.join(sorted(files))} in {args.config}")
    added = []
    if args.workload is not None:
        added.append(f"workload = {toml_value(args.workload)}")
    if args.from_ns is not None:
        added += [f"from_ns = {toml_value(args.from_ns)}", f"to_ns = {toml_value(args.to_ns)}"]
    for item in args.macro_mw or []:
        cell, _, value = item.partition("=")
        try:
            float(value)
        except ValueError:
            fail(f"unparsed macro_mw {item}")
        added.append(f"macro_mw.{cell} = {value}")
    while power_end > 0 and not kept[power_end - 1].strip():
        power_end -= 1
    kept[power_end:power_end] = added

    if (args.from_ns is None) != (args.to_ns is None):
        fail("give both ends of the window or neither")
    result = "\n".join(kept) + "\n"
    try:
        power = tomllib.loads(result)["power"]
    except tomllib.TOMLDecodeError as error:
        fail(f"the written configuration does not parse: {error}")
    if "sources" not in power and "sources" in tomllib.loads(text).get("power", {}):
        fail("the supply sources were lost from [power]")
    with open(args.out, "w") as file:
        file.write(result)
    if args.workload is not None and power.get("workload") != args.workload:
        fail(f"the written workload is {power.get('workload')}, not {args.workload}")
    window = (power.get("from_ns", "start"), power.get("to_ns", "end"))
    energies = ", ".join(f"{cell} {value}" for cell, value in power.get("macro_mw", {}).items()) or "none"
    print(f"power_config: {args.out}, run {power.get('workload', 'default')}, window {window[0]} to {window[1]}, macro_mw {energies}")


if __name__ == "__main__":
    main()
