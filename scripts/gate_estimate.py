#!/usr/bin/env python3
"""Macro clock gating estimate"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

CLOCK_ENABLES = {"wclk": "wen_in", "rclk": "ren_in", "clk": "ce_in"}
MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x256")


def fail(text):
    print(f"gate estimate: FAIL: {text}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instances(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    return power


def read_netlist(path):
    """Return each macro's clock nets and each net's driving cell"""
    text = read_text(path)
    macros = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", body))
        pins = {pin: net.strip().lstrip("\\") for pin, net in pins.items()}
        if cell in MACROS:
            macros[name] = (cell, {pin: pins[pin] for pin in CLOCK_ENABLES if pin in pins})
        elif "Y" in pins:
            drivers[pins["Y"]] = (name, cell)
    if not macros:
        fail(f"no macro in {path}")
    return macros, drivers


def liberty_cell(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"cell {cell} is not in the gate's Liberty")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def idle_clock_energy(body, slew):
    """Energy in fJ of one rising and one falling edge at CLK with the gate closed"""
    clock_pin = body[body.find("pin (CLK)"):]
    clock_pin = clock_pin[:clock_pin.find("\n    pin (")]
    energy = 0.0
    groups = 0
    for group in re.finditer(r'internal_power \(\) \{\s*when : "\(!ENA \* !SE \* !GCLK\)";(.*?)\n      \}', clock_pin, re.S):
        for table in re.finditer(r"(rise|fall)_power \((\w+)\) \{(.*?)\}", group.group(1), re.S):
            values = [float(value) for value in re.findall(r"[-\d.]+", re.search(r"values \((.*?)\)", table.group(3), re.S).group(1))]
            index = re.search(r'index_1 \("([^"]+)"\)', table.group(3))
            if index:
                slews = [float(value) for value in index.group(1).split(",")]
                nearest = min(range(len(slews)), key=lambda position: abs(slews[position] - slew))
                energy += values[nearest]
            else:
                energy += values[0]
        groups += 1
    if groups == 0:
        fail("no idle clock energy for the gate's CLK pin")
    return energy


def leakage_w(body):
    values = [float(value) for value in re.findall(r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);", body)]
    nonzero = [value for value in values if value > 0]
    if not nonzero:
        fail("no leakage for the gate")
    return sum(nonzero) / len(nonzero) * 1e-12


def pin_capacitance_ff(body, pin):
    block = body[body.find(f"pin ({pin})"):]
    match = re.search(r"\n\s*capacitance : ([\d.]+);", block)
    if not match:
        fail(f"no capacitance for pin {pin}")
    return float(match.group(1))


def clock_pin_energy(text, pin):
    """Energy in pJ that the macro's Liberty charges per rising and per falling edge at a clock pin"""
    block = text[text.find(f"pin({pin})"):]
    power = block[block.find("internal_power"):]
    found = [re.search(rf'{edge}_power\([^)]*\)\s*\{{[^}}]*?values\s*\("([\d.]+)', power) for edge in ("rise", "fall")]
    if None in found:
        fail(f"no clock energy for pin {pin}")
    return tuple(float(match.group(1)) for match in found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder with power/ and activity/")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--gate-lib", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--buffer-lib", required=True, help="Liberty of the replaced buffers")
    parser.add_argument("--voltage", type=float, default=0.63)
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew at the gates in ps")
    parser.add_argument("--table", required=True, help="output table, tab separated")
    options = parser.parse_args()

    signoff = Path(options.signoff)
    report = json.loads(read_text(signoff / "report.json"))
    figures = report["checks"]["power"]["figures"]
    total_mw = figures["power_mw"]["value"]
    activity = read_activity(signoff / "activity" / "activity.tcl")
    power = read_instances(signoff / "power" / "instances.tsv")
    macros, drivers = read_netlist(options.netlist)
    energies = {macro: read_text(Path(options.lib_dir) / f"{macro}.lib") for macro in MACROS}
    gate_body = liberty_cell(read_text(options.gate_lib), options.gate_cell)
    gate_idle_fj = idle_clock_energy(gate_body, options.slew)
    gate_leakage_w = leakage_w(gate_body)
    buffer_text = read_text(options.buffer_lib)
    gate_input_ff = pin_capacitance_ff(gate_body, "CLK")
    print(f"gate estimate: {len(macros)} macros, run total {total_mw:.2f} mW")
    print(f"gate estimate: {options.gate_cell} idle clock energy {gate_idle_fj:.3f} fJ a cycle, leakage {gate_leakage_w * 1e9:.1f} nW")

    rows = []
    saved_w = 0.0
    gates_w = 0.0
    for name in sorted(macros):
        cell, pins = macros[name]
        if name not in power:
            fail(f"{name} has no power in the run")
        macro_internal_w = power[name][1]
        for pin in sorted(pins):
            enable = f"{name}.{CLOCK_ENABLES[pin]}"
            clock = f"{name}.{pin}"
            if enable not in activity or clock not in activity:
                fail(f"no activity for {clock} or {enable}")
            frequency = activity[clock][0] / 2.0
            share = activity[enable][1]
            rise, fall = clock_pin_energy(energies[cell], pin)
            pin_w = (rise + fall) * 1e-12 * frequency
            driver, driver_cell = drivers.get(pins[pin], (None, None))
            if driver is None or driver not in power:
                fail(f"no driver with power for {clock}")
            driver_w = power[driver][4]
            extra_input_ff = gate_input_ff - pin_capacitance_ff(liberty_cell(buffer_text, driver_cell), "A")
            gate_w = (gate_idle_fj * 1e-15 * frequency * (1.0 - share) + driver_w * share + gate_leakage_w
                      + extra_input_ff * 1e-15 * options.voltage ** 2 * frequency)
            after_w = pin_w * share
            saved_w += pin_w - after_w + driver_w - gate_w
            gates_w += gate_w
            rows.append((name, cell, pin, frequency / 1e6, share, macro_internal_w * 1e3, pin_w * 1e3, after_w * 1e3,
                         driver, driver_cell, driver_w * 1e6, gate_w * 1e6))
    with open(options.table, "w") as table:
        table.write("# Generated by scripts/gate_estimate.py (make gate-estimate) from a sign-off run's power and activity; do not edit\n")
        table.write("macro\tcell\tpin\tclock_mhz\taccess_share\tmacro_internal_mw\tpin_mw\tpin_gated_mw"
                    "\treplaced_buffer\tbuffer_cell\tbuffer_uw\tgate_uw\n")
        for row in rows:
            table.write("%s\t%s\t%s\t%.1f\t%.5f\t%.4f\t%.4f\t%.4f\t%s\t%s\t%.2f\t%.2f\n" % row)
    predicted = total_mw - saved_w * 1e3
    print(f"gate estimate: {len(rows)} clock pins, {sum(row[6] for row in rows):.2f} mW at the pins now, "
          f"{sum(row[7] for row in rows):.2f} mW gated")
    print(f"gate estimate: gates {gates_w * 1e3:.3f} mW in place of buffers {sum(row[10] for row in rows) / 1e3:.3f} mW")
    print(f"gate estimate: saving {saved_w * 1e3:.2f} mW, predicted total {predicted:.2f} mW (goal at most {predicted * 1.05:.2f} mW)")


if __name__ == "__main__":
    main()
