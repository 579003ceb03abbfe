#!/usr/bin/env python3
"""Hold a folder of hand-off views to completeness and to agreement between the views."""

import argparse
import mmap
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SPEF_CORNERS = ("SS", "FF")
MODES = ("func", "shift")
PORT_LOAD_FF = 10.0
SUPPLY_LAYERS = {"M8", "M9"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failed += 1
        return ok


def differences(left_name, left, right_name, right):
    only_left = sorted(set(left) - set(right))
    only_right = sorted(set(right) - set(left))
    parts = []
    if only_left:
        parts.append(f"{len(only_left)} only in {left_name} ({', '.join(only_left[:3])})")
    if only_right:
        parts.append(f"{len(only_right)} only in {right_name} ({', '.join(only_right[:3])})")
    return "; ".join(parts)


def expected_files(folder, design):
    files = {
        "gds": folder / f"{design}.gds",
        "lef": folder / f"{design}.lef",
        "netlist": folder / f"{design}.v",
        "pg netlist": folder / f"{design}_pg.v",
    }
    for corner in CORNERS:
        files[f"{corner} liberty"] = folder / f"{design}_{corner}.lib"
    for corner in SPEF_CORNERS:
        files[f"{corner} spef"] = folder / f"{design}_{corner}.spef"
    for mode in MODES:
        files[f"{mode} sdc"] = folder / f"{design}_{mode}.sdc"
    return files


# lef

def read_lef(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {design}")
    body = macro.group(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, block, end = match.groups()
        if end != name:
            raise ValueError(f"PIN {name} closed by END {end}")
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", block))
        pins[name] = {
            "direction": DIRECTIONS.get(direction.group(1), "?") if direction else "?",
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
        }
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    return pins, size.groups() if size else None


# verilog

def read_ports(path, design):
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(design)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {design}")
    header = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances = set()
    for name in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", header, re.M):
        instances.add(name.lstrip("\\"))
    return ports, instances


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*(?:(\})|([A-Za-z_]\w*)\s*(\((?:[^()"]|"[^"]*")*\))?\s*(\{|;|:\s*((?:[^;"]|"[^"]*")*);)\s*;?)', re.S)


def parse_liberty(text):
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"Liberty syntax not understood near offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        close, name, args, kind, value = match.groups()
        if close:
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            continue
        args = args[1:-1].strip() if args else ""
        if kind == "{":
            group = Group(name, args.strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind == ";":
            stack[-1].attributes[name] = args
        else:
            stack[-1].attributes[name] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def table_value(group, load):
    values = numbers(group.attributes.get("values", ""))
    index = numbers(group.attributes.get("index_1", ""))
    if len(values) == 1:
        return values[0]
    if not index or len(index) != len(values):
        raise ValueError(f"table {group.kind} has {len(values)} values and {len(index)} indices")
    for step in range(1, len(index)):
        if load <= index[step] or step == len(index) - 1:
            low, high = index[step - 1], index[step]
            fraction = (load - low) / (high - low)
            return values[step - 1] + fraction * (values[step] - values[step - 1])
    return values[0]


def read_liberty(path, design):
    root = parse_liberty(path.read_text())
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    cells = [cell for cell in libraries[0].children("cell") if cell.args == design]
    if len(cells) != 1:
        raise ValueError(f"no cell {design}")
    cell = cells[0]
    pins = {}
    for group in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
        pins[group.args] = group
    supplies = {group.args: group.attributes.get("pg_type", "") for group in cell.children("pg_pin")}
    return pins, supplies


def arc_delays(pins, load):
    """Worst delay of each output's clocked and combinational arcs at the given load."""
    delays = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ("rising_edge", "falling_edge", "combinational"):
                continue
            tables = [group for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
            if tables:
                key = (name, timing.attributes.get("related_pin", ""), kind)
                delays[key] = max(table_value(table, load) for table in tables)
    return delays


def check_values(pins, name, kind):
    pin = pins.get(name)
    if pin is None:
        return None
    found = {}
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") == kind:
            tables = [group for group in timing.groups if group.kind in ("rise_constraint", "fall_constraint")]
            found[timing.attributes.get("related_pin", "")] = max(table_value(table, 0.0) for table in tables)
    return found


# spef

def read_spef_ports(path):
    design = None
    names = {}
    ports = set()
    section = None
    with path.open() as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                if section == "*PORTS":
                    break
                section = None
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]))
    return design, ports


# sdc

def read_sdc_objects(path):
    text = path.read_text()
    ports = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        ports.update(group.split())
    instances = set()
    for group in re.findall(r"get_pins\s+\{([^}]*)\}", text):
        for pin in group.split():
            instances.add(pin.rsplit("/", 1)[0])
    clocks = set(re.findall(r"create_clock\s+-name\s+(\S+)", text))
    return ports, instances, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--design", default="cessnock_rrd")
    parser.add_argument("--output", default="trk_data[0]", help="output whose clock-to-output is printed")
    parser.add_argument("--input", default="road_data[0]", help="input whose setup is printed")
    arguments = parser.parse_args()
    design = arguments.design
    report = Report()

    # presence
    files = expected_files(arguments.folder, design)
    present = {}
    for kind, path in files.items():
        size = path.stat().st_size if path.is_file() else None
        present[kind] = report.check(bool(size), f"{kind}: {path.name} " + (f"{size} bytes" if size else "missing or empty"))

    def run(kind, reader, *args):
        if not present.get(kind):
            report.check(False, f"{kind}: not read, so nothing was compared with it")
            return None
        try:
            return reader(files[kind], *args)
        except (ValueError, OSError, IndexError) as error:
            report.check(False, f"{kind}: {error}")
            return None

    # gds
    def gds_has_design(path):
        with path.open("rb") as gds, mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ) as data:
            return data[:4] == b"\x00\x06\x00\x02" and data.find(design.encode()) >= 0
    if present["gds"]:
        report.check(gds_has_design(files["gds"]), f"gds: stream header and a structure {design}")

    # netlists
    netlist = run("netlist", read_ports, design)
    pg_netlist = run("pg netlist", read_ports, design)
    ports, instances = netlist if netlist else ({}, set())
    if netlist:
        report.check(bool(ports), f"netlist: {len(ports)} port bits, {len(instances)} instances")

    # lef
    lef = run("lef", read_lef, design)
    lef_signals = {}
    lef_supplies = {}
    if lef:
        lef_pins, size = lef
        lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        lef_supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
        report.check(size is not None, f"lef: macro {design}, size {' x '.join(size) if size else 'missing'} um")
        report.check(bool(lef_supplies) and all(pin["layers"] and pin["layers"] <= SUPPLY_LAYERS for pin in lef_supplies.values()),
                     f"lef: supply pins {', '.join(sorted(lef_supplies)) or 'none'} only on {'/'.join(sorted(SUPPLY_LAYERS))}")
        high = sorted(name for name, pin in lef_signals.items() if not pin["layers"] or not pin["layers"] <= SIGNAL_LAYERS)
        report.check(not high, f"lef: {len(lef_signals)} signal pins on M7 or below" + (f"; not so: {', '.join(high[:3])}" if high else ""))
    if lef and netlist:
        names = differences("lef", lef_signals, "netlist", ports)
        report.check(not names, "lef and netlist: same signal pins" + (f"; {names}" if names else ""))
        turned = sorted(name for name in set(lef_signals) & set(ports) if lef_signals[name]["direction"] != ports[name])
        report.check(not turned, "lef and netlist: same directions" + (f"; differ: {', '.join(turned[:3])}" if turned else ""))
    if lef and pg_netlist:
        names = differences("lef", lef_signals.keys() | lef_supplies.keys(), "pg netlist", pg_netlist[0])
        report.check(not names, "lef and pg netlist: same pins, supplies included" + (f"; {names}" if names else ""))

    # liberty
    delays = {}
    liberty = {}
    for corner in CORNERS:
        kind = f"{corner} liberty"
        result = run(kind, read_liberty, design)
        if not result:
            continue
        pins, supplies = result
        liberty[corner] = pins
        if lef:
            names = differences("liberty", pins, "lef", lef_signals)
            report.check(not names, f"{kind} and lef: same signal pins ({len(pins)})" + (f"; {names}" if names else ""))
            turned = sorted(name for name in set(pins) & set(lef_signals)
                            if pins[name].attributes.get("direction") != lef_signals[name]["direction"])
            report.check(not turned, f"{kind} and lef: same directions" + (f"; differ: {', '.join(turned[:3])}" if turned else ""))
            names = differences("liberty", supplies, "lef", lef_supplies)
            report.check(not names, f"{kind} and lef: same supply pins ({', '.join(sorted(supplies))})" + (f"; {names}" if names else ""))
        delays[corner] = arc_delays(pins, PORT_LOAD_FF)
        report.check(bool(delays[corner]), f"{kind}: {len(delays[corner])} output arcs")

    # corners apart
    # A model written with several corners loaded carries the slow clock-to-output in the fast view.
    if "SS" in delays and "FF" in delays:
        shared = sorted(set(delays["SS"]) & set(delays["FF"]))
        slower = [key for key in shared if delays["SS"][key] > delays["FF"][key]]
        report.check(shared and len(slower) == len(shared),
                     f"SS and FF liberty: SS arc slower than FF on {len(slower)} of {len(shared)} output arcs at {PORT_LOAD_FF:g} fF")
        report.check(set(delays["SS"]) == set(delays["FF"]),
                     "SS and FF liberty: same output arcs" if set(delays["SS"]) == set(delays["FF"])
                     else f"SS and FF liberty: output arcs differ ({differences('SS', [str(k) for k in delays['SS']], 'FF', [str(k) for k in delays['FF']])})")
    for corner in CORNERS:
        if corner in delays:
            figures = {key[1]: value for key, value in delays[corner].items() if key[0] == arguments.output}
            setup = check_values(liberty[corner], arguments.input, "setup_rising") or {}
            hold = check_values(liberty[corner], arguments.input, "hold_rising") or {}
            print(f"      {corner}: {arguments.output} from "
                  + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(figures.items()))
                  + f"; {arguments.input} setup "
                  + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(setup.items()))
                  + ", hold " + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(hold.items())))

    # spef
    for corner in SPEF_CORNERS:
        kind = f"{corner} spef"
        result = run(kind, read_spef_ports)
        if not result:
            continue
        spef_design, spef_ports = result
        report.check(spef_design == design, f"{kind}: design {spef_design}")
        if netlist:
            names = differences("spef", spef_ports, "netlist", ports)
            report.check(not names, f"{kind} and netlist: same ports ({len(spef_ports)})" + (f"; {names}" if names else ""))

    # sdc
    for mode in MODES:
        kind = f"{mode} sdc"
        result = run(kind, read_sdc_objects)
        if not result:
            continue
        sdc_ports, sdc_instances, clocks = result
        report.check(bool(clocks), f"{kind}: clocks {', '.join(sorted(clocks)) or 'none'}")
        if netlist:
            unknown = sorted(sdc_ports - set(ports))
            report.check(not unknown, f"{kind}: every port named is in the netlist ({len(sdc_ports)})"
                         + (f"; not: {', '.join(unknown[:3])}" if unknown else ""))
            unknown = sorted(sdc_instances - instances)
            report.check(not unknown, f"{kind}: every pin named is on a netlist instance ({len(sdc_instances)} instances)"
                         + (f"; not: {', '.join(unknown[:3])}" if unknown else ""))

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} of the checks failed" if report.failed
          else "PASS: every view is present and the views agree")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
