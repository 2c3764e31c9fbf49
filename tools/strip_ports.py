#!/usr/bin/env python3
# ============================================================================
# strip_ports.py  Turn top-level output ports into internal wires
# ============================================================================
"""Usage: strip_ports.py TOP IN.v OUT.v PORT [PORT ..]

The named outputs of module TOP leave its port list and become wires, so a
netlist can be compared with a reference that lacks them. Exits 1 when the
module or a port is not found.
"""

import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"strip_ports: no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise SystemExit(f"strip_ports: module {top} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    head = text[:header.start(1)] + kept + text[header.end(1):header.end()]

    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", body)
        if count != 1:
            raise SystemExit(f"strip_ports: {count} output declarations of {port} in {top}")
        wires = re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
        if len(wires) > 1:
            body = re.sub(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", "", body, count=len(wires) - 1, flags=re.M)
    return head + body + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    top, source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
