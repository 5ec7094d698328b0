#!/usr/bin/env python3
"""Writes a copy of a flat gate netlist in which an output port of the top
is an inner wire, for a comparison that leaves that port out.

Usage: drop_output.py NETLIST PORT COPY
"""

import re
import sys


def main():
    source, port, copy = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    if port not in names:
        sys.exit(f"drop_output: {port} is no port of {source}")
    names.remove(port)
    header = header[:header.index("(") + 1] + ",\n    ".join(names) + ");"
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2 " + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {port} in {source}")
    open(copy, "w").write(header + body)


if __name__ == "__main__":
    main()
