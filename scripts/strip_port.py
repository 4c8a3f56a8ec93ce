#!/usr/bin/env python3
"""Strip port"""
# Turn an output port of a flat netlist's top module into a plain wire, so that a netlist compares with a
# reference that lacks the port (the scan outputs, which the RTL ties low and the layout stitches).
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
if not start:
    sys.exit(f"strip_port: no module {args.top} in {args.netlist}")
header_end = text.index(");", start.end())
header = text[start.end():header_end]
body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]

for port in args.port:
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"strip_port: {port} is not a port of {args.top}")
    header = ",".join(part for part in header.split(",") if part.strip() != port)
    body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;",
                          lambda m: f"wire {m.group(1) or ''}{port};", body, count=1)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {port}")
    print(f"strip_port: {port} of {args.top} is now a wire")

open(args.output, "w").write(text[:start.end()] + header + body + text[body_end:])
