#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py : turn output ports of a netlist into wires
# ==============================================================================

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header_end = text.index(";", text.index("module "))
    header = text[:header_end]
    body = text[header_end:]
    for port in args.port:
        header, found = re.subn(rf"(\(\s*|,\s*)\\?{re.escape(port)}\s*(?=[,)])",
                                lambda match: match.group(1), header, count=1)
        if not found:
            raise SystemExit(f"remove_ports: {port} is not a port")
        body = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                      rf"\1wire\2{port};", body, count=1, flags=re.M)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)

    with open(args.output, "w") as out:
        out.write(header + body)


if __name__ == "__main__":
    main()
