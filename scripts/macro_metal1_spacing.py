# Usage: python3 scripts/macro_metal1_spacing.py FINAL.def
# Lists routed Metal1 segments closer than 0.22 um to an SRAM outline over more than 1 um (the deck's M1.e).
import os
import re
import sys

SPACING = 220
RUN = 1000
HALF_WIDTH = 80

if len(sys.argv) != 2:
    sys.exit("usage: macro_metal1_spacing.py FINAL.def")
sram_lefs = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# MACROS AND METAL1 SEGMENTS
macros = []
segments = []
section = None
for line in open(sys.argv[1]):
    if line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("NETS"):
        section = "nets"
    elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
        section = None
    elif section == "components":
        match = re.match(r"\s*-\s+(\S+)\s+(RM_\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
        if match:
            macros.append(match.groups())
    elif section == "nets":
        for match in re.finditer(r"(?:ROUTED|NEW)\s+Metal1\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*"
                                 r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)", line):
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            segments.append((x1, y1, x2, y2))
if not macros or not segments:
    sys.exit(f"FAIL macro_metal1_spacing: no SRAM or no Metal1 wire in {sys.argv[1]}")

outlines = []
for name, master, x, y, orient in macros:
    text = open(os.path.join(sram_lefs, master + ".lef")).read()
    width, height = (round(float(size) * 1000) for size in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    outlines.append((name, int(x), int(y), int(x) + width, int(y) + height))

# SPACING AND PARALLEL RUN
close = 0
for x1, y1, x2, y2 in segments:
    left, right = min(x1, x2) - HALF_WIDTH, max(x1, x2) + HALF_WIDTH
    bottom, top = min(y1, y2) - HALF_WIDTH, max(y1, y2) + HALF_WIDTH
    for name, mx1, my1, mx2, my2 in outlines:
        dx = max(mx1 - right, left - mx2, 0)
        dy = max(my1 - top, bottom - my2, 0)
        if (dx == 0) == (dy == 0):
            continue
        run = min(right, mx2) - max(left, mx1) if dx == 0 else min(top, my2) - max(bottom, my1)
        if max(dx, dy) < SPACING and run > RUN:
            close += 1
            print(f"{name}: Metal1 wire ({x1 / 1000}, {y1 / 1000}) to ({x2 / 1000}, {y2 / 1000}) "
                  f"{max(dx, dy) / 1000} um from the outline over {run / 1000} um")
verdict = "FAIL" if close else "PASS"
print(f"{verdict} macro_metal1_spacing: {close} of {len(segments)} Metal1 segments closer than 0.22 um to one of "
      f"{len(outlines)} SRAMs")
sys.exit(1 if close else 0)
