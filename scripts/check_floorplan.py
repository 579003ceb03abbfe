#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ASPECT = 1.3
UTILIZATION = 52.0
LAYER_STORE = "fakeregfile_64x64"
TRACK_STORE = "fakeregfile_128x64"
MACRO_HALO = 1.0
EAST_CHANNEL = 14.0
PIN_SIDES = [
    ("fit_", "north"), ("stub_out_", "north"),
    ("stub_in_", "south"), ("clk", "south"), ("rst_n", "south"), ("scan_", "south"), ("test_", "south"),
    ("road_", "west"),
    ("trk_", "east"), ("ahb_", "east"), ("hclk", "east"), ("hresetn", "east"),
]
PIN_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
CHAINS = 16
SLVT_SHARE = 0.32


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def statements(def_text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S)
    if not body:
        return []
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n)) for x, y, n in
            re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1", text, re.M)]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
        components[fields[1]] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "special": "+ SPECIAL" in statement,
        }
    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
    regions = {}
    for statement in statements(text, "REGIONS"):
        name = statement.split()[1]
        box = [int(v) / units for v in re.search(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement).groups()]
        regions[name] = box
    groups = {}
    for statement in statements(text, "GROUPS"):
        fields = statement.split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = [f for f in fields[2:] if not f.startswith("+")]
        if region:
            members = members[:members.index(region.group(1))] if region.group(1) in members else members
        groups[fields[1]] = {"region": region.group(1) if region else None, "members": members}
    special_layers = defaultdict(set)
    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        special_layers[name].update(re.findall(r"(?:NEW|ROUTED|FIXED) (M\d+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "regions": regions, "groups": groups, "special_layers": special_layers}


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^export (\w+)\s*\??=\s*(.*)$", open(path).read(), re.M):
        settings[name] = value.strip()
    return settings


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def netlist_area(path, sizes):
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\($", open(path).read(), re.M):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
            count += 1
    return area, count


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def connections(layout):
    pins_of_net = layout["nets"]
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
    return net_of_pin


def reachable(net, layout, net_of_pin, target):
    """Pins named target (or ports) reached from net through buffers and inverters."""
    found = []
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = layout["components"][inst]["master"]
            if pin == target and master.startswith("SDFH"):
                found.append((inst, pin))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                output = net_of_pin.get((inst, "Y"))
                if output:
                    pending.append(output)
    return found


def clock_port(inst, layout, net_of_pin):
    pin = "CLK"
    for _ in range(64):
        net = net_of_pin.get((inst, pin))
        if net is None:
            return None
        driver = None
        for other, other_pin in layout["nets"][net]:
            if other == "PIN":
                return other_pin
            master = layout["components"][other]["master"]
            if other_pin in ("Y", "GCLK"):
                driver = (other, "CLK" if master.startswith("ICG") else "A")
        if driver is None:
            return None
        inst, pin = driver
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed layout as DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the floorplan utilization")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--lef", nargs="+", help="LEF files; default: the kit's cells and register files")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + [
        os.path.join(platform, f"{name}.lef") for name in (LAYER_STORE, TRACK_STORE)]
    sizes = read_lef_sizes(lefs)
    if LAYER_STORE not in sizes or TRACK_STORE not in sizes or len(sizes) < 100:
        sys.exit("cannot read the kit's LEF files: set FLOW_HOME or pass --lef")
    layout = read_def(args.def_file)
    settings = read_settings(args.config)
    report = Report()
    die = layout["die"]
    components = layout["components"]

    # outline
    core = [min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[0] + r[2] * 0.054 for r in layout["rows"]), max(r[1] for r in layout["rows"]) + 0.27]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check(abs(aspect / ASPECT - 1) <= 0.01, f"die aspect {aspect:.4f} within 1% of {ASPECT}")
    synth_area, synth_cells = netlist_area(args.netlist, sizes)
    utilization = 100 * synth_area / core_area
    report.check(abs(utilization - UTILIZATION) <= 1.0,
                 f"floorplan utilization {utilization:.1f}% ({synth_cells} cells of the synthesized netlist)"
                 f" within 1 point of {UTILIZATION:.0f}%")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                      if c["master"] in sizes and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP")))
    print(f"      placed utilization {100 * placed_area / core_area:.1f}%")
    cells = [c["master"] for c in components.values()
             if c["master"].endswith(("_L", "_R", "_SL")) and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    report.check(slvt <= SLVT_SHARE * len(cells),
                 f"SLVT share {100 * slvt / len(cells):.1f}% of {len(cells)} cells (at most {100 * SLVT_SHARE:.0f}%)")

    # macros
    macros = {name: c for name, c in components.items() if c["master"] in (LAYER_STORE, TRACK_STORE)}
    layer_rams = {n: c for n, c in macros.items() if c["master"] == LAYER_STORE}
    track_rams = {n: c for n, c in macros.items() if c["master"] == TRACK_STORE}
    report.check(len(layer_rams) == 6 and len(track_rams) == 2,
                 f"{len(layer_rams)} {LAYER_STORE} and {len(track_rams)} {TRACK_STORE}, planned 6 and 2")
    report.check(all(c["status"] in ("FIXED", "FIRM") for c in macros.values()), "every macro is fixed")
    west_third = core[0] + (core[2] - core[0]) / 3
    boxes = {}
    for name, c in macros.items():
        width, height = oriented_size(sizes[c["master"]], c["orient"])
        boxes[name] = (c["x"], c["y"], c["x"] + width, c["y"] + height)
    for name, c in sorted(layer_rams.items()):
        box = boxes[name]
        west_column = (box[0] + box[2]) / 2 < (core[0] + west_third) / 2
        expected = "FN" if west_column else "N"
        report.check(box[2] <= west_third + 0.01 and c["orient"] == expected,
                     f"{name} in the west third, {c['orient']} (planned {expected}: pins facing the channel)")
    for name, c in sorted(track_rams.items()):
        box = boxes[name]
        report.check(c["orient"] == "N" and core[2] - box[2] >= EAST_CHANNEL,
                     f"{name} {c['orient']} (planned N: pins facing west), {core[2] - box[2]:.1f} um to the east"
                     f" edge (at least {EAST_CHANNEL})")
    for name, box in boxes.items():
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        on_grid = all(abs(v * 1000 - round(v * 1000)) < 1e-6 for v in box)
        report.check(inside and on_grid, f"{name} inside the core and on the manufacturing grid")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, f"no macros overlap {overlaps[:3]}")

    # keep-outs
    intruders = []
    for name, c in components.items():
        if name in macros or c["x"] is None or c["master"] not in sizes:
            continue
        width, height = oriented_size(sizes[c["master"]], c["orient"])
        for box in boxes.values():
            if (c["x"] < box[2] + MACRO_HALO and box[0] - MACRO_HALO < c["x"] + width
                    and c["y"] < box[3] + MACRO_HALO and box[1] - MACRO_HALO < c["y"] + height):
                intruders.append(name)
    report.check(not intruders, f"no cell within {MACRO_HALO} um of a macro {intruders[:3]}")

    # stub pipeline bands
    for region in ("stub_stage_one", "stub_stage_two"):
        box = layout["regions"].get(region)
        members = sum(len(g["members"]) for g in layout["groups"].values() if g["region"] == region)
        report.check(box is not None and box[2] <= west_third + 0.01 and members >= 513,
                     f"band {region} in the west third holds {members} cells (at least 513)")
    south, north = layout["regions"].get("stub_stage_one"), layout["regions"].get("stub_stage_two")
    report.check(bool(south and north) and south[3] < (core[1] + core[3]) / 2 < north[1],
                 "stage 1 band along the south edge, stage 2 along the north edge")

    # pins
    wrong_side = []
    wrong_layer = []
    unplaced = []
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        side = side_of(pin, die)
        expected = next((s for prefix, s in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if expected and side != expected:
            wrong_side.append(f"{name} on {side}")
        if pin["layer"] not in PIN_LAYERS[side]:
            wrong_layer.append(f"{name} on {pin['layer']}")
    report.check(not unplaced, f"every signal pin is placed {unplaced[:3]}")
    report.check(not wrong_side, f"every pin on its interface's edge {wrong_side[:3]}")
    report.check(not wrong_layer, f"north and south pins on M5 or M7, east and west on M4 or M6 {wrong_layer[:3]}")

    # layers
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"signal routing on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}"
                 " (planned M2 to M7)")
    for supply in ("VDD", "VSS"):
        pin = layout["pins"].get(supply)
        report.check(pin is not None and pin["layer"] in ("M8", "M9") and
                     {"M8", "M9"} <= layout["special_layers"][supply],
                     f"{supply} mesh and pins on M8 and M9")

    # scan chains
    net_of_pin = connections(layout)
    lengths = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = net_of_pin.get(("PIN", port))
        flops = []
        clocks = set()
        nxt = []
        ends = []
        while net is not None and len(flops) <= len(components):
            sinks = reachable(net, layout, net_of_pin, "SI")
            nxt = [s for s in sinks if s[0] != "PIN"]
            ends = [s for s in sinks if s == ("PIN", f"scan_out[{chain}]")]
            if len(nxt) == 1:
                flops.append(nxt[0][0])
                clocks.add(clock_port(nxt[0][0], layout, net_of_pin))
                net = net_of_pin.get((nxt[0][0], "QN"))
            else:
                net = None
        ok = bool(flops) and bool(ends) and not nxt
        expected = {"hclk"} if chain == CHAINS - 1 else {"clk"}
        last = flops[-1] if flops else ""
        report.check(ok and clocks == expected and "first_stage" not in last,
                     f"chain {chain}: {len(flops)} flops from scan_in to scan_out, clocks {sorted(map(str, clocks))},"
                     " not ending on a synchronizer's first stage")
        lengths[chain] = len(flops)
    clk_lengths = [lengths[c] for c in range(CHAINS - 1)]
    report.check(max(clk_lengths) - min(clk_lengths) <= 1, f"clk chains balanced ({min(clk_lengths)} to {max(clk_lengths)})")
    scan_flops = sum(1 for c in components.values() if c["master"].startswith("SDFH"))
    plain_flops = sum(1 for c in components.values() if re.match(r"DFF|DHL|DLL", c["master"]))
    report.check(sum(lengths.values()) == scan_flops and plain_flops == 0,
                 f"{sum(lengths.values())} of {scan_flops} scan flops on chains, {plain_flops} flops without scan")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
