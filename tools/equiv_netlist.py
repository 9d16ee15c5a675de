#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


# Remove an output port, keeping its net as a wire
def remove_output(header, body, port):
    ports = [name.strip() for name in header.split(",")]
    if port not in ports:
        sys.exit(f"equiv_netlist: the top has no port {port}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if len(declaration.findall(body)) != 1:
        sys.exit(f"equiv_netlist: no single output declaration of {port}")
    wire = re.compile(r"^\s*wire(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if wire.search(body):
        body = declaration.sub("", body)
    else:
        body = declaration.sub(r"\1wire\2 " + port + ";", body)
    return ",\n    ".join(ports), body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv_netlist: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    port_list = header.group(1)
    body = text[header.end():body_end]

    for port in args.remove_output:
        port_list, body = remove_output(port_list, body, port)
        print(f"equiv_netlist: output {port} removed")

    with open(args.output, "w") as target:
        target.write(text[:header.start()] + f"module {args.top} ({port_list});" + body + text[body_end:])


if __name__ == "__main__":
    main()
