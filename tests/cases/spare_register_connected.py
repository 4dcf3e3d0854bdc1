#!/usr/bin/env python3
import re
import sys

# The register of spare group 5 takes test_mode at D, as an ECO would connect it, and joins no chain.
source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(\n\s*sg13g2_sdf\w*\s+spare_5_\d+\s*\([^;]*?\.D\()\s*[^()]*?\s*(\))")
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} registers in spare group 5 of {source}, not one")
open(target, "w").write(pattern.sub(r"\1test_mode\2", text))
print(f"spare_register_connected: the register of spare group 5 takes test_mode at D in {target}")
