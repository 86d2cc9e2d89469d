#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import sys
import tkinter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from pins import expand  # noqa: E402

# layers of the specification: signals, then supply
LAYER_LIMITS = {"engine": ("M6", "M6"), "top": ("M7", "M9")}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
CHANNEL_LIMIT = 12.0
TOP_MARGIN = 10.0
STRIP_RANGE = (33.0, 36.0)
ENGINE_COLUMNS = 3
ENGINE_ROWS = 2
ENGINE_UTILIZATION = 0.52
UTILIZATION_BAND = 0.005
ROUTED_STAGES = ("finish",)
STITCHED_STAGES = ("scan_stitch", "detail_place", "finish")
LEGAL_STAGES = ("detail_place", "finish")


class Settings:
    """The level's Tcl settings, with the kit's file lists."""

    def __init__(self, path, platform, block_views):
        os.environ["PLATFORM_DIR"] = platform
        os.environ["BLOCK_VIEWS"] = block_views
        self.tcl = tkinter.Tcl()
        self.tcl.eval(f"source {{{path}}}")
        self.tcl.eval(f"source {{{os.path.join(ROOT, 'flow', 'kit.tcl')}}}")

    def get(self, name):
        return self.tcl.eval(f"set ::{name}")

    def list(self, name, source=None):
        return list(self.tcl.splitlist(source if source is not None else self.get(name)))

    def number(self, name):
        return float(self.get(name))

    def lef_files(self):
        return [self.get("tech_lef")] + self.list("cell_lefs") + self.list(None, self.tcl.eval("macro_lef_files"))


def read_lef(paths):
    layers = []
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return layers, masters


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path} has no {name} section")

    components = {}
    for record in sections["COMPONENTS"].split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for record in sections["PINS"].split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = re.search(r"\+\s+NET\s+(\S+)", record)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        pins[words[1]] = {
            "net": net.group(1) if net else words[1],
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", record)),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    for record in sections["NETS"].split(";"):
        words = record.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        body = record.split("+", 1)[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", sections.get("SPECIALNETS", "")))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", sections["NETS"]))
    blockages = []
    for record in sections.get("BLOCKAGES", "").split(";"):
        box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if "PLACEMENT" in record and box:
            blockages.append([int(v) / units for v in box.groups()])
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "signal_layers": signal_layers, "blockages": blockages}


def plain(name):
    return name.replace("\\", "")


def glob_regex(pattern):
    """A Tcl glob as a regular expression: * and ? are wild, a backslash quotes."""
    parts = []
    quoted = False
    for char in pattern:
        if quoted:
            parts.append(re.escape(char))
            quoted = False
        elif char == "\\":
            quoted = True
        elif char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        else:
            parts.append(re.escape(char))
    return re.compile("".join(parts) + "$")


class Check:
    def __init__(self):
        self.faults = []
        self.figures = collections.OrderedDict()

    def fail(self, message):
        self.faults.append(message)

    def figure(self, name, value):
        self.figures[name] = value


def core_box(settings, die):
    margin = settings.number("core_margin")
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(check, settings, design, masters, level, stage):
    core = core_box(settings, design["die"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            check.fail(f"{plain(name)}: no LEF for {component['master']}")
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        elif not re.match(r"(FILLER|DECAP)", component["master"]):
            cells += width * height
    utilization = cells / (core_area - macros)
    check.figure("core_area_um2", round(core_area, 1))
    check.figure("macro_area_um2", round(macros, 1))
    check.figure("cell_area_um2", round(cells, 1))
    check.figure("utilization", round(utilization, 4))
    limit = settings.number("utilization_limit")
    if level == "engine" and limit > ENGINE_UTILIZATION:
        check.fail(f"settings allow {limit:.2f} utilization, the target is {ENGINE_UTILIZATION}")
    if utilization > limit:
        check.fail(f"utilization {utilization:.3f} is over {limit:.2f}")
    # the outline is sized for the routed engine, so it must miss neither way
    if level == "engine" and stage in ROUTED_STAGES and abs(utilization - ENGINE_UTILIZATION) > UTILIZATION_BAND:
        check.fail(f"utilization {utilization:.4f} is more than {UTILIZATION_BAND:.3f} from {ENGINE_UTILIZATION}")


def check_macros(check, settings, design, masters, level, stage):
    core = core_box(settings, design["die"])
    halo = settings.number("macro_halo")
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}

    for name, component in macros.items():
        if component["status"] not in ("FIXED", "COVER"):
            check.fail(f"macro {plain(name)} is {component['status']}, not fixed")
            continue
        box = box_of(component, masters)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            check.fail(f"macro {plain(name)} lies outside the core")
        for other, other_component in macros.items():
            if other < name and other_component["x"] is not None and overlap(box, box_of(other_component, masters)):
                check.fail(f"macros {plain(name)} and {plain(other)} overlap")

    # nothing but row-end caps and taps inside a halo
    halos = []
    for component in macros.values():
        if component["x"] is not None:
            box = box_of(component, masters)
            halos.append((box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3))
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or component["x"] is None:
            continue
        box = box_of(component, masters)
        if any(overlap(box, keep_out) for keep_out in halos):
            intruders += 1
            if intruders <= 5 and stage in LEGAL_STAGES:
                check.fail(f"{plain(name)} lies in a macro halo")
    check.figure("cells_in_halos", intruders)

    if level == "engine":
        check_engine_macros(check, settings, macros, masters, core, design["blockages"])
    else:
        check_top_blocks(check, settings, design, macros, masters, stage)


def check_engine_macros(check, settings, macros, masters, core, blockages):
    planned = set()
    for entry in settings.list("macro_plan"):
        master, pattern, column, slot, orientation = settings.list(None, entry)
        regex = glob_regex(pattern)
        matches = [n for n, c in macros.items() if c["master"] == master and regex.match(plain(n))]
        if len(matches) != 1:
            check.fail(f"macro plan {pattern}: {len(matches)} macros match")
            continue
        name = matches[0]
        planned.add(name)
        component = macros[name]
        turned = ORIENTATIONS.get(component["orient"], component["orient"])
        if turned != orientation:
            check.fail(f"macro {plain(name)} has orientation {turned}, the plan says {orientation}")
        box = box_of(component, masters)
        edge_gap = box[0] - core[0] if column == "west" else core[2] - box[2]
        if edge_gap > 0.06:
            check.fail(f"macro {plain(name)} stands {edge_gap:.3f} um off the {column} edge")
    for name in macros:
        if name not in planned:
            check.fail(f"macro {plain(name)} is not in the plan")

    # a partial blockage beside each pin edge keeps room for hold buffers
    halo = settings.number("macro_halo")
    width = settings.number("hold_room_width")
    for name, component in macros.items():
        box = box_of(component, masters)
        pins_east = ORIENTATIONS.get(component["orient"]) == "MY"
        found = False
        for blockage in blockages:
            near = blockage[0] - box[2] if pins_east else box[0] - blockage[2]
            if 0 <= near <= halo + 1.0 and blockage[1] <= box[1] + 1e-3 and blockage[3] >= box[3] - 1e-3 \
                    and abs((blockage[2] - blockage[0]) - width) < 1e-3:
                found = True
        if not found:
            check.fail(f"no hold room beside the pins of {plain(name)}")


def check_top_blocks(check, settings, design, macros, masters, stage):
    master = settings.list("block_grid")[0]
    blocks = {n: c for n, c in macros.items() if c["master"] == master}
    if len(blocks) != ENGINE_COLUMNS * ENGINE_ROWS:
        check.fail(f"{len(blocks)} blocks of {master}, the floorplan has {ENGINE_COLUMNS} x {ENGINE_ROWS}")
        return
    if settings.list("block_grid")[1:] != [str(ENGINE_COLUMNS), str(ENGINE_ROWS)]:
        check.fail(f"settings give a grid of {settings.get('block_grid')}")
    xs = sorted({round(c["x"], 3) for c in blocks.values()})
    ys = sorted({round(c["y"], 3) for c in blocks.values()})
    if len(xs) != ENGINE_COLUMNS or len(ys) != ENGINE_ROWS:
        check.fail(f"blocks stand in {len(xs)} columns and {len(ys)} rows")
        return
    width, height = masters[master]["size"]
    for name, component in blocks.items():
        turned = ORIENTATIONS.get(component["orient"], component["orient"])
        if turned != "R0":
            check.fail(f"block {plain(name)} has orientation {turned}, not R0")

    # engines 2c and 2c+1 share column c, the even one in the south row
    for index in range(ENGINE_COLUMNS * ENGINE_ROWS):
        pattern = glob_regex(settings.tcl.eval(f"format {{{settings.get('block_pattern')}}} {index}"))
        names = [n for n in blocks if pattern.match(plain(n))]
        if len(names) != 1:
            check.fail(f"block {index}: {len(names)} instances match")
            continue
        component = blocks[names[0]]
        column = xs.index(round(component["x"], 3))
        row = ys.index(round(component["y"], 3))
        if (column, row) != (index // ENGINE_ROWS, index % ENGINE_ROWS):
            check.fail(f"block {plain(names[0])} stands in column {column}, row {row}, "
                       f"not column {index // ENGINE_ROWS}, row {index % ENGINE_ROWS}")

    gaps = [xs[i + 1] - xs[i] - width for i in range(ENGINE_COLUMNS - 1)] + \
           [ys[i + 1] - ys[i] - height for i in range(ENGINE_ROWS - 1)]
    check.figure("channels_um", sorted(set(round(g, 3) for g in gaps)))
    for gap in gaps:
        if gap > CHANNEL_LIMIT + 1e-6 or gap < 0:
            check.fail(f"a channel between blocks is {gap:.3f} um, the limit is {CHANNEL_LIMIT}")
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.figure("aspect_ratio", round(ratio, 4))
    if abs(ratio - 2.0) > 0.001:
        check.fail(f"die is {ratio:.4f}:1, not 2:1")

    margins = {"west": xs[0] - die[0], "east": die[2] - xs[-1] - width, "north": die[3] - ys[-1] - height}
    check.figure("margins_um", {edge: round(value, 3) for edge, value in margins.items()})
    for edge, value in margins.items():
        if value < TOP_MARGIN - 1e-6:
            check.fail(f"the {edge} margin is {value:.3f} um, less than {TOP_MARGIN}")
    strip = ys[0] - die[1] - TOP_MARGIN
    check.figure("strip_um", round(strip, 3))
    least = settings.number("strip_height")
    if least < STRIP_RANGE[0]:
        check.fail(f"settings allow a strip of {least} um, the least is {STRIP_RANGE[0]}")
    if not least - 1e-6 <= strip <= STRIP_RANGE[1] + 1e-6:
        check.fail(f"the strip under the south row is {strip:.3f} um, not {least} to {STRIP_RANGE[1]}")

    # the top's own cells stay in the strip, out of the channels
    strip_top = ys[0] - settings.number("macro_halo")
    above = [n for n, c in design["components"].items()
             if masters[c["master"]]["class"] == "CORE" and c["y"] is not None and c["y"] >= strip_top]
    check.figure("cells_above_strip", len(above))
    if above and stage in LEGAL_STAGES:
        check.fail(f"{len(above)} cells stand above the strip, such as {plain(above[0])}")


def check_pins(check, settings, design):
    die = design["die"]
    ports = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    taken = set()
    for entry in settings.list("pin_plan"):
        edge, layer, pitch, center, patterns = settings.list(None, entry)
        for pattern in settings.list(None, patterns):
            names = expand(pattern, ports, taken)
            if not names:
                check.fail(f"pin plan {pattern} matches no port")
            for name in names:
                taken.add(name)
                pin = design["pins"][name]
                if pin["x"] is None:
                    check.fail(f"pin {name} is not placed")
                    continue
                side = {"south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3]),
                        "west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2])}[edge]
                if side > 0.5:
                    check.fail(f"pin {name} is not on the {edge} edge")
                if pin["layers"] != {layer}:
                    check.fail(f"pin {name} is on {sorted(pin['layers'])}, not {layer}")
        if center in taken and not re.fullmatch(r"[\d.]+", center):
            pin = design["pins"][center]
            middle = (die[0] + die[2]) / 2 if edge in ("south", "north") else (die[1] + die[3]) / 2
            place = pin["x"] if edge in ("south", "north") else pin["y"]
            if abs(place - middle) > float(pitch):
                check.fail(f"pin {center} stands {place - middle:.3f} um from the middle of its edge")
    for name in ports:
        if name not in taken:
            check.fail(f"pin {name} is not in the pin plan")
    keepouts = settings.tcl.eval("expr {[info exists ::pin_keepout] ? $::pin_keepout : {}}")
    for entry in settings.list(None, keepouts):
        edge, pitch, first, half = settings.list(None, entry)
        pitch, first, half = float(pitch), float(first), float(half)
        for name in ports:
            pin = design["pins"][name]
            if pin["x"] is None:
                continue
            along = pin["x"] - die[0] if edge in ("south", "north") else pin["y"] - die[1]
            offset = (along - first) % pitch
            if min(offset, pitch - offset) < half - 1e-6:
                check.fail(f"pin {name} stands {min(offset, pitch - offset):.3f} um from a strap window's center")
    supply = settings.get("supply_pin_layer")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] and pin["layers"] != {supply}:
            check.fail(f"supply pin {name} is on {sorted(pin['layers'])}, not {supply}")


def check_layers(check, settings, design, layers, level):
    signal_top, supply_top = LAYER_LIMITS[level]
    low, high = settings.list("routing_layers")
    if layers.index(high) > layers.index(signal_top):
        check.fail(f"settings route signals up to {high}, the limit is {signal_top}")
    for layer in design["signal_layers"]:
        if layers.index(layer) > layers.index(signal_top):
            check.fail(f"signal wires on {layer}")
    for name, pin in design["pins"].items():
        top_layer = supply_top if pin["use"] in ("POWER", "GROUND") else signal_top
        for layer in pin["layers"]:
            if layers.index(layer) > layers.index(top_layer):
                check.fail(f"pin {name} on {layer}, above {top_layer}")
    for layer in design["special_layers"]:
        if layers.index(layer) > layers.index(supply_top):
            check.fail(f"supply wires on {layer}, above {supply_top}")
    check.figure("supply_layers", sorted(design["special_layers"], key=layers.index))


class Netlist:
    """Drivers and loads of the placed design, for tracing chains and clocks."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(owner, pin)] = net
                master = masters[design["components"][owner]["master"]]
                if master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def is_scan_flop(self, instance):
        return self.master(instance).startswith("SDF")

    def is_repeater(self, instance):
        """A buffer or inverter: one signal input A and one output Y."""
        pins = self.masters[self.master(instance)]["pins"]
        signals = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
        return signals == {"A": "INPUT", "Y": "OUTPUT"}

    def reached(self, net):
        """Loads that a net reaches directly or through buffers and inverters."""
        found = []
        waiting = [net]
        visited = set()
        while waiting:
            net = waiting.pop()
            if net in visited:
                continue
            visited.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner != "PIN" and pin == "A" and self.is_repeater(owner):
                    waiting.append(self.pin_net.get((owner, "Y")))
                else:
                    found.append((owner, pin))
        return found

    def clock_root(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            owner, pin = self.driver[net]
            if owner == "PIN":
                return pin
            if self.master(owner).startswith("ICG"):
                net = self.pin_net.get((owner, "CLK"))
            elif self.is_repeater(owner):
                net = self.pin_net.get((owner, "A"))
            else:
                return None
        return None


def check_scan(check, settings, design, masters, stage):
    netlist = Netlist(design, masters)
    exclude = settings.list("scan_exclude")
    instances = design["components"]

    def excluded(name):
        return any(glob_regex(p).match(plain(name)) for p in exclude)

    flops = [n for n in instances if netlist.is_scan_flop(n)]
    plain_flops = [n for n in instances if re.match(r"(DFF|DHL|DLL|ASYNC)", netlist.master(n))]
    check.figure("scan_flops", len(flops))
    check.figure("unscanned_flops", len(plain_flops))
    for name in flops:
        if excluded(name):
            check.fail(f"synchronizer flop {plain(name)} is scanned")
    for name in plain_flops:
        if not excluded(name):
            check.fail(f"flop {plain(name)} is not scanned")
    if exclude and not any(excluded(n) for n in plain_flops):
        check.fail("no synchronizer flop matches the scan exclusions")

    # scan enable reaches every flop through a buffer tree
    enable = settings.get("scan_enable_port")
    widest = 0
    for name in flops:
        net = netlist.pin_net.get((name, "SE"))
        source = None
        for _ in range(64):
            if net is None:
                break
            widest = max(widest, len(netlist.loads[net]))
            owner, pin = netlist.driver.get(net, (None, None))
            if owner == "PIN":
                source = pin
                break
            net = netlist.pin_net.get((owner, "A")) if owner and netlist.is_repeater(owner) else None
        if source != enable:
            check.fail(f"SE of {plain(name)} does not come from {enable}")
            break
    check.figure("scan_enable_widest_fanout", widest)
    if stage in STITCHED_STAGES and widest > settings.number("scan_enable_fanout"):
        check.fail(f"a scan enable net drives {widest} pins, more than a buffer tree allows")

    if stage not in STITCHED_STAGES:
        return

    chains = int(settings.get("scan_chains"))
    scan_in = settings.get("scan_in_port")
    scan_out = settings.get("scan_out_port")
    width = len([p for p in design["pins"] if re.fullmatch(re.escape(scan_in) + r"\[\d+\]", p)])
    seen = set()
    lengths = collections.defaultdict(list)
    for bit in range(width - chains, width):
        net = design["pins"][f"{scan_in}[{bit}]"]["net"]
        members = []
        clocks = set()
        end = None
        for _ in range(len(flops) + 1):
            following = []
            for owner, pin in netlist.reached(net):
                if owner == "PIN" and pin.startswith(scan_out + "["):
                    end = pin
                elif owner != "PIN" and pin == "SI" and netlist.is_scan_flop(owner):
                    following.append(owner)
            if end or len(following) != 1:
                if len(following) > 1:
                    check.fail(f"chain {bit} forks after {len(members)} flops")
                break
            members.append(following[0])
            clocks.add(netlist.clock_root(following[0]))
            net = netlist.pin_net.get((following[0], "QN"))
        if end != f"{scan_out}[{bit}]":
            check.fail(f"chain {bit} from {scan_in}[{bit}] ends at {end or 'nothing'} after {len(members)} flops")
        if len(clocks) != 1 or None in clocks:
            check.fail(f"chain {bit} crosses clocks {sorted(str(c) for c in clocks)}")
        if members and excluded(members[-1]):
            check.fail(f"chain {bit} ends on synchronizer {plain(members[-1])}")
        for member in members:
            if member in seen:
                check.fail(f"{plain(member)} is in two chains")
            seen.add(member)
        lengths[next(iter(clocks)) if len(clocks) == 1 else "mixed"].append(len(members))
    check.figure("chain_lengths", {str(clock): values for clock, values in lengths.items()})
    for clock, values in lengths.items():
        if max(values) - min(values) > 1:
            check.fail(f"chains on {clock} are unbalanced: {values}")
    missing = [n for n in flops if n not in seen]
    if missing:
        check.fail(f"{len(missing)} scan flops are in no chain, such as {plain(missing[0])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--block-lef", default="")
    args = parser.parse_args()

    block_views = os.path.dirname(args.block_lef) if args.block_lef else ""
    settings = Settings(args.settings, args.platform, block_views)
    layers, masters = read_lef(settings.lef_files())
    design = read_def(args.def_file)
    if not design["components"]:
        raise ValueError(f"{args.def_file} has no components")

    check = Check()
    check_utilization(check, settings, design, masters, args.level, args.stage)
    check_macros(check, settings, design, masters, args.level, args.stage)
    check_pins(check, settings, design)
    check_layers(check, settings, design, layers, args.level)
    check_scan(check, settings, design, masters, args.stage)

    for name, value in check.figures.items():
        print(f"{name} {value}")
    for fault in check.faults:
        print(f"FAIL {fault}")
    print(f"{len(check.faults)} faults in {args.def_file}")
    return 1 if check.faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"check_floorplan: cannot run: {error!r}", file=sys.stderr)
        sys.exit(2)
