#!/usr/bin/env python3
# Cell models for every threshold voltage

import argparse
import re
import sys

MODEL_VT = "R"
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\S", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_models(paths):
    """Ports of every kit model, in order, with their directions."""
    models = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, header, body in MODULE.findall(text):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports = [port.strip() for port in header.split(",") if port.strip()]
            models[name] = [(port, directions.get(port)) for port in ports]
    return models


def main():
    parser = argparse.ArgumentParser(description="Writes the LVT and SLVT cells of a netlist as wrappers of the kit's RVT models.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="the kit's Verilog models")
    arguments = parser.parse_args()

    models = read_models(arguments.models)
    with open(arguments.netlist) as netlist:
        used = sorted(set(CELL.findall(netlist.read())))

    lines, missing = ["`timescale 1ns/10ps", ""], []
    for base, vt in used:
        model = f"{base}_ASAP7_75t_{MODEL_VT}"
        if model not in models or any(direction is None for _, direction in models[model]):
            missing.append(f"{base}_ASAP7_75t_{vt}")
            continue
        if vt == MODEL_VT:
            continue
        ports = models[model]
        lines.append(f"module {base}_ASAP7_75t_{vt} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {model} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        print(f"vt cells: no kit model for {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"vt cells: {len(used)} cells in the netlist, {sum(1 for _, vt in used if vt != MODEL_VT)} wrapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
