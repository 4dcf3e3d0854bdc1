#!/usr/bin/env python3
import argparse
import json
import sys


def fail(message):
    print(f"design_field: {message}", file=sys.stderr)
    sys.exit(1)


# A field is a path of keys and list indexes, such as clocks.0.period_ns. A list prints as words, a table of
# defines as NAME=VALUE words, and a missing optional field as nothing.
def main():
    parser = argparse.ArgumentParser(description="Prints one field of a design description for make.")
    parser.add_argument("description")
    parser.add_argument("field")
    parser.add_argument("--optional", action="store_true", help="print nothing where the field is missing")
    args = parser.parse_args()
    try:
        with open(args.description) as file:
            value = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.description}: {error}")
    for key in args.field.split("."):
        try:
            value = value[int(key)] if isinstance(value, list) else value[key]
        except (KeyError, IndexError, ValueError, TypeError):
            if args.optional:
                return
            fail(f"{args.description} has no {args.field}")
    if value is None:
        if args.optional:
            return
        fail(f"{args.description} gives null for {args.field}")
    if isinstance(value, dict):
        words = [f"{name}={item}" for name, item in value.items()]
    elif isinstance(value, list):
        words = [str(item) for item in value]
    else:
        words = [str(value)]
    if any(not word or any(space in word for space in " \t\n") for word in words):
        fail(f"{args.field} of {args.description} holds a word that make cannot split")
    print(" ".join(words))


if __name__ == "__main__":
    main()
