#!/usr/bin/env python3
# Netlist output removal

import re
import sys


def drop_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        # Take the name out of the port list, with the comma before it (or after it, if it comes first)
        header, count = re.subn(r",\s*" + re.escape(port) + r"\b", "", header, count=1)
        if count == 0:
            header, count = re.subn(r"\(\s*" + re.escape(port) + r"\s*,\s*", "(", header, count=1)
        if count == 0:
            sys.exit(f"drop_ports: {port} is not in the port list")

        # Declare it as a wire
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        body, count = re.subn(pattern, r"\1wire\2", body, count=1, flags=re.M)
        if count == 0:
            sys.exit(f"drop_ports: no output declaration of {port}")
        print(f"drop_ports: {port} is a wire now")
    return header + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, ports))


if __name__ == "__main__":
    main()
