#!/usr/bin/env python3
"""Copy a flat netlist without one output port of the top (the scan outputs for equivalence)."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+imc\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module imc")
names = [n.strip() for n in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: imc has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
declared = re.compile(r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\s*$", re.M)
text, count = declared.subn(lambda m: m.group(0).replace("output", "wire", 1), text)
if count != 1:
    sys.exit(f"{source}: found {count} declarations of output {port}")
open(target, "w").write(text)
print(f"drop_port: {port} taken off {source}")
