#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RANGE = (3.8, 4.2)
LEAST_CORE_HEIGHT_UM = 84.24
TOP_LAYER = 7
CHAIN_DOMAINS = ["lnk_clk"] * 4 + ["cor_clk"] * 3 + ["apb_clk"]
CHAINS_BY_DOMAIN = dict(Counter(CHAIN_DOMAINS))
SYNCHRONIZER_FIRST_STAGE = "stage_meta"
PIN_EDGES = [("pcs_*", "south"), ("lnk_*", "south"), ("trc_*", "north"), ("apb_*", "west"),
             ("scan_*", "west"), ("test_*", "west"), ("cor_*", "west")]
UPRIGHT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
ROTATED = {"E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
CLOCK_ROOTS = {"u_lnk_occ": "lnk_clk", "u_cor_occ": "cor_clk", "u_apb_clk_mux": "apb_clk"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV)")
EDGE_TOLERANCE_UM = 1.0
SETTINGS = ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]


class Library:
    """Size, class and pin directions of every LEF macro."""

    def __init__(self, paths):
        self.size, self.kind, self.direction, self.sites = {}, {}, defaultdict(dict), {}
        for path in paths:
            name = pin = site = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "SITE" and name is None:
                        site = words[1]
                    elif site and words[0] == "SIZE":
                        self.sites[site] = (float(words[1]), float(words[3]))
                        site = None
                    elif words[0] == "MACRO":
                        name, pin = words[1], None
                    elif name and words[0] == "END" and words[1:2] == [name]:
                        name = None
                    elif name and words[0] == "SIZE":
                        self.size[name] = (float(words[1]), float(words[3]))
                    elif name and words[0] == "CLASS" and pin is None:
                        self.kind[name] = " ".join(words[1:]).rstrip(" ;")
                    elif name and words[0] == "PIN":
                        pin = words[1]
                    elif name and pin and words[0] == "DIRECTION":
                        self.direction[name][pin] = words[1]
                    elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                        pin = None

    def is_block(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def is_fill(self, master):
        return self.kind.get(master, "") == "CORE SPACER"


class Design:
    """The parts of a DEF that the checks read. Lengths are in um."""

    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
        self.scale = float(units[1])
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.scale, int(y) / self.scale, int(count_x), int(count_y),
                              int(step_x) / self.scale, int(step_y) / self.scale))
        self.components = {}
        for body in self._statements(text, "COMPONENTS"):
            words = body.split()
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", body)
            self.components[plain(words[0])] = {
                "master": words[1],
                "at": (int(placed[1]) / self.scale, int(placed[2]) / self.scale) if placed else None,
                "orient": placed[3] if placed else None,
                "halo": tuple(int(value) / self.scale for value in halo.groups()) if halo else None,
            }
        self.pins = {}
        for body in self._statements(text, "PINS"):
            name = plain(body.split()[0])
            use = re.search(r"\+\s+USE\s+(\w+)", body)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
            self.pins[name] = {
                "use": use[1] if use else "SIGNAL",
                "special": "+ SPECIAL" in body,
                "at": (int(placed[1]) / self.scale, int(placed[2]) / self.scale) if placed else None,
                "layers": re.findall(r"\+\s+LAYER\s+(\w+)", body),
                "direction": direction[1] if direction else None,
            }
        self.nets, self.wire_layers = {}, Counter()
        for section in ("NETS", "SPECIALNETS"):
            for body in self._statements(text, section):
                name = plain(body.split()[0])
                head, _, wiring = body.partition("+")
                if section == "NETS":
                    self.nets[name] = [(plain(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                for layer in re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW|RECT|POLYGON)\s+(\w+)", wiring):
                    self.wire_layers[layer] += 1

    @staticmethod
    def _statements(text, section):
        found = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.M | re.S)
        if not found:
            return []
        return [part.strip() for part in re.split(r"^\s*-\s+", found[1], flags=re.M) if part.strip()]


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer or "")
    return int(found[1]) if found else None


def read_settings(path):
    """The settings as the flow sees them, with the platform's defaults under the project's own."""
    makefile = os.path.expandvars("$FLOW_HOME/Makefile")
    if not os.path.isfile(makefile):
        raise ValueError(f"no flow Makefile at {makefile} (is FLOW_HOME set?)")
    if not os.path.isfile(path):
        raise ValueError(f"no flow settings at {path}")
    command = ["make", "--no-print-directory", "-s", "-f", makefile, f"DESIGN_CONFIG={os.path.abspath(path)}"]
    result = subprocess.run(command + [f"print-{name}" for name in SETTINGS], capture_output=True, text=True, timeout=120)
    if result.returncode:
        raise ValueError(f"the flow could not read {path}: {result.stderr.strip()[-300:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, colon, value = line.partition(":")
        if colon and name in SETTINGS:
            values[name] = value.strip()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise ValueError(f"the flow printed no value for {', '.join(missing)}")
    return values


def box_of(component, library):
    width, height = library.size[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def inside(box, outer, slack=1e-6):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def core_of(design, library, settings):
    """The core box: CORE_AREA where the flow sets it, else the rows' extent."""
    if settings.get("CORE_AREA"):
        values = [float(value) for value in settings["CORE_AREA"].split()]
        if len(values) != 4:
            raise ValueError(f"CORE_AREA is '{settings['CORE_AREA']}', not four numbers")
        return tuple(values), "CORE_AREA"
    if not design.rows:
        raise ValueError("the DEF has no rows and the flow sets no CORE_AREA")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in library.sites:
            raise ValueError(f"no LEF gives the size of the site {site}")
        width, height = library.sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), "rows"


class Report:
    def __init__(self):
        self.failed, self.count = [], 0

    def check(self, name, passed, figure):
        self.count += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {figure}", flush=True)
        if not passed:
            self.failed.append(name)


def check_utilization(report, design, library, core):
    area = 0.0
    for name, component in design.components.items():
        if component["master"] not in library.size:
            raise ValueError(f"{name}: no LEF for {component['master']}")
        if not library.is_fill(component["master"]):
            width, height = library.size[component["master"]]
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report.check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.1f}% of {core_area:.0f} um2 at the floorplan "
                 f"(target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")


def check_core(report, core, source):
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height if height else 0.0
    report.check("core shape", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1] and height >= LEAST_CORE_HEIGHT_UM - 1e-6,
                 f"{width:.2f} x {height:.2f} um from {source}, {aspect:.2f}:1 "
                 f"(a {ASPECT_RANGE[0]:g} to {ASPECT_RANGE[1]:g} strip, at least {LEAST_CORE_HEIGHT_UM:g} um high)")


def check_macros(report, design, library, core, settings):
    macros = {name: part for name, part in design.components.items() if library.is_block(part["master"])}
    # Take the keep-out from the DEF, else from the halo by which the flow cuts rows around macros
    default_halo = None
    if settings.get("MACRO_ROWS_HALO_X") and settings.get("MACRO_ROWS_HALO_Y"):
        halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
        default_halo = (halo_x, halo_y, halo_x, halo_y)
    problems = []
    for name, part in sorted(macros.items()):
        if part["at"] is None:
            problems.append(f"{name} is not placed")
        elif part["orient"] not in UPRIGHT:
            problems.append(f"{name} is in {ROTATED.get(part['orient'], part['orient'])}")
        elif not inside(box_of(part, library), core):
            problems.append(f"{name} lies outside the core")
    report.check("macro places", not problems,
                 f"{len(macros)} macros, {len(macros) - len(problems)} upright inside the core" + ("; " + "; ".join(problems[:6]) if problems else ""))

    cells = [(name, box_of(part, library)) for name, part in design.components.items()
             if part["at"] and not library.is_block(part["master"]) and part["master"] in library.size]
    intrusions, unknown = [], []
    for name, part in sorted(macros.items()):
        halo = part["halo"] or default_halo
        if part["at"] is None:
            continue
        if halo is None:
            unknown.append(name)
            continue
        x0, y0, x1, y1 = box_of(part, library)
        keep_out = (x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3])
        intrusions += [f"{cell} in the keep-out of {name}" for cell, box in cells if overlaps(box, keep_out)]
    figure = f"{len({entry.split(' in the keep-out')[0] for entry in intrusions})} standard cells inside a keep-out"
    if unknown:
        figure += f"; no keep-out known for {len(unknown)} macros (no HALO in the DEF and no MACRO_ROWS_HALO_X and _Y)"
    report.check("keep-outs", not intrusions and not unknown, figure + ("; " + "; ".join(intrusions[:4]) if intrusions else ""))


def edge_of(point, die):
    gaps = {"west": point[0] - die[0], "east": die[2] - point[0], "south": point[1] - die[1], "north": die[3] - point[1]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_TOLERANCE_UM else None


def check_pins(report, design):
    problems, counts = [], Counter()
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND") or pin["special"]:
            continue
        wanted = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        found = edge_of(pin["at"], design.die) if pin["at"] else None
        counts[found] += 1
        if wanted is None:
            problems.append(f"{name} has no planned edge")
        elif found != wanted:
            problems.append(f"{name} is {'on the ' + found + ' edge' if found else 'on no edge'}, not {wanted}")
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in ("south", "north", "west", "east"))
    report.check("pin edges", not problems and counts["east"] == 0 and sum(counts.values()) > 0,
                 f"{summary}" + ("; " + "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "") if problems else ""))


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    problems = []
    if not top:
        problems.append("the flow sets no MAX_ROUTING_LAYER")
    elif layer_number(top) is None or layer_number(top) > TOP_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {top}")
    bottom = settings.get("MIN_ROUTING_LAYER")
    if bottom and (layer_number(bottom) is None or layer_number(bottom) < 1):
        problems.append(f"MIN_ROUTING_LAYER is {bottom}")
    used = Counter(design.wire_layers)
    for pin in design.pins.values():
        used.update(pin["layers"])
    high = sorted(layer for layer in used if layer_number(layer) is not None and layer_number(layer) > TOP_LAYER)
    if high:
        problems.append(f"pins or wires on {', '.join(high)}")
    layers = sorted(used, key=lambda layer: layer_number(layer) or 0)
    report.check("layers", not problems, f"MAX_ROUTING_LAYER {top or 'unset'}, pins and wires on {', '.join(layers) or 'no layer'}"
                 + ("; " + "; ".join(problems) if problems else ""))


class Connectivity:
    """Drivers and loads of each net, from the DEF's nets and the LEF's pin directions."""

    def __init__(self, design, library):
        self.design, self.library = design, library
        self.driver, self.loads, self.net_of = {}, defaultdict(list), {}
        for net, ends in design.nets.items():
            for owner, pin in ends:
                self.net_of[owner, pin] = net
                if owner == "PIN" and design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    self.loads[net].append((owner, pin))
                    continue
                if owner == "PIN":
                    self.driver.setdefault(net, (owner, pin))
                    continue
                master = design.components.get(owner, {}).get("master")
                direction = library.direction.get(master, {}).get(pin)
                if direction == "OUTPUT":
                    self.driver.setdefault(net, (owner, pin))
                elif direction == "INPUT":
                    self.loads[net].append((owner, pin))

    def master(self, owner):
        return self.design.components.get(owner, {}).get("master", "")

    def input_net(self, owner, names):
        return next((self.net_of[owner, pin] for pin in names if (owner, pin) in self.net_of), None)

    def clock_root(self, owner):
        """The first driver back from a register's clock pin that is not a buffer, an inverter or a clock gate."""
        net, seen = self.net_of.get((owner, "CLK")), set()
        while net and net not in seen:
            seen.add(net)
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                return None
            if source == "PIN":
                return f"port {pin}"
            master = self.master(source)
            if PASS_THROUGH.match(master):
                net = self.input_net(source, ["A"])
            elif master.startswith("ICG"):
                net = self.input_net(source, ["CLK"])
            else:
                return source
        return None

    def next_in_chain(self, net):
        """The scan inputs and scan output ports that a net reaches through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((owner, pin))
                elif PASS_THROUGH.match(self.master(owner)):
                    outputs = [self.net_of[owner, other] for other, way in self.library.direction.get(self.master(owner), {}).items()
                               if way == "OUTPUT" and (owner, other) in self.net_of]
                    waiting += outputs
        return found


def domain_of(root):
    if root is None:
        return "unclocked"
    return next((clock for prefix, clock in CLOCK_ROOTS.items() if root.startswith(prefix)), root)


def check_chains(report, design, library):
    links = Connectivity(design, library)
    scan_flops = {name for name, part in design.components.items() if "SI" in library.direction.get(part["master"], {})}
    inputs = sorted((name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda name: int(re.findall(r"\d+", name)[0]))
    problems, by_domain, on_chains, lengths = [], Counter(), set(), defaultdict(list)
    for port in inputs:
        index = int(re.findall(r"\d+", port)[0])
        net = links.net_of.get(("PIN", port))
        members, end = [], None
        while net:
            following = links.next_in_chain(net)
            flops = [one for one in following if one[0] != "PIN"]
            ports = [one[1] for one in following if one[0] == "PIN" and one[1].startswith("scan_out")]
            if len(flops) > 1:
                problems.append(f"the chain from {port} branches after {members[-1] if members else port}")
                break
            if flops:
                flop = flops[0][0]
                if flop in members:
                    problems.append(f"the chain from {port} loops at {flop}")
                    break
                members.append(flop)
                net = links.net_of.get((flop, "QN")) or links.net_of.get((flop, "Q"))
                continue
            end = ports[0] if ports else None
            break
        domains = Counter(domain_of(links.clock_root(flop)) for flop in members)
        on_chains.update(members)
        if not members:
            problems.append(f"{port} reaches no scan flop")
        elif end is None:
            problems.append(f"the chain from {port} reaches no scan output")
        elif len(domains) > 1:
            problems.append(f"the chain from {port} to {end} crosses {', '.join(sorted(domains))}")
        else:
            domain = next(iter(domains))
            by_domain[domain] += 1
            lengths[domain].append(len(members))
            if end != f"scan_out[{index}]":
                problems.append(f"the chain from {port} ends at {end}")
            if index < len(CHAIN_DOMAINS) and domain != CHAIN_DOMAINS[index]:
                problems.append(f"the chain from {port} is on {domain}, planned {CHAIN_DOMAINS[index]}")
            if SYNCHRONIZER_FIRST_STAGE in members[-1]:
                problems.append(f"the chain from {port} ends on the synchronizer stage {members[-1]}")
        print(f"      {port}: {len(members)} flops, {', '.join(f'{clock} {count}' for clock, count in sorted(domains.items())) or 'none'}"
              f", to {end or 'nowhere'}", flush=True)
    for domain, counts in sorted(lengths.items()):
        if max(counts) - min(counts) > 1:
            problems.append(f"the {domain} chains are unbalanced, {min(counts)} to {max(counts)} flops")
    loose = scan_flops - on_chains
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}")
    if dict(by_domain) != CHAINS_BY_DOMAIN:
        wanted = ", ".join(f"{count} {clock}" for clock, count in CHAINS_BY_DOMAIN.items())
        problems.append(f"chains by domain are {dict(by_domain) or 'none'}, planned {wanted}")
    report.check("scan chains", not problems,
                 f"{sum(by_domain.values())} chains over {len(on_chains)} of {len(scan_flops)} scan flops"
                 + ("; " + "; ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan and scan targets.")
    results = "build/flow/orfs/results/asap7/iocaste_nct/base"
    parser.add_argument("--placed", default=f"{results}/3_3_place_gp.def", help="the DEF after global placement")
    parser.add_argument("--floorplan", default=f"{results}/2_floorplan.def", help="the DEF at the end of the floorplan")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--lef", action="append", help="LEF files (default: the ASAP7 platform's)")
    arguments = parser.parse_args()

    report = Report()
    try:
        lefs = arguments.lef or sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef")))
        if not lefs:
            raise ValueError("no LEF files (is FLOW_HOME set?)")
        library = Library(lefs)
        print(f"reading {arguments.config}, {arguments.floorplan} and {arguments.placed}", flush=True)
        settings = read_settings(arguments.config)
        floorplan = Design(arguments.floorplan)
        placed = Design(arguments.placed)
        core, source = core_of(placed, library, settings)
        floorplan_core, _ = core_of(floorplan, library, settings)
        check_utilization(report, floorplan, library, floorplan_core)
        check_core(report, core, source)
        check_macros(report, placed, library, core, settings)
        check_pins(report, placed)
        check_layers(report, placed, settings)
        check_chains(report, placed, library)
    except (OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {'input':<14} the check could not run: {error}", flush=True)
        report.failed.append("input")
    if report.failed:
        print(f"floorplan check: FAIL ({', '.join(report.failed)})")
        return 1
    print(f"floorplan check: PASS ({report.count} checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
