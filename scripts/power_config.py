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
    parser.add_argument("--from-ns", required=True, help="window start: a time, or the name of a FIGURE of the run")
    parser.add_argument("--to-ns", required=True, help="window end, the same")
    parser.add_argument("--macro-mw", nargs="*", default=[], metavar="CELL=MW",
                        help="macro_mw of each macro for this window; the configuration's others are dropped")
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
        if section == "power" and key and (key.group(1) in WINDOW_KEYS or key.group(1).startswith("macro_mw.")):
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
    added = [f"from_ns = {toml_value(args.from_ns)}", f"to_ns = {toml_value(args.to_ns)}"]
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        float(value)
        added.append(f"macro_mw.{cell} = {value}")
    while power_end > 0 and not kept[power_end - 1].strip():
        power_end -= 1
    kept[power_end:power_end] = added

    result = "\n".join(kept) + "\n"
    try:
        power = tomllib.loads(result)["power"]
    except tomllib.TOMLDecodeError as error:
        fail(f"the written configuration does not parse: {error}")
    if "sources" not in power and "sources" in tomllib.loads(text).get("power", {}):
        fail("the supply sources were lost from [power]")
    with open(args.out, "w") as file:
        file.write(result)
    print(f"power_config: {args.out}, window {args.from_ns} to {args.to_ns}, "
          f"{len(args.macro_mw)} macro_mw values")


if __name__ == "__main__":
    main()
