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


# Tie the open scan inputs low
# The chains are stitched after the clock tree, so the placed netlist's scan flops have SI open. The
# proof holds scan_en at 0, where SI is not read, but eqcheck refuses an open input.
def tie_scan_inputs(body):
    instance = re.compile(r"(\bSDF\w+\s+(?:\\\S+|\w+)\s*\()(.*?\)\s*;)", re.S)
    tied = 0

    def tie(match):
        nonlocal tied
        if re.search(r"\.SI\s*\(", match.group(2)):
            return match.group(0)
        tied += 1
        return match.group(1) + ".SI(1'b0),\n    " + match.group(2)

    body = instance.sub(tie, body)
    return body, tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--tie-scan-inputs", action="store_true")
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
    if args.tie_scan_inputs:
        body, tied = tie_scan_inputs(body)
        print(f"equiv_netlist: {tied} open scan inputs tied low")

    with open(args.output, "w") as target:
        target.write(text[:header.start()] + f"module {args.top} ({port_list});" + body + text[body_end:])


if __name__ == "__main__":
    main()
