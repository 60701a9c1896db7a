#!/usr/bin/env python3
import re
import sys


# the named outputs of a flat netlist become wires
def drop(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit("drop_outputs: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit("drop_outputs: no port " + " ".join(missing))
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + name + ";", text)
        if count != 1:
            sys.exit("drop_outputs: no single output declaration of " + name)
    return text


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: drop_outputs.py PORT.. < netlist > copy")
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))
