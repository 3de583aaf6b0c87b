#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
end = text.find("endmodule", header.end())
body = text[header.end():end]

ports = [name.strip() for name in header.group(1).split(",")]
for port in args.port:
    if port not in ports:
        sys.exit(f"remove_ports: {port} is not a port of {args.top}")
    ports.remove(port)
    declaration = r"(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
    # A netlist that also declares the output as a wire keeps that declaration alone.
    wire = "" if re.search(r"\bwire" + declaration, body) else r"wire\1" + port + ";"
    body, found = re.subn(r"\boutput(?:\s+wire)?" + declaration, wire, body)
    if found != 1:
        sys.exit(f"remove_ports: no single output declaration of {port}")

module = f"module {args.top}({', '.join(ports)});"
open(args.copy, "w").write(text[:header.start()] + module + body + text[end:])
