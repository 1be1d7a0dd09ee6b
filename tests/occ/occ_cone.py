#!/usr/bin/env python3
# OCC clock cone of a flat netlist

import argparse
import re
import sys
from collections import defaultdict, deque

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
CONSTANT = re.compile(r"^\d*'[bB][01xXzZ]$")

# Cells that pass the clock on unchanged, or inverted
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
REGISTERS = re.compile(r"^(DFF|SDF)")

# Cells that drive an OCC's output, by their path inside the OCC
OUTPUT_MUXES = ("u_mode_mux.u_mux", "u_output_mux.u_mux")


def fail(message):
    print(f"occ cone: {message}", file=sys.stderr)
    sys.exit(1)


def read_outputs(paths):
    """Output pins of every kit cell, by the cell's name without its threshold voltage."""
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, _, body in MODULE.findall(text):
            match = CELL.match(name)
            if match:
                pins = set()
                for direction, _, _, names in DIRECTION.findall(body):
                    if direction == "output":
                        pins.update(port.strip() for port in names.split(","))
                outputs[match.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as source:
            text = source.read()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, expected one flat module")
        self.name, _, body = modules[0]

        # Read the ports and the bus wires
        self.inputs = {}
        self.ranges = {}
        for direction, high, low, names in DIRECTION.findall(body):
            for port in names.split(","):
                port = port.strip()
                if direction == "input":
                    self.inputs[port] = (high, low)
                if high:
                    self.ranges[port] = (high, low)
        for high, low, names in WIRE.findall(body):
            if high:
                for wire in names.split(","):
                    self.ranges[wire.strip()] = (high, low)

        # Read the instances, and sort their pins into drivers and loads
        # Tap, fill and decap cells have no pins and stay out.
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        unknown = set()
        for cell, instance, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net for pin, net in PIN.findall(connections)}
            if not pins and not connections.strip():
                continue
            # A macro's pins count as loads alone, so a cone that reaches one of its
            # outputs ends at a net without a driver and fails.
            match = CELL.match(cell)
            if not match or match.group(1) not in outputs:
                unknown.add(cell)
            self.cells[instance] = cell
            self.pins[instance] = pins
            cell_outputs = outputs[match.group(1)] if match and match.group(1) in outputs else set()
            for pin, net in pins.items():
                if not net or CONSTANT.match(net):
                    continue
                if pin in cell_outputs:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers, {self.drivers[net][0]} and {instance}")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.unknown = unknown

    def base(self, instance):
        match = CELL.match(self.cells[instance])
        return match.group(1) if match else self.cells[instance]

    def is_input(self, net):
        bit = BIT.match(net)
        return net in self.inputs or (bit is not None and bit.group(1) in self.inputs)

    def port_of(self, net):
        bit = BIT.match(net)
        return bit.group(1) if bit is not None and bit.group(1) in self.inputs else net

    def find_output_mux(self, occ):
        """The cell that drives the OCC's output: the mode mux, or the one clock select that replaces both muxes."""
        found = []
        for path in OUTPUT_MUXES:
            for candidate in (f"{occ}.{path}", f"\\{occ}.{path}"):
                if candidate in self.cells:
                    found.append(candidate)
        if len(found) != 1:
            fail(f"{len(found)} output muxes of {occ} in the netlist ({', '.join(OUTPUT_MUXES)}), expected one")
        return found[0]

    def registers_behind(self, net):
        """Registers clocked from net through buffers and inverters: (depth, inversions, instance, clock net)."""
        found = []
        seen = {net}
        waiting = deque([(net, 0, 0)])
        while waiting:
            current, depth, inversions = waiting.popleft()
            for instance, pin in self.loads.get(current, []):
                base = self.base(instance)
                if REGISTERS.match(base) and pin == "CLK":
                    found.append((depth, inversions, instance, current))
                elif BUFFERS.match(base) or INVERTERS.match(base):
                    for output, driven in self.pins[instance].items():
                        if self.drivers.get(driven, (None,))[0] == instance and driven not in seen:
                            seen.add(driven)
                            waiting.append((driven, depth + 1, inversions + bool(INVERTERS.match(base))))
        return found

    def cone(self, net):
        """Instances in the fan-in of net back to the ports, and the ports reached."""
        instances = []
        ports = set()
        seen = set()
        waiting = [net]
        while waiting:
            current = waiting.pop()
            if current in seen or not current or CONSTANT.match(current):
                continue
            seen.add(current)
            if self.is_input(current):
                ports.add(self.port_of(current))
                continue
            if current not in self.drivers:
                fail(f"net {current} in the cone has no driver")
            instance, output = self.drivers[current]
            if instance in instances:
                continue
            instances.append(instance)
            for pin, driven in self.pins[instance].items():
                if pin != output:
                    waiting.append(driven)
        return instances, ports


def name_text(net):
    """A net as Verilog source, with the space that ends an escaped name."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description="Writes the clock cone of one OCC of a flat netlist as a stand-in nct_occ.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--occ", required=True, help="OCC instance, e.g. u_lnk_occ")
    parser.add_argument("--fast-clock", required=True, help="fast clock port, e.g. lnk_clk")
    parser.add_argument("--pulses", required=True, help="pulse count port, e.g. test_lnk_pulses")
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+", help="the kit's Verilog models")
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.models)
    netlist = Netlist(arguments.netlist, outputs)
    print(f"occ cone: {len(netlist.cells)} instances in {arguments.netlist}, "
          f"{len(netlist.unknown)} kinds without a kit model ({', '.join(sorted(netlist.unknown))})")

    # Follow the OCC's output through the tree to the registers it clocks
    mux = netlist.find_output_mux(arguments.occ)
    occ_output = netlist.pins[mux].get("Y")
    if not occ_output or netlist.drivers.get(occ_output, (None,))[0] != mux:
        fail(f"{mux} drives no clock net from its Y pin")
    registers = netlist.registers_behind(occ_output)
    upright = [entry for entry in registers if entry[1] % 2 == 0]
    if not upright:
        fail(f"no register is clocked from {arguments.occ} through buffers alone")
    depth, _, register, clock_net = max(upright, key=lambda entry: (entry[0], entry[2]))
    print(f"occ cone: {arguments.occ} drives {occ_output}, which reaches {len(registers)} registers through buffers")
    print(f"occ cone: observed at {register.lstrip(chr(92))}/CLK, {depth} buffers after the OCC")

    # Take the fan-in of that clock pin, which must end at the OCC's own ports
    instances, ports = netlist.cone(clock_net)
    expected = {arguments.fast_clock, "scan_clk", "test_mode", "scan_en", arguments.pulses}
    if not ports <= expected:
        fail(f"the cone reaches the ports {', '.join(sorted(ports - expected))}, beyond the OCC's own")
    for port in expected:
        if port not in netlist.inputs:
            fail(f"the netlist has no input {port}")
    print(f"occ cone: {len(instances)} instances from the ports {', '.join(sorted(ports))}")

    # Write the cone, and nct_occ around it
    nets = set()
    for instance in instances:
        nets.update(net for net in netlist.pins[instance].values() if net and not CONSTANT.match(net))
    declared = set()
    wires = []
    for net in sorted(nets):
        if netlist.is_input(net):
            continue
        bit = BIT.match(net)
        if bit is not None and bit.group(1) in netlist.ranges:
            if bit.group(1) not in declared:
                declared.add(bit.group(1))
                high, low = netlist.ranges[bit.group(1)]
                wires.append(f"  wire [{high}:{low}] {bit.group(1)};")
        else:
            wires.append(f"  wire {name_text(net)};")

    cone_name = f"occ_cone_{arguments.occ}"
    port_order = [arguments.fast_clock, "scan_clk", "test_mode", "scan_en", arguments.pulses]
    lines = [
        f"// Generated by tests/occ/occ_cone.py from {arguments.netlist}",
        f"// Clock cone of {register.lstrip(chr(92))}/CLK, behind {arguments.occ}",
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {cone_name} ({', '.join(port_order)}, observed);",
    ]
    for port in port_order:
        high, low = netlist.inputs[port]
        lines.append(f"  input {'[' + high + ':' + low + '] ' if high else ''}{port};")
    lines.append("  output observed;")
    lines.extend(wires)
    lines.append("")
    for instance in instances:
        connections = ", ".join(f".{pin}({name_text(net)})" for pin, net in netlist.pins[instance].items())
        lines.append(f"  {netlist.cells[instance]} {name_text(instance)} ({connections});")
    lines.append("")
    lines.append(f"  assign observed = {name_text(clock_net)};")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("module nct_occ (")
    lines.append("  input  logic       fast_clk,")
    lines.append("  input  logic       scan_clk,")
    lines.append("  input  logic       test_mode,")
    lines.append("  input  logic       scan_en,")
    lines.append("  input  logic [1:0] pulses,")
    lines.append("  output logic       clk_out")
    lines.append(");")
    lines.append("")
    lines.append(f"  {cone_name} u_cone (")
    lines.append(f"    .{arguments.fast_clock}(fast_clk),")
    lines.append("    .scan_clk(scan_clk),")
    lines.append("    .test_mode(test_mode),")
    lines.append("    .scan_en(scan_en),")
    lines.append(f"    .{arguments.pulses}(pulses),")
    lines.append("    .observed(clk_out)")
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
