#!/usr/bin/env python3
"""Write modules that give the kit's cells of another Vt the RVT cell's simulation model."""
import re
import sys

source, suffix = sys.argv[1], sys.argv[2]
text = open(source).read()

for name, ports in re.findall(r"^module\s+(\w+)_R\s*\(([^)]*)\)\s*;", text, re.M):
    body = text[text.index(f"module {name}_R"):]
    body = body[:body.index("endmodule")]
    pins = [pin.strip() for pin in ports.split(",")]
    declarations = [line.strip() for line in body.splitlines() if re.match(r"\s*(input|output)\b", line)]

    print(f"module {name}_{suffix} ({', '.join(pins)});")
    for line in declarations:
        print(f"  {line}")
    connections = ", ".join(f".{pin}({pin})" for pin in pins)
    print(f"  {name}_R u_cell ({connections});")
    print("endmodule\n")
