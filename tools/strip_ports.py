#!/usr/bin/env python3
"""Output ports taken off a gate netlist"""

import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    names = [name.strip() for name in header[1].split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"port {port} not in the port list of {top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    start, end = header.span(1)
    return text[:start] + ", ".join(names) + text[end:]


def main():
    if len(sys.argv) < 5:
        print("usage: strip_ports.py IN OUT TOP PORT...", file=sys.stderr)
        return 2
    source, target, top, *ports = sys.argv[1:]
    try:
        with open(source) as netlist:
            text = strip(netlist.read(), top, ports)
    except (OSError, ValueError) as error:
        print(f"strip_ports: FAIL: {error}", file=sys.stderr)
        return 2
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"strip_ports: {source} -> {target} without {' '.join(ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
