import sys

# A LEF drawn from the reference abstract, with the port of fft_valid one track further north.
reference, output = sys.argv[1], sys.argv[2]
lines = [line.split() for line in open(reference) if line.strip() and not line.startswith("#")]
size = next(words for words in lines if words[0] == "SIZE")

with open(output, "w") as lef:
    lef.write(f"MACRO density_engine\n  CLASS BLOCK ;\n  SIZE {size[1]} BY {size[2]} ;\n")
    for words in lines:
        if words[0] != "PIN":
            continue
        name = words[1]
        lef.write(f"  PIN {name}\n    DIRECTION {words[2]} ;\n    USE {words[3]} ;\n")
        for port in lines:
            if port[0] == "PORT" and port[1] == name:
                layer, x1, y1, x2, y2 = port[2], *map(float, port[3:7])
                if name == "fft_valid":
                    y1, y2 = y1 + 0.42, y2 + 0.42
                lef.write(f"    PORT\n      LAYER {layer} ;\n        RECT {x1} {y1} {x2} {y2} ;\n    END\n")
        lef.write(f"  END {name}\n")
    lef.write("  OBS\n")
    for words in lines:
        if words[0] == "OBS":
            lef.write(f"    LAYER {words[1]} ;\n     RECT {' '.join(words[2:6])} ;\n")
    lef.write("  END\nEND density_engine\n")
