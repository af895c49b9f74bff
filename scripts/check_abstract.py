#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py : LEF abstract against the routed layout
# ==============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_em import (TOKEN, CheckError, Tokens, number, need_file, read_def_components, read_def_pins,  # noqa: E402
                   read_def_sections, read_def_vias, read_special_nets, read_technology, tokenize, transform)

EPSILON = 1e-3
FULL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
STRAP_LAYER = "TopMetal2"
STRAP_CLEARANCE_UM = 5.0
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TAPS = {"north": 3, "south": 2}
TAP_MIN_WIDTH_UM = 4.0

# Edges and layers of the signal pins, first match wins
EDGES = [
    ("pix_in_*",   "west"),
    ("fb_out_*",   "west"),
    ("clk",        "west"),
    ("rst_n",      "west"),
    ("test_mode",  "west"),
    ("scan_*",     "west"),
    ("mbist_*",    "west"),
    ("pix_out_*",  "east"),
    ("fb_in_*",    "east"),
    ("ring_*",     "south"),
]
EDGE_LAYERS = {"west": {"Metal3", "Metal5"}, "east": {"Metal3", "Metal5"}, "south": {"Metal2", "Metal4"}}

OXIDES = ("OXIDE1", "OXIDE2", "OXIDE3", "OXIDE4")
ANTENNA_CELL_CLASS = "CORE ANTENNACELL"

# Antenna areas are sums of the kit's values, which carry at most five
# decimals, and the abstract states them to six.
AREA_TOLERANCE_UM2 = 1e-5


# ------------------------------------------------------------------------------
# Rectangles
# ------------------------------------------------------------------------------
def area(rect):
    return max(rect[2] - rect[0], 0.0) * max(rect[3] - rect[1], 0.0)


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]) > EPSILON) and (min(a[3], b[3]) - max(a[1], b[1]) > EPSILON)


def subtract(a, b):
    if not overlap(a, b):
        return [a]
    parts = []
    if b[1] > a[1]:
        parts.append((a[0], a[1], a[2], b[1]))
    if b[3] < a[3]:
        parts.append((a[0], b[3], a[2], a[3]))
    low, high = max(a[1], b[1]), min(a[3], b[3])
    if b[0] > a[0]:
        parts.append((a[0], low, b[0], high))
    if b[2] < a[2]:
        parts.append((b[2], low, a[2], high))
    return [part for part in parts if area(part) > EPSILON * EPSILON]


def uncovered(rect, covers):
    left = [rect]
    for cover in covers:
        left = [piece for part in left for piece in subtract(part, cover)]
        if not left:
            break
    return left


def touches(rect, die):
    edges = []
    if abs(rect[0] - die[0]) <= EPSILON:
        edges.append("west")
    if abs(rect[2] - die[2]) <= EPSILON:
        edges.append("east")
    if abs(rect[1] - die[1]) <= EPSILON:
        edges.append("south")
    if abs(rect[3] - die[3]) <= EPSILON:
        edges.append("north")
    return edges


def text(rect):
    return "(" + " ".join(f"{value:g}" for value in rect) + ")"


# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------
def read_abstract(path):
    need_file(path, "LEF abstract")
    with open(path) as stream:
        tokens = Tokens(tokenize(stream.read()), path)
    macros = {}
    while tokens.more():
        word = tokens.take()
        if word.upper() != "MACRO":
            continue
        name = tokens.take()
        macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": [], "unread": []}
        while not tokens.at_end(name):
            key = tokens.peek().upper()
            if key == "PIN":
                tokens.take()
                pin = tokens.take()
                macro["pins"][pin] = read_pin(tokens, pin, macro)
            elif key == "OBS":
                tokens.take()
                layer = None
                while tokens.peek().upper() != "END":
                    words = tokens.statement()
                    if words[0].upper() == "LAYER":
                        layer = words[1]
                    elif words[0].upper() == "RECT" and len(words) == 5:
                        macro["obstructions"].append((layer, rectangle(words[1:], path)))
                    else:
                        macro["unread"].append(f"OBS {' '.join(words[:3])}")
                tokens.take()
            else:
                words = tokens.statement()
                if words[0].upper() == "CLASS":
                    macro["class"] = " ".join(words[1:]).upper()
                elif words[0].upper() == "SIZE" and len(words) == 4:
                    macro["size"] = (number(words[1], path), number(words[3], path))
                elif words[0].upper() == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (number(words[1], path), number(words[2], path))
        tokens.position += 2
        macros[name] = macro
    return macros


def rectangle(words, where):
    values = [number(word, where) for word in words]
    return (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))


def read_pin(tokens, name, macro):
    pin = {"direction": None, "use": None, "ports": [], "gate": [], "diff": []}
    model = "OXIDE1"
    while not tokens.at_end(name):
        if tokens.peek().upper() == "PORT":
            tokens.take()
            port, layer = [], None
            while tokens.peek().upper() != "END":
                words = tokens.statement()
                if words[0].upper() == "LAYER":
                    layer = words[1]
                elif words[0].upper() == "RECT" and len(words) == 5 and layer is not None:
                    port.append((layer, rectangle(words[1:], tokens.source)))
                else:
                    macro["unread"].append(f"pin {name}: {' '.join(words[:3])}")
            tokens.take()
            pin["ports"].append(port)
            continue
        words = tokens.statement()
        key = words[0].upper() if words else ""
        if key == "DIRECTION" and len(words) == 2:
            pin["direction"] = words[1].upper()
        elif key == "USE" and len(words) == 2:
            pin["use"] = words[1].upper()
        elif key == "ANTENNAMODEL" and len(words) == 2 and words[1].upper() in OXIDES:
            model = words[1].upper()
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and antenna_value(words) is not None:
            entry = (antenna_value(words), words[3] if len(words) == 4 else None, model)
            pin["gate" if key == "ANTENNAGATEAREA" else "diff"].append(entry)
        else:
            macro["unread"].append(f"pin {name}: {' '.join(words[:5])}")
    tokens.position += 2
    return pin


def antenna_value(words):
    if len(words) not in (2, 4) or (len(words) == 4 and words[2].upper() != "LAYER"):
        return None
    try:
        value = float(words[1])
    except ValueError:
        return None
    return value if math.isfinite(value) and value >= 0 else None


# ------------------------------------------------------------------------------
# Antenna areas of the kit's cells and macros
# ------------------------------------------------------------------------------
# A pin may list its gate area once for each layer that reaches the gate
# (the SRAMs' A_BIST_EN: 1.43 um2 on Metal2, 27.17 on Metal3). The values
# grow with the layers, so the largest one is the pin's gate area.
def read_cell_antennas(path, cells):
    need_file(path, "cell LEF")
    with open(path) as stream:
        tokens = Tokens(tokenize(stream.read()), path)
    while tokens.more():
        key = tokens.take().upper()
        if key == "END" and tokens.peek().upper() == "LIBRARY":
            break
        if key == "MACRO":
            name = tokens.take()
            cell = {"class": None, "pins": {}, "source": path}
            while not tokens.at_end(name):
                word = tokens.peek().upper()
                if word == "PIN":
                    tokens.take()
                    pin = tokens.take()
                    cell["pins"][pin] = read_cell_pin(tokens, pin, f"{path}: {name}")
                elif word == "OBS":
                    while tokens.take().upper() != "END":
                        pass
                else:
                    words = tokens.statement()
                    if words and words[0].upper() == "CLASS":
                        cell["class"] = " ".join(words[1:]).upper()
            tokens.position += 2
            if name in cells:
                raise CheckError(f"cell {name} is defined in {cells[name]['source']} and in {path}")
            cells[name] = cell
        elif key in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            tokens.skip_block(tokens.take())
        elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(key)
        elif key == "BEGINEXT":
            while tokens.take().upper() != "ENDEXT":
                pass
        elif key != ";":
            while tokens.take() != ";":
                pass


def read_cell_pin(tokens, name, where):
    pin = {"use": None, "gate": 0.0, "diff": 0.0}
    model = "OXIDE1"
    while not tokens.at_end(name):
        if tokens.peek().upper() == "PORT":
            while tokens.take().upper() != "END":
                pass
            continue
        words = tokens.statement()
        key = words[0].upper() if words else ""
        if key == "USE" and len(words) == 2:
            pin["use"] = words[1].upper()
        elif key == "ANTENNAMODEL":
            model = words[1].upper() if len(words) == 2 else None
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            value = antenna_value(words)
            if value is None:
                raise CheckError(f"{where} pin {name}: '{' '.join(words)}' is not understood")
            if key == "ANTENNADIFFAREA":
                pin["diff"] = max(pin["diff"], value)
            elif model == "OXIDE1":
                pin["gate"] = max(pin["gate"], value)
            else:
                raise CheckError(f"{where} pin {name}: a gate area of model {model}, which this check does not read")
    tokens.position += 2
    return pin


# ------------------------------------------------------------------------------
# Connections of the routed DEF
# ------------------------------------------------------------------------------
# Only the connection list ahead of the first '+' of each net is tokenized.
# The routing behind it holds no semicolon until the net's end.
def read_def_nets(path):
    need_file(path, "DEF")
    nets, words, inside, routing, count = {}, [], False, False, None
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                if inside:
                    count = int(number(line.split()[1], path))
                continue
            if routing:
                routing = ";" not in line
                continue
            if line.startswith("END NETS"):
                if words:
                    raise CheckError(f"{path}: net '{' '.join(words[:2])}' has no closing semicolon")
                if len(nets) != count:
                    raise CheckError(f"{path}: {len(nets)} nets read, the NETS section announces {count}")
                return nets
            tokens = TOKEN.findall(line)
            for index, word in enumerate(tokens):
                if word in ("+", ";"):
                    add_def_net(nets, words, path)
                    words = []
                    routing = word == "+" and ";" not in tokens[index:]
                    if word == ";" and tokens[index + 1:]:
                        raise CheckError(f"{path}: a second statement follows a net on one line: {line.strip()[:80]}")
                    break
                words.append(word)
    raise CheckError(f"{path}: no NETS section or no END NETS")


def add_def_net(nets, words, path):
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"{path}: net statement '{' '.join(words[:6])}' is not understood")
    name, connections = words[1], words[2:]
    if len(connections) % 4:
        raise CheckError(f"{path}: connections of net {name} are not understood")
    net = {"pins": [], "terms": []}
    for index in range(0, len(connections), 4):
        opening, owner, pin, closing = connections[index:index + 4]
        if opening != "(" or closing != ")" or owner == "*":
            raise CheckError(f"{path}: connection '{' '.join(connections[index:index + 4])}' of net {name} "
                             f"is not understood")
        if owner == "PIN":
            net["pins"].append(pin)
        else:
            net["terms"].append((owner, pin))
    if name in nets:
        raise CheckError(f"{path}: net {name} appears twice")
    nets[name] = net


# ------------------------------------------------------------------------------
# Metal fill of the routed DEF
# ------------------------------------------------------------------------------
# Rectangles by layer, or None for a DEF without a FILLS section. The section
# is read line by line, as a filled layout holds about half a million fills.
def read_def_fills(path, scale):
    need_file(path, "DEF")
    fills, words, announced, statements, start = None, [], None, 0, 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if fills is None:
                if line.startswith("FILLS"):
                    fields = line.split()
                    if len(fields) != 3 or fields[0] != "FILLS" or fields[2] != ";":
                        raise CheckError(f"{path}:{line_number}: '{line.strip()[:80]}' is not understood")
                    announced = int(number(fields[1], path))
                    fills = {}
                continue
            if line.startswith("END FILLS"):
                if words:
                    raise CheckError(f"{path}:{start}: fill '{' '.join(words[:8])}' has no closing semicolon")
                if statements != announced:
                    raise CheckError(f"{path}: {statements} fill statements read, the FILLS section announces "
                                     f"{announced}")
                return fills
            for word in TOKEN.findall(line):
                if word != ";":
                    if not words:
                        start = line_number
                    words.append(word)
                    continue
                add_def_fill(fills, words, scale, f"{path}:{start}")
                statements += 1
                words = []
    if fills is not None:
        raise CheckError(f"{path}: the FILLS section has no END FILLS")
    return None


# A polygon is held to its bounding box, which is stricter than the polygon.
def add_def_fill(fills, words, scale, where):
    if len(words) < 3 or words[0] != "-" or words[1].upper() != "LAYER":
        raise CheckError(f"{where}: fill statement '{' '.join(words[:8])}' is not understood")
    layer, index = words[2], 3
    while index < len(words) and words[index] == "+":
        option = words[index + 1].upper() if index + 1 < len(words) else ""
        if option == "MASK" and index + 2 < len(words):
            index += 3
        elif option == "OPC":
            index += 2
        else:
            raise CheckError(f"{where}: fill option '{' '.join(words[index:index + 3])}' is not understood")
    shapes = []
    while index < len(words):
        kind = words[index].upper()
        index += 1
        points = []
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            points.append((number(words[index + 1], where) / scale, number(words[index + 2], where) / scale))
            index += 4
        if not (kind == "RECT" and len(points) == 2 or kind == "POLYGON" and len(points) >= 3):
            raise CheckError(f"{where}: fill '{' '.join(words[:12])}' is not understood")
        xs, ys = [x for x, _ in points], [y for _, y in points]
        shapes.append((min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise CheckError(f"{where}: fill on {layer} has no shape")
    fills.setdefault(layer, []).extend(shapes)


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------
def netlist_ports(path):
    need_file(path, "netlist")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(path) as stream:
        for line in stream:
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction.upper()
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        raise CheckError(f"{path}: no port declaration")
    return ports


def edge_of(name):
    for pattern, edge in EDGES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check(options, lines):
    errors = []
    technology = read_technology(options.tech_lef)
    macros = read_abstract(options.lef)
    if list(macros) != ["cce"]:
        raise CheckError(f"{options.lef}: macros {', '.join(macros) or 'none'}, expected cce alone")
    macro = macros["cce"]
    errors += [f"unread LEF statement {item}" for item in macro["unread"][:10]]

    sections, scale = read_def_sections(options.def_file)
    die = read_die(options.def_file)
    vias = read_def_vias(sections["VIAS"], scale, technology, options.def_file)
    placed = {}
    for pin in read_def_pins(sections["PINS"], scale, options.def_file):
        x, y, orientation = pin["placement"] or (0.0, 0.0, "N")
        shapes = [(layer, transform(rect, orientation, x, y)) for layer, rect in pin["shapes"]]
        placed.setdefault(pin["name"], []).append(shapes)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["class"] != "BLOCK":
        errors.append(f"CLASS {macro['class']}, not BLOCK")
    if macro["size"] is None or abs(macro["size"][0] - width) > EPSILON or abs(macro["size"][1] - height) > EPSILON:
        errors.append(f"SIZE {macro['size']} differs from the die {width:g} x {height:g}")
    lines.append(f"{'Outline':<22} {width:g} x {height:g} um, CLASS {macro['class']}")

    # Signal pins
    ports = netlist_ports(options.netlist)
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        errors.append(f"port {name} has no LEF pin")
    for name in sorted(set(signal) - set(ports)):
        errors.append(f"LEF pin {name} is no port of the netlist")
    by_edge = {}
    for name, pin in sorted(signal.items()):
        if name not in ports:
            continue
        if pin["direction"] != ports[name]:
            errors.append(f"pin {name} is {pin['direction']} in the LEF and {ports[name]} in the netlist")
        shapes = [shape for port in pin["ports"] for shape in port]
        if len(shapes) != 1:
            errors.append(f"pin {name} has {len(shapes)} shapes, expected one")
            continue
        layer, rect = shapes[0]
        if not same_shapes(placed.get(name), [[(layer, rect)]]):
            errors.append(f"pin {name} {layer} {text(rect)} is not where the DEF places it")
        edge = edge_of(name)
        if edge is None:
            errors.append(f"pin {name} belongs to no port group of this check")
            continue
        if edge not in touches(rect, die):
            errors.append(f"pin {name} {text(rect)} is not on the {edge} edge")
        if layer not in EDGE_LAYERS[edge]:
            errors.append(f"pin {name} is on {layer}, not on {' or '.join(sorted(EDGE_LAYERS[edge]))}")
        by_edge.setdefault(edge, {}).setdefault(layer, 0)
        by_edge[edge][layer] += 1
    lines.append(f"{'Signal pins':<22} {len(signal)} in the LEF, {len(ports)} ports in the netlist")
    for edge in ("west", "east", "south", "north"):
        counts = by_edge.get(edge, {})
        if counts:
            lines.append(f"{'  ' + edge:<22} " + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())))

    # Antenna areas
    errors += check_antennas(options, macro, signal, sections, scale, lines)

    # Supply taps
    tap_rects = []
    for net, use in SUPPLIES.items():
        pin = macro["pins"].get(net)
        if pin is None:
            errors.append(f"no pin {net}")
            continue
        if pin["use"] != use:
            errors.append(f"pin {net} has USE {pin['use']}, not {use}")
        edges = {}
        for port in pin["ports"]:
            if len(port) != 1 or port[0][0] != STRAP_LAYER:
                errors.append(f"pin {net} has a port that is not one {STRAP_LAYER} rectangle: {port}")
                continue
            rect = port[0][1]
            tap_rects.append(rect)
            sides = [side for side in touches(rect, die) if side in TAPS]
            if len(sides) != 1:
                errors.append(f"{net} tap {text(rect)} is not on the north or south edge")
                continue
            span = rect[2] - rect[0]
            if span < TAP_MIN_WIDTH_UM - EPSILON:
                errors.append(f"{net} tap {text(rect)} is {span:g} um wide, under {TAP_MIN_WIDTH_UM:g} um")
            edges.setdefault(sides[0], []).append(rect)
        for side, count in TAPS.items():
            found = len(edges.get(side, []))
            if found != count:
                errors.append(f"{net} has {found} taps on the {side} edge, expected {count}")
        lef_taps = sorted(rect for port in pin["ports"] for _, rect in port)
        def_taps = sorted(rect for port in placed.get(net, []) for _, rect in port)
        if not same_rects(lef_taps, def_taps):
            errors.append(f"{net} taps of the LEF differ from the DEF pins")
        lines.append(f"{net + ' taps':<22} " + ", ".join(
            f"{side} {len(edges.get(side, []))}" for side in TAPS) + f" on {STRAP_LAYER}")

    # Obstructions
    layers = {}
    for layer, rect in macro["obstructions"]:
        layers.setdefault(layer, []).append(rect)
    for layer in sorted(set(layers) - set(FULL_LAYERS) - {STRAP_LAYER}):
        errors.append(f"obstruction on {layer}, which this check does not expect")
    for layer in FULL_LAYERS:
        rects = layers.get(layer, [])
        if len(rects) != 1 or not same_rects(rects, [die]):
            errors.append(f"{layer} is not obstructed by exactly the die rectangle: {len(rects)} rectangles")
        lines.append(f"{'Obstruction ' + layer:<22} {len(rects)} rectangle{'s' if len(rects) != 1 else ''}"
                     + (", the whole die" if same_rects(rects, [die]) else ""))

    obstruction = layers.get(STRAP_LAYER, [])
    if not obstruction:
        errors.append(f"no obstruction on {STRAP_LAYER}")
    for rect in obstruction:
        for tap in tap_rects:
            if overlap(rect, tap):
                errors.append(f"{STRAP_LAYER} obstruction {text(rect)} covers the tap pin {text(tap)}")

    # Every TopMetal2 shape of the grid, grown by its clearance, must be
    # covered, apart from the tap pins themselves.
    special = read_special_nets(sections["SPECIALNETS"], scale, set(SUPPLIES), options.def_file)
    grid = []
    for net in SUPPLIES:
        if net not in special:
            errors.append(f"the DEF has no special net {net}")
            continue
        if special[net]["unread"]:
            errors.append(f"{net} has {special[net]['unread']} in its special wiring, which this check does not read")
        grid += [rect for layer, rect in special[net]["wires"] if layer == STRAP_LAYER]
        for name, x, y, orientation in special[net]["vias"]:
            via = vias.get(name) or technology["vias"].get(name)
            if via is None:
                errors.append(f"{net} places the unknown via {name}")
                continue
            grid += [transform(rect, orientation, x, y) for layer, rect in via["shapes"] if layer == STRAP_LAYER]
    if not grid:
        errors.append(f"the DEF has no {STRAP_LAYER} grid shape")
    open_area, open_shapes = 0.0, 0
    for rect in grid:
        if any(uncovered(rect, [tap]) == [] for tap in tap_rects):
            continue
        grown = (max(rect[0] - STRAP_CLEARANCE_UM, die[0]), max(rect[1] - STRAP_CLEARANCE_UM, die[1]),
                 min(rect[2] + STRAP_CLEARANCE_UM, die[2]), min(rect[3] + STRAP_CLEARANCE_UM, die[3]))
        left = [piece for part in uncovered(grown, obstruction) for piece in uncovered(part, tap_rects)]
        if left:
            open_shapes += 1
            open_area += sum(area(piece) for piece in left)
            if open_shapes <= 5:
                errors.append(f"{STRAP_LAYER} grid shape {text(rect)} is not obstructed {STRAP_CLEARANCE_UM:g} um "
                              f"around it, first gap {text(left[0])}")
    free = width * height - covered_area(obstruction, die)
    lines.append(f"{'Obstruction ' + STRAP_LAYER:<22} {len(obstruction)} rectangles over {len(grid)} grid shapes, "
                 f"{free / (width * height):.1%} of the die free")
    if open_shapes > 5:
        errors.append(f"and {open_shapes - 5} more {STRAP_LAYER} grid shapes without their clearance")

    # Metal fill
    # Every fill shape must lie under the obstruction of its layer. On
    # TopMetal2 that also keeps the tap pins clear of fill, as the obstruction
    # leaves them open.
    fills = read_def_fills(options.def_file, scale)
    if fills is None:
        lines.append(f"{'Fill':<22} none, the DEF has no FILLS section")
        return errors
    if not fills:
        lines.append(f"{'Fill':<22} none, the FILLS section is empty")
    order = FULL_LAYERS + [STRAP_LAYER]
    for layer in sorted(fills, key=lambda name: (order.index(name) if name in order else len(order), name)):
        rects = fills[layer]
        covers = layers.get(layer, [])
        outside = [rect for rect in rects if uncovered(rect, covers)]
        for rect in outside[:5]:
            errors.append(f"{layer} fill {text(rect)} is not inside the obstruction, "
                          f"first gap {text(uncovered(rect, covers)[0])}")
        if len(outside) > 5:
            errors.append(f"and {len(outside) - 5} more {layer} fill shapes outside the obstruction")
        lines.append(f"{'Fill ' + layer:<22} {len(rects)} rectangles, "
                     + (f"{len(outside)} outside the obstruction" if outside else "all inside the obstruction"))
    return errors


def check_antennas(options, macro, signal, sections, scale, lines):
    errors = []
    cells = {}
    for path in options.cell_lef:
        read_cell_antennas(path, cells)
    masters = {name: entry["master"] for name, entry in
               read_def_components(sections["COMPONENTS"], scale, options.def_file).items()}
    nets = read_def_nets(options.def_file)
    pin_net = {}
    for net_name, net in nets.items():
        for pin in net["pins"]:
            if pin in pin_net:
                errors.append(f"pin {pin} is on the nets {pin_net[pin]} and {net_name}")
            pin_net[pin] = net_name
    declared = {pin["name"]: pin["net"] for pin in read_def_pins(sections["PINS"], scale, options.def_file)}

    for name, pin in macro["pins"].items():
        if name not in signal and (pin["gate"] or pin["diff"]):
            errors.append(f"supply pin {name} carries antenna areas")

    # Expected areas from the DEF and the cell LEFs
    expected = {}
    for name in sorted(signal):
        net_name = pin_net.get(name)
        if net_name != declared.get(name):
            errors.append(f"pin {name} is on net {net_name} in NETS and on {declared.get(name)} in PINS")
        if net_name is None:
            expected[name] = (0.0, 0.0, 0)
            continue
        net = nets[net_name]
        if len(net["pins"]) > 1:
            errors.append(f"net {net_name} joins the pins {', '.join(sorted(net['pins']))}, "
                          f"which this check does not expect")
        gate, diff, diodes = 0.0, 0.0, 0
        for instance, term in net["terms"]:
            master = masters.get(instance)
            if master is None:
                errors.append(f"net {net_name} names the component {instance}, which the DEF does not place")
                continue
            cell = cells.get(master)
            if cell is None:
                errors.append(f"{instance} is a {master}, which no cell LEF defines")
                continue
            cell_pin = cell["pins"].get(term)
            if cell_pin is None:
                errors.append(f"{instance} ({master}) has no pin {term}")
                continue
            if cell_pin["use"] in ("POWER", "GROUND"):
                errors.append(f"signal net {net_name} reaches the supply pin {instance}/{term}")
            gate += cell_pin["gate"]
            diff += cell_pin["diff"]
            diodes += cell["class"] == ANTENNA_CELL_CLASS
        expected[name] = (gate, diff, diodes)

    # Stated areas against them
    wrong = []
    for name, pin in sorted(signal.items()):
        layers = {layer for port in pin["ports"] for layer, _ in port}
        for kind in ("gate", "diff"):
            statement = "ANTENNAGATEAREA" if kind == "gate" else "ANTENNADIFFAREA"
            entries = pin[kind]
            if len(entries) != 1:
                errors.append(f"pin {name} has {len(entries)} {statement} statements, expected one")
                continue
            value, layer, model = entries[0]
            if kind == "gate" and model != "OXIDE1":
                errors.append(f"pin {name} states its gate area under {model}, not OXIDE1")
            if layer is not None and layer not in layers:
                errors.append(f"pin {name} states {statement} on {layer}, but its shapes are on {', '.join(sorted(layers))}")
            if name not in expected:
                continue
            wanted = expected[name][0 if kind == "gate" else 1]
            if abs(value - wanted) > AREA_TOLERANCE_UM2:
                wrong.append(f"pin {name} {statement} {value:g}, the layout gives {wanted:.6f} um2")
    errors += wrong[:10]
    if len(wrong) > 10:
        errors.append(f"and {len(wrong) - 10} more pins with a wrong antenna area")

    inputs = [name for name in expected if signal[name]["direction"] == "INPUT"]
    outputs = [name for name in expected if signal[name]["direction"] == "OUTPUT"]
    with_diode = sum(1 for value in expected.values() if value[2])
    lines.append(f"{'Antenna areas':<22} {len(expected)} pins against {len(nets)} nets of the DEF, "
                 f"within {AREA_TOLERANCE_UM2:g} um2")
    lines.append(f"{'  with a diode':<22} {with_diode} pins")
    if inputs:
        top = max(inputs, key=lambda key: expected[key][0])
        lines.append(f"{'  input gate':<22} {min(expected[key][0] for key in inputs):.4f} to "
                     f"{expected[top][0]:.4f} um2, largest on {top}")
    if outputs:
        low = min(outputs, key=lambda key: expected[key][1])
        high = max(outputs, key=lambda key: expected[key][1])
        lines.append(f"{'  output diffusion':<22} {expected[low][1]:.4f} um2 on {low} to "
                     f"{expected[high][1]:.4f} um2 on {high}")
    return errors


def covered_area(rects, die):
    # Area of the union, on a grid of the rectangles' own edges
    xs = sorted({die[0], die[2]} | {value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({die[1], die[3]} | {value for rect in rects for value in (rect[1], rect[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects):
                total += (x1 - x0) * (y1 - y0)
    return total


def same_rects(first, second):
    return len(first) == len(second) and all(
        all(abs(a - b) <= EPSILON for a, b in zip(one, other)) for one, other in zip(sorted(first), sorted(second)))


def same_shapes(first, second):
    if first is None or len(first) != len(second):
        return False
    return all(len(a) == len(b) and all(x[0] == y[0] and same_rects([x[1]], [y[1]]) for x, y in zip(a, b))
               for a, b in zip(first, second))


def read_die(path):
    values, scale = [], None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = number(line.split()[3], path)
            elif line.startswith("DIEAREA"):
                values = [number(word, path) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
            elif line.startswith("COMPONENTS"):
                break
    if len(values) != 4 or not scale:
        raise CheckError(f"{path}: no UNITS or no rectangular DIEAREA")
    return tuple(value / scale for value in values)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="LEF abstract against the routed layout.")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
    parser.add_argument("--netlist", required=True, help="netlist of the same database, for the port list")
    parser.add_argument("--tech-lef", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", action="append", required=True,
                        help="LEF of the standard cells or of a macro, once for each file")
    options = parser.parse_args()

    lines = [f"Abstract {options.lef}", f"Layout   {options.def_file}", ""]
    try:
        errors = check(options, lines)
    except Exception as error:
        if not isinstance(error, CheckError):
            traceback.print_exc()
            error = f"internal error, {type(error).__name__}: {error}"
        errors = [str(error)]
    lines.append("")
    lines += [f"ERROR {error}" for error in errors[:30]]
    if len(errors) > 30:
        lines.append(f"ERROR and {len(errors) - 30} more")
    lines.append(f"FAIL abstract: {len(errors)} errors" if errors else "PASS abstract")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
