"""Turns the named output ports of a flat layout netlist into plain wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ",\n    ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

for name in names:
    text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;",
                  lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", text, flags=re.M)
sys.stdout.write(text)
