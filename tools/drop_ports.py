"""Copies a flat gate netlist with the named output ports turned into internal wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                  lambda m: m.group(1) + ", ".join(p.strip() for p in m.group(2).split(",") if p.strip() != port) + ");",
                  text, count=1, flags=re.S)
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output port {port} in {source}")
open(target, "w").write(text)
