#!/usr/bin/env python3
import argparse
import re


def section(text, name):
    match = re.search(rf"^{name} .*?^END {name}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {name} section")
    return match


def vias(match):
    body = match.group(0).split("\n", 1)[1].rsplit("END VIAS", 1)[0]
    parts = [part for part in re.split(r"(?m)^(?= *- )", body) if part.strip()]
    return {re.match(r" *- (\S+)", part).group(1): part if part.endswith("\n") else part + "\n" for part in parts}


def main():
    parser = argparse.ArgumentParser(description="A routed DEF with the supply nets and vias of another grid stage")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("grid", help="DEF of a power grid stage of the same floorplan")
    parser.add_argument("output")
    arguments = parser.parse_args()

    layout = open(arguments.layout).read()
    grid = open(arguments.grid).read()
    layout_vias, layout_nets = section(layout, "VIAS"), section(layout, "SPECIALNETS")
    merged = vias(layout_vias)
    added = 0
    for name, text in vias(section(grid, "VIAS")).items():
        if name not in merged:
            merged[name] = text
            added += 1
    via_text = f"VIAS {len(merged)} ;\n" + "".join(merged.values()) + "END VIAS\n"
    if layout_vias.start() > layout_nets.start():
        raise SystemExit("VIAS after SPECIALNETS")
    with open(arguments.output, "w") as output:
        output.write(layout[:layout_vias.start()] + via_text + layout[layout_vias.end():layout_nets.start()] +
                     section(grid, "SPECIALNETS").group(0) + layout[layout_nets.end():])
    print(f"{arguments.output}: supply nets of {arguments.grid}, {added} vias added")


if __name__ == "__main__":
    main()
