#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_ports.py
# Copy of a netlist with top-level ports made wires
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some top ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"remove_ports: {error}")

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")
    body = text[header.end():end]

    # Port list
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
        ports.remove(port)
    new_header = "module %s (%s);" % (args.top, ",\n    ".join(ports))

    # Declarations
    for port in args.port:
        declaration = re.compile(r"^(\s*)(output|input|inout)\b([^;]*?\b%s\s*;)" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\3", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} declarations of {port} in {args.top}")

    with open(args.output, "w") as result:
        result.write(text[:header.start()] + new_header + body + text[end:])
    print(f"remove_ports: {', '.join(args.port)} taken off {args.top} in {args.output}")


if __name__ == "__main__":
    main()
