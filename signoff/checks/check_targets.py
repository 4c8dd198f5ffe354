#!/usr/bin/env python3
# =====================================================================
# check_targets.py: placed design against floorplan and scan targets
# =====================================================================

import argparse
import fnmatch
import re
import sys

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------

# Utilization is the standard-cell area over the free core area for the
# slice, and all cells and SRAMs of the block, the slices' own included,
# over the core for the top. The top's figure holds the block to its
# starting 53%. The slice's outline was fixed before clock gating cut its
# netlist by a third, so its range only bounds it for routing.
TARGETS = {
    "ha_slice": {
        "utilization":   (50.0, 72.0),       # 54% once clock gating shrank the netlist
        "top_layer":     "M6",
        "orientations":  {"fakeram_256x64": "FN"},
        "keep_out":      (2.16, 1.08),       # um beside and above macros
        "scan_chains":   5,
        "channel_max":   None,
        "aspect":        None,
    },
    "creuse_ha": {
        "utilization":   (48.0, 58.0),       # planned 53% over the core
        "top_layer":     "M7",
        "orientations":  {"fakeram_256x128": "FN", "ha_slice": "N"},
        "keep_out":      (6.48, 0.54),
        "scan_chains":   9,                  # eight clk chains and one reg_clk
        "slice_chains":  20,                 # through the slices' own ports
        "channel_max":   12.0,
        "aspect":        (1.2, 0.02),
    },
}

SCAN_CHAIN_MAX = 1600
ALLOWED_ORIENTATIONS = {"N", "FN"}           # R0 and MY
CENTRE_TOLERANCE = 2.0                       # um from the edge centre
EDGE_TOLERANCE = 1.0                         # um from the die edge
SLICE_COPIES = 4

# Pin sides. Each edge lists its groups from west to east (north and
# south) or from north to south (west); each entry is a list of name
# patterns, and a group marked "centre" must straddle the edge's centre.
PIN_SIDES = {
    "ha_slice": [
        ("north", "test",    ["scan_en", "test_mode", "scan_in", "scan_out",
                              "bist_start", "bist_done", "bist_fail"]),
        ("north", "inputs",  ["wake", "req_valid", "req_restart", "req", "req_credit",
                              "rsp_in_valid", "rsp_in"]),
        ("north", "centre",  ["clk", "rst"]),
        ("north", "outputs", ["verdict_valid", "verdict", "retire", "pool_status", "ready",
                              "parity_error", "fwd_valid", "fwd", "fwd_credit", "rsp_valid",
                              "rsp", "rsp_credit"]),
        ("south", "memory",  ["mem_req_valid", "mem_req", "mem_req_credit", "cpl_valid",
                              "cpl_tracker"]),
    ],
    "creuse_ha": [
        ("north", "inputs",  ["mesh_req_in_*", "mesh_rsp_in_*"]),
        ("north", "centre",  ["clk", "rst_n"]),
        ("north", "outputs", ["mesh_fwd_out_*", "mesh_rsp_out_*"]),
        ("south", "memory",  ["mc_*"]),
        ("west",  "register", ["reg_*", "scan_*", "test_mode", "bist_*"]),
    ],
}

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}


def read_lef(path, masters, sites):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error}")
    master = None
    site = None
    pin = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = Master(words[1])
            masters[words[1]] = master
        elif words[0] == "SITE" and master is None and len(words) == 2:
            site = words[1]
        elif words[0] == "END" and len(words) == 2:
            if master and words[1] == master.name:
                master = None
            elif site and words[1] == site:
                site = None
            elif pin and words[1] == pin:
                pin = None
        elif words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
            if master and pin is None:
                master.width, master.height = size
            elif site:
                sites[site] = size
        elif master and words[0] == "CLASS" and pin is None:
            master.kind = " ".join(words[1:]).rstrip(" ;")
        elif master and words[0] == "PIN":
            pin = words[1]
            master.pins[pin] = None
        elif master and pin and words[0] == "DIRECTION":
            master.pins[pin] = words[1]


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------
class Design:
    def __init__(self):
        self.name = None
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    design = Design()

    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no DESIGN line")
    design.name = match.group(1)
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS line")
    design.units = float(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not match:
        raise CheckError(f"{path}: no DIEAREA line")
    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) < 2:
        raise CheckError(f"{path}: DIEAREA cannot be parsed")
    xs = [x / design.units for x, _ in points]
    ys = [y / design.units for _, y in points]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    # Rows
    row_pattern = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)
    for site, x, y, count_x, count_y, step_x, step_y in row_pattern.findall(text):
        design.rows.append((site, float(x) / design.units, float(y) / design.units,
                            int(count_x), int(count_y),
                            float(step_x or 0) / design.units, float(step_y or 0) / design.units))
    if not design.rows:
        raise CheckError(f"{path}: no ROW lines")

    # Components
    place_pattern = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: component cannot be parsed: {statement[:80]}")
        place = place_pattern.search(statement)
        location = None
        if place:
            location = (float(place.group(2)) / design.units, float(place.group(3)) / design.units,
                        place.group(4))
        design.components[words[1]] = (words[2], location)

    # Pins
    for statement in section(text, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"{path}: pin cannot be parsed: {statement[:80]}")
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        place = place_pattern.search(statement)
        special = "+ SPECIAL" in statement or (use and use.group(1) in ("POWER", "GROUND"))
        location = None
        if place:
            location = (float(place.group(2)) / design.units, float(place.group(3)) / design.units)
        design.pins[words[1]] = {
            "direction": direction.group(1) if direction else None,
            "special": bool(special),
            "layer": layer.group(1) if layer else None,
            "location": location,
        }

    # Nets and the layers of their wiring
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    wiring = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
    for statement in section(text, "NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"{path}: net cannot be parsed: {statement[:80]}")
        head, _, routing = statement.partition("+")
        design.nets[words[1]] = connection.findall(head)
        if routing:
            design.wire_layers.update(wiring.findall(routing))
    return design


# ---------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------
def box_of(design, masters, instance):
    master_name, location = design.components[instance]
    master = masters[master_name]
    if location is None:
        return None
    x, y, orientation = location
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def row_boxes(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise CheckError(f"site {site} of the rows is in no LEF")
        site_width, site_height = sites[site]
        width = count_x * (step_x or site_width) if count_x > 1 else site_width
        height = count_y * (step_y or site_height) if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    return boxes


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
class Results:
    def __init__(self, level):
        self.level = level
        self.failed = []
        self.count = 0

    def report(self, name, passed, figure):
        self.count += 1
        print(f"{'PASS' if passed else 'FAIL'} {self.level} {name}: {figure}")
        if not passed:
            self.failed.append(name)


def is_macro(master):
    return master.kind is not None and master.kind.startswith("BLOCK")


def is_standard(master):
    return master.kind is not None and master.kind.startswith("CORE") and \
        not master.name.startswith(PHYSICAL_ONLY) and "WELLTAP" not in master.kind


def contents_area(design, masters):
    cell_area = 0.0
    macro_area = 0.0
    for master_name, _ in design.components.values():
        master = masters[master_name]
        if is_macro(master):
            macro_area += master.width * master.height
        elif is_standard(master):
            cell_area += master.width * master.height
    return cell_area, macro_area


def check_utilization(results, target, design, masters, sites, slice_design):
    rows = row_boxes(design, sites)
    macros = [box_of(design, masters, name) for name, (master, _) in design.components.items()
              if is_macro(masters[master])]
    boxes = rows + [box for box in macros if box]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area, macro_area = contents_area(design, masters)
    low, high = target["utilization"]
    if results.level == "ha_slice":
        utilization = 100.0 * cell_area / (core_area - macro_area)
        basis = "of free area"
    else:
        if slice_design is None:
            raise CheckError("the top's utilization needs the slice DEF (--slice-def)")
        abstract = masters.get("ha_slice")
        width = slice_design.die[2] - slice_design.die[0]
        height = slice_design.die[3] - slice_design.die[1]
        same = abstract is not None and abs(abstract.width - width) < 0.01 and abs(abstract.height - height) < 0.01
        results.report("slice abstract", same,
                       f"slice DEF {width:.3f} x {height:.3f} um, LEF "
                       + (f"{abstract.width:.3f} x {abstract.height:.3f} um" if abstract else "missing"))
        slice_cells, slice_macros = contents_area(slice_design, masters)
        top_macro_area = sum(masters[m].width * masters[m].height
                             for m, _ in design.components.values()
                             if is_macro(masters[m]) and m != "ha_slice")
        block_area = cell_area + top_macro_area + SLICE_COPIES * (slice_cells + slice_macros)
        utilization = 100.0 * block_area / core_area
        basis = "over the core"
    results.report("utilization", low <= utilization <= high,
                   f"{utilization:.1f}% {basis} (range {low:.0f} to {high:.0f}%)")


def check_orientations(results, target, design, masters):
    wanted = target["orientations"]
    found = {name: 0 for name in wanted}
    wrong = []
    for instance, (master_name, location) in design.components.items():
        if not is_macro(masters[master_name]):
            continue
        orientation = location[2] if location else "unplaced"
        if master_name in wanted:
            found[master_name] += 1
            if orientation != wanted[master_name]:
                wrong.append(f"{instance} {orientation}")
        elif orientation not in ALLOWED_ORIENTATIONS:
            wrong.append(f"{instance} {orientation}")
    missing = [name for name, count in found.items() if count == 0]
    counts = ", ".join(f"{count} {name}" for name, count in found.items())
    if missing:
        wrong.append("none of " + " ".join(missing))
    results.report("macro orientation", not wrong,
                   counts + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ", all as planned"))


def check_keep_outs(results, target, design, masters, sites):
    halo_x, halo_y = target["keep_out"]
    zones = []
    for instance, (master_name, _) in design.components.items():
        if is_macro(masters[master_name]):
            box = box_of(design, masters, instance)
            zones.append((instance, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    if not zones:
        raise CheckError("no macros for the keep-out check")

    # Rows cut at the halo, and no standard cell inside it
    rows_inside = sum(1 for row in row_boxes(design, sites) for _, zone in zones if overlap(row, zone))
    cells_inside = []
    for instance, (master_name, location) in design.components.items():
        master = masters[master_name]
        if is_macro(master) or location is None:
            continue
        box = box_of(design, masters, instance)
        for zone_name, zone in zones:
            if overlap(box, zone):
                cells_inside.append(f"{instance} by {zone_name}")
                break
    figure = (f"{len(zones)} macros, halo {halo_x} x {halo_y} um, "
              f"{rows_inside} rows and {len(cells_inside)} cells inside")
    if cells_inside:
        figure += f"; first {cells_inside[0]}"
    results.report("keep-outs", rows_inside == 0 and not cells_inside, figure)


def pin_side(design, location):
    x1, y1, x2, y2 = design.die
    x, y = location
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    side = min(distances, key=distances.get)
    return side if abs(distances[side]) <= EDGE_TOLERANCE else "inside"


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_pin_sides(results, design):
    rules = PIN_SIDES[results.level]
    x1, y1, x2, y2 = design.die
    centre = {"north": (x1 + x2) / 2, "south": (x1 + x2) / 2, "west": (y1 + y2) / 2, "east": (y1 + y2) / 2}
    groups = {}
    faults = []
    signal_pins = 0
    for pin, data in design.pins.items():
        if data["special"]:
            continue
        signal_pins += 1
        name = base_name(pin)
        rule = next((rule for rule in rules if any(fnmatch.fnmatchcase(name, p) for p in rule[2])), None)
        if rule is None:
            faults.append(f"{pin} has no rule")
            continue
        if data["location"] is None:
            faults.append(f"{pin} is not placed")
            continue
        side = pin_side(design, data["location"])
        if side != rule[0]:
            faults.append(f"{pin} on {side}, not {rule[0]}")
            continue
        along = data["location"][0] if side in ("north", "south") else data["location"][1]
        groups.setdefault((rule[0], rule[1]), []).append(along)

    # Groups in order along each edge, the centre group on the centre
    for side in ("north", "south", "west", "east"):
        ordered = [rule[1] for rule in rules if rule[0] == side and (side, rule[1]) in groups]
        for first, second in zip(ordered, ordered[1:]):
            if max(groups[(side, first)]) >= min(groups[(side, second)]):
                faults.append(f"{first} and {second} interleave on the {side} edge")
        if (side, "centre") in groups:
            spots = groups[(side, "centre")]
            if max(abs(spot - centre[side]) for spot in spots) > CENTRE_TOLERANCE:
                faults.append(f"clock pins over {CENTRE_TOLERANCE} um from the {side} centre")
        if results.level == "creuse_ha" and side == "north":
            if (side, "inputs") in groups and max(groups[(side, "inputs")]) >= centre[side]:
                faults.append("mesh inputs reach right of centre")
            if (side, "outputs") in groups and min(groups[(side, "outputs")]) <= centre[side]:
                faults.append("mesh outputs reach left of centre")
    missing = [rule[1] for rule in rules if (rule[0], rule[1]) not in groups]
    if missing:
        faults.append("no pins in " + " ".join(missing))
    figure = f"{signal_pins} signal pins"
    figure += f", {len(faults)} faults; first: {faults[0]}" if faults else " on their planned sides"
    results.report("pin sides", not faults, figure)


def check_channels(results, target, design, masters):
    slices = sorted((box_of(design, masters, name) for name, (m, _) in design.components.items()
                     if m == "ha_slice"), key=lambda box: box[0])
    if len(slices) != SLICE_COPIES or None in slices:
        raise CheckError(f"expected {SLICE_COPIES} placed ha_slice instances, found {len(slices)}")
    channels = [right[0] - left[2] for left, right in zip(slices, slices[1:])]
    one_row = len({round(box[1], 3) for box in slices}) == 1
    limit = target["channel_max"]
    figure = "channels " + ", ".join(f"{width:.2f}" for width in channels) + f" um (at most {limit})"
    if not one_row:
        figure += ", slices not in one row"
    results.report("slice channels", one_row and 0 <= min(channels) and max(channels) <= limit, figure)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise CheckError(f"layer {name} cannot be parsed")
    return int(match.group(1))


def read_config(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read config {path}: {error}")
    for line in lines:
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def check_layers(results, target, design, config):
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in config:
            raise CheckError(f"the config sets no {name}")
    bottom = layer_number(config["MIN_ROUTING_LAYER"])
    top = layer_number(config["MAX_ROUTING_LAYER"])
    limit = layer_number(target["top_layer"])
    faults = []
    if bottom < 1 or top > limit or bottom > top:
        faults.append(f"config M{bottom} to M{top}")
    pin_layers = {data["layer"] for data in design.pins.values() if not data["special"] and data["layer"]}
    high_pins = sorted(layer for layer in pin_layers if layer_number(layer) > limit)
    if high_pins:
        faults.append("pins on " + " ".join(high_pins))
    high_wires = sorted(layer for layer in design.wire_layers
                        if re.fullmatch(r"M\d+", layer) and layer_number(layer) > limit)
    if high_wires:
        faults.append("signal wires on " + " ".join(high_wires))
    wired = "unrouted" if not design.wire_layers else "wires up to M%d" % max(
        layer_number(layer) for layer in design.wire_layers if re.fullmatch(r"M\d+", layer))
    figure = f"config M{bottom} to M{top}, {wired} (limit M1 to {target['top_layer']})"
    if faults:
        figure += "; " + ", ".join(faults)
    results.report("routing layers", not faults, figure)


def check_aspect(results, target, design):
    ratio, tolerance = target["aspect"]
    x1, y1, x2, y2 = design.die
    aspect = (x2 - x1) / (y2 - y1)
    results.report("aspect ratio", abs(aspect / ratio - 1.0) <= tolerance,
                   f"{x2 - x1:.2f} x {y2 - y1:.2f} um, {aspect:.3f}:1 (target {ratio}:1 within {tolerance:.0%})")


# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    data = design.pins.get(pin)
                    if data and data["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in design.components:
                    raise CheckError(f"net {net} names unknown instance {instance}")
                direction = masters[design.components[instance][0]].pins.get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.masters[self.design.components[instance][0]]

    def inputs(self, instance):
        return [pin for pin, direction in self.master(instance).pins.items() if direction == "INPUT"]

    def source(self, instance, pin, through):
        """Driver of a pin, traced back through cells that pass the signal on."""
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            if net is None or net not in self.driver:
                return None
            instance, pin = self.driver[net]
            if instance == "PIN" or is_macro(self.master(instance)):
                return instance, pin
            follow = through(instance)
            if follow is None:
                return instance, pin
            pin = follow
        raise CheckError(f"tracing from {instance}/{pin} does not end")


def buffer_input(netlist):
    def through(instance):
        inputs = netlist.inputs(instance)
        return inputs[0] if len(inputs) == 1 else None
    return through


def clock_input(netlist):
    def through(instance):
        inputs = netlist.inputs(instance)
        if "CLK" in inputs:
            return "CLK"
        return inputs[0] if len(inputs) == 1 else None
    return through


def check_scan(results, target, design, masters):
    netlist = Netlist(design, masters)
    flops = [name for name, (master, _) in design.components.items()
             if "SI" in masters[master].pins and masters[master].pins["SI"] == "INPUT"]
    if not flops:
        results.report("scan chains", False, "no scan flops")
        return
    through_buffers = buffer_input(netlist)
    through_clock = clock_input(netlist)

    # Scan enables from scan_en, predecessors from SI
    bad_enable = [flop for flop in flops if netlist.source(flop, "SE", through_buffers) != ("PIN", "scan_en")]
    previous = {}
    for flop in flops:
        previous[flop] = netlist.source(flop, "SI", through_buffers)

    # Walk each chain back from its scan output
    outputs = sorted((pin for pin in design.pins if base_name(pin) == "scan_out"),
                     key=lambda pin: int(re.search(r"\[(\d+)\]", pin + "[0]").group(1)))
    if not outputs:
        raise CheckError("no scan_out pins")
    on_chain = set()
    lengths = []
    mixed = []
    broken = []
    roots = set()
    through_slice = 0
    for output in outputs:
        length = 0
        clocks = set()
        node = netlist.source("PIN", output, through_buffers)
        seen = set()
        while node is not None and node[0] != "PIN":
            instance, pin = node
            if instance in seen:
                broken.append(f"{output} loops at {instance}")
                break
            seen.add(instance)
            if is_macro(netlist.master(instance)):
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    broken.append(f"{output} meets {instance}/{pin}")
                    break
                through_slice += 1
                node = netlist.source(instance, f"scan_in[{match.group(1)}]", through_buffers)
                continue
            if instance not in previous:
                broken.append(f"{output} meets {instance}/{pin}")
                break
            length += 1
            on_chain.add(instance)
            clock = netlist.source(instance, "CLK", through_clock)
            clocks.add(clock[1] if clock and clock[0] == "PIN" else f"unknown {clock}")
            node = previous[instance]
        if node is None:
            broken.append(f"{output} has an open link")
        elif node[0] == "PIN" and base_name(node[1]) != "scan_in":
            broken.append(f"{output} starts at {node[1]}")
        if length:
            lengths.append(length)
        roots.update(clocks)
        if len(clocks) > 1:
            mixed.append(f"{output}: {' '.join(sorted(clocks))}")

    off_chain = len(flops) - len(on_chain)
    wanted = target["scan_chains"]
    wanted_through = target.get("slice_chains", 0)
    longest = max(lengths) if lengths else 0
    passed = (len(lengths) == wanted and through_slice == wanted_through and longest <= SCAN_CHAIN_MAX
              and not mixed and not broken and off_chain == 0 and not bad_enable)
    figure = (f"{len(lengths)} chains of {len(on_chain)} flops (planned {wanted}), longest {longest} "
              f"(at most {SCAN_CHAIN_MAX}), clocks {' '.join(sorted(roots)) or 'none'}")
    if wanted_through or through_slice:
        figure += f", {through_slice} through slices (planned {wanted_through})"
    if off_chain:
        figure += f", {off_chain} flops on no chain"
    if bad_enable:
        figure += f", {len(bad_enable)} SE not from scan_en"
    if mixed:
        figure += f", mixed clocks on {mixed[0]}"
    if broken:
        figure += f", {len(broken)} broken; first {broken[0]}"
    results.report("scan chains", passed, figure)


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, once each")
    parser.add_argument("--slice-def", help="placed slice DEF, for the top's utilization")
    arguments = parser.parse_args()

    results = Results(arguments.level)
    target = TARGETS[arguments.level]
    try:
        masters = {}
        sites = {}
        for lef in arguments.lef:
            read_lef(lef, masters, sites)
        config = read_config(arguments.config)
        design = read_def(arguments.def_file)
        if design.name != arguments.level:
            raise CheckError(f"{arguments.def_file} holds {design.name}, not {arguments.level}")
        slice_design = read_def(arguments.slice_def) if arguments.slice_def else None
        for checked in [design] + ([slice_design] if slice_design else []):
            unknown = sorted({m for m, _ in checked.components.values()
                              if m not in masters or masters[m].width is None})
            if unknown:
                raise CheckError(f"masters in no LEF: {' '.join(unknown[:5])}")

        check_utilization(results, target, design, masters, sites, slice_design)
        check_orientations(results, target, design, masters)
        check_keep_outs(results, target, design, masters, sites)
        check_pin_sides(results, design)
        if target["channel_max"] is not None:
            check_channels(results, target, design, masters)
        check_layers(results, target, design, config)
        if target["aspect"] is not None:
            check_aspect(results, target, design)
        check_scan(results, target, design, masters)
    except CheckError as error:
        print(f"FAIL check-targets {arguments.level}: {error}")
        return 1

    if results.failed:
        print(f"FAIL check-targets {arguments.level}: {len(results.failed)} of {results.count} targets missed "
              f"({', '.join(results.failed)})")
        return 1
    print(f"PASS check-targets {arguments.level}: {results.count} of {results.count} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
