# Layout and supply pictures

import argparse
import csv
import math
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay


def say(message):
    print(message, flush=True)


def fail(message):
    sys.exit(f"FAIL picture: {message}")


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    try:
        with open(path) as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {what} {path}: {error}")


# Read the kit and partition views

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path, "LEF file").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                sizes[macro] = [0.0, 0.0, "", {}]
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                sizes[macro][3][pin] = ["", "SIGNAL"]
            elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                sizes[macro][3][pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "CLASS" and not sizes[macro][2]:
                sizes[macro][2] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro][0] = float(words[1])
                sizes[macro][1] = float(words[3])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        fail(f"no macros in the LEF files {' '.join(paths)}")
    return sizes


# Read a placed and routed DEF, without its signal nets

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def turn(orient, dx, dy):
    a, b, c, d = ORIENTATIONS[orient]
    return a * dx + b * dy, c * dx + d * dy


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def statements(file, end):
    words = []
    for line in file:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"{file.name} ends before {end}")


def read_def(path, lef_sizes, wanted=("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    layout = {"units": 1000, "die": None, "design": "", "components": [], "pins": [],
              "blockages": [], "wires": [], "nets": [], "sections": set()}
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "DESIGN":
                    layout["design"] = words[1]
                elif key == "UNITS":
                    layout["units"] = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]),
                                     max(numbers[1::2]))
                elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) > 1:
                    layout["sections"].add(key)
                    reader = {"COMPONENTS": read_components, "PINS": read_pins, "BLOCKAGES": read_blockages,
                              "SPECIALNETS": read_special_nets, "NETS": read_nets}.get(key)
                    if key in wanted and reader:
                        reader(statements(file, "END " + key), layout, lef_sizes)
                    else:
                        for _ in statements(file, "END " + key):
                            pass
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        fail(f"cannot read the DEF file {path}: {error}")
    if layout["die"] is None:
        fail(f"{path} has no DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        if section in wanted and section not in layout["sections"]:
            fail(f"{path} has no {section} section")
    return layout


def read_components(items, layout, lef_sizes):
    units = layout["units"]
    for words in items:
        name, master = words[1], words[2]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED" if "PLACED" in words else "FIXED")
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        else:
            continue
        if master not in lef_sizes:
            fail(f"no LEF view of {master}, placed as {name}")
        width, height, kind = lef_sizes[master][:3]
        box = placed_box(x, y, orient, round(width * units), round(height * units))
        layout["components"].append({"name": name, "master": master, "class": kind, "orient": orient, "box": box})


def read_pins(items, layout, lef_sizes):
    for words in items:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        rects, at, orient = [], None, "N"
        for index, word in enumerate(words):
            if word == "LAYER":
                numbers = [int(words[index + n]) for n in (3, 4, 7, 8)]
                rects.append((words[index + 1], numbers))
            elif word in ("PLACED", "FIXED"):
                at = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        if at is None or not rects:
            continue
        for layer, (x1, y1, x2, y2) in rects:
            ax, ay = turn(orient, x1, y1)
            bx, by = turn(orient, x2, y2)
            box = (at[0] + min(ax, bx), at[1] + min(ay, by), at[0] + max(ax, bx), at[1] + max(ay, by))
            layout["pins"].append({"name": name, "layer": layer, "box": box})


def read_blockages(items, layout, lef_sizes):
    for words in items:
        if "RECT" not in words:
            continue
        at = words.index("RECT")
        x1, y1, x2, y2 = (int(words[at + n]) for n in (2, 3, 6, 7))
        kind = "placement" if words[1] == "PLACEMENT" else words[2]
        layout["blockages"].append({"kind": kind, "box": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})


def read_special_nets(items, layout, lef_sizes):
    for words in items:
        net = words[1]
        starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
        for begin, end in zip(starts, starts[1:] + [len(words)]):
            segment = words[begin:end]
            if len(segment) < 3 or not segment[2].isdigit():
                continue
            layer, width = segment[1], int(segment[2])
            shape = segment[segment.index("SHAPE") + 1] if "SHAPE" in segment else ""
            points = []
            for index, word in enumerate(segment):
                if word == "(" and index + 2 < len(segment):
                    last = points[-1] if points else (0, 0)
                    x, y = segment[index + 1], segment[index + 2]
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if width == 0 or len(points) < 2:
                continue
            half = width // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                       max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
                layout["wires"].append({"net": net, "layer": layer, "width": width, "shape": shape, "box": box})


def read_nets(items, layout, lef_sizes):
    for words in items:
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        end = next((index for index, word in enumerate(words) if word == "+"), len(words))
        pins = []
        for index in range(2, end - 3):
            if words[index] == "(" and words[index + 3] == ")":
                pins.append((words[index + 1], words[index + 2]))
        layout["nets"].append((words[1], use, pins))


# Drawing on a KLayout view

def hex_color(text):
    return int(text.lstrip("#"), 16)


def blend(color, weight, other="#ffffff"):
    a, b = hex_color(color), hex_color(other)
    channels = [round(((a >> s) & 255) * weight + ((b >> s) & 255) * (1 - weight)) for s in (16, 8, 0)]
    return "#%02x%02x%02x" % tuple(channels)


# Each style is a layer of its own, and later styles are drawn over earlier ones.
class Canvas:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = []
        self.layers = {}

    def style(self, name, fill, frame=None, pattern=0):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.styles) + 1, 0)
            self.styles.append((name, fill, frame or fill, pattern))
        return name

    def box(self, style, box):
        x1, y1, x2, y2 = (round(value) for value in box)
        self.cell.shapes(self.layers[style]).insert(db.Box(x1, y1, x2, y2))

    def line(self, style, points, width):
        width = max(1, round(width))
        path = db.Path([db.Point(round(x), round(y)) for x, y in points], width, width // 2, width // 2)
        self.cell.shapes(self.layers[style]).insert(path)

    def text(self, style, string, x, y, size, rotate=False, halign="left", valign="bottom", bold=0):
        aligns = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight,
                  "bottom": db.VAlign.VAlignBottom, "middle": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}
        offsets = [(0, 0)] + [(bold * dx, bold * dy) for dx, dy in ((1, 0), (0, 1), (1, 1))] if bold else [(0, 0)]
        for dx, dy in offsets:
            text = db.Text(string, db.Trans(1 if rotate else 0, False, round(x + dx), round(y + dy)))
            text.size = max(1, round(size))
            text.halign = aligns[halign]
            text.valign = aligns[valign]
            self.cell.shapes(self.layers[style]).insert(text)

    def save(self, path, area, width, height):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                           ("text-font", "2"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                           ("default-text-size", "0.1"), ("no-stipple", "false")):
            view.set_config(key, value)
        view.clear_layers()
        for index, (name, fill, frame, pattern) in enumerate(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{index + 1}/0@1"
            node.name = name
            node.fill_color = hex_color(fill)
            node.frame_color = hex_color(frame)
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        micron = self.layout.dbu
        target = db.DBox(area[0] * micron, area[1] * micron, area[2] * micron, area[3] * micron)
        view.save_image_with_options(path, width, height, 1, 2, 0, target, False)


def text_width(string, size):
    return 0.92 * size * len(string)


# Names and colours

PALETTE = ["#edc948", "#bcbd22", "#59a14f", "#76b7b2", "#b07aa1", "#ff9da7", "#17becf", "#9c755f",
           "#4e79a7", "#8c6d31", "#637939", "#7b4173", "#393b79"]
MACRO_COLORS = ["#e15759", "#f28e2b", "#d37295", "#b6992d"]
PIN_COLORS = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22",
              "#ff7f0e", "#6b6ecf", "#393b79", "#637939"]
KIND_COLORS = {"clock_tree": "#000000", "scan_enable": "#1f9e89", "hold": "#a8a8a8", "port": "#c9a66b",
               "repair": "#6e6e6e", "change": "#d62728", "tie": "#d2d2d2", "spare": "#ff5a00"}
OTHER_COLOR = "#ff00ff"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|FILL|TAP)", re.IGNORECASE)


def memory_tag(name):
    parts = name.replace("\\", "").split(".")
    bank = next((re.search(r"\[(\d+)\]", part).group(1) for part in parts if re.fullmatch(r"g_\w+\[\d+\]", part)), "")
    plain = [part for part in parts if not re.fullmatch(r"g_\w+\[\d+\]", part)
             and part not in ("u_macro", "u_memory", "u_bank")]
    word = plain[-1][2:] if plain and plain[-1].startswith("u_") else (plain[-1] if plain else name)
    return f"{word} {bank}".strip()


def pin_group(name):
    words = re.sub(r"\[.*", "", name).split("_")
    if re.fullmatch(r"p\d+", words[0]) and len(words) > 2:
        return words[0], f"{words[0]} {words[1]}"
    return words[0], words[0]


def is_block(component):
    return component["class"].startswith("BLOCK")


def is_physical(component):
    return bool(PHYSICAL.match(component["master"])) or "SPACER" in component["class"] \
        or "WELLTAP" in component["class"] or component["name"].startswith("PHY_")


# Units and the cells that the flow adds

# Units of each level by module, as in the specification under Sizing, Cells by unit. The
# event queue is drawn apart from the watermark.
UNITS = {
    "voq_pipe": [
        ("input buffers", ["voq_input_buffer"]),
        ("arbiter and credits", ["voq_arbiter"]),
        ("state pipeline and forwarding", ["voq_state"]),
        ("WRED and average", ["voq_wred"]),
        ("admission", ["voq_admission"]),
        ("result queue", ["voq_result_queue"]),
        ("watermark", ["voq_watermark"]),
        ("event queue", ["voq_event_queue"]),
        ("pending bits and refresh scan", ["voq_pending"]),
        ("profile write path", ["voq_profile_write"]),
        ("memory wrappers", ["sram_128x64_1r1w", "sram_32x46_1r1w"]),
        ("reset and clock cells", ["reset_sync", "sync_2ff", "clock_gate"]),
        ("partition glue", ["voq_pipe"]),
    ],
    "voq_engine": [
        ("status merge", ["status_merge"]),
        ("status table", ["status_bank"]),
        ("event skid buffers", ["event_skid"]),
        ("packer", ["fs_packer"]),
        ("pool counters", ["pool_counters"]),
        ("AHB registers", ["ahb_regs"]),
        ("configuration bridge", ["cfg_bridge"]),
        ("memory wrappers", ["sram_128x64_1r1w"]),
        ("reset and clock cells", ["reset_sync", "sync_2ff", "clock_gate"]),
        ("top glue", ["voq_engine"]),
    ],
}

# Units whose registers vote for the module around them
SERVING = ("memory wrappers", "reset and clock cells")

# Added cells, with the kinds and names of scripts/cell_kinds.tcl
FLOW_KINDS = [("clock_tree", "clock tree buffers and inverters"), ("scan_enable", "scan enable tree buffers"),
              ("hold", "hold buffers"),
              ("port", "port buffers"), ("repair", "repair buffers"), ("change", "change-list buffers"),
              ("tie", "tie cells"), ("spare", "spare cells")]

# Logic levels searched for registers
REACH = 4

# Scan pins, left out of the connectivity
TEST_PINS = ("SI", "SE")


def plain(name):
    return name.replace("\\", "")


def read_hierarchy(paths):
    bodies = {}
    for path in paths:
        text = read_text(path, "RTL file")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for part in re.split(r"\bendmodule\b", text):
            header = re.search(r"\bmodule\s+(\w+)", part)
            if header:
                bodies[header.group(1)] = part[header.end():]
    if not bodies:
        fail(f"no modules in the RTL files {' '.join(paths)}")

    # Find each instance of a module by its module name, past any parameters
    names = "|".join(sorted(bodies, key=len, reverse=True))
    parameters = r"#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*"
    pattern = re.compile(rf"(?<![\w$.])({names})\s*(?:{parameters})?(\w+)\s*\(")
    return {module: {instance: child for child, instance in pattern.findall(body)}
            for module, body in bodies.items()}


def read_synthesized(path):
    text = read_text(path, "synthesized netlist")
    contents = {}
    module = None
    for line in text.splitlines():
        header = re.match(r"\s*module\s+([\w$]+)", line)
        if header:
            module = header.group(1)
            contents[module] = []
        elif re.match(r"\s*endmodule", line):
            module = None
        elif module:
            cell = re.match(r"\s*([A-Za-z_][\w$]*)\s+\\?([^\s(]+)\s*\($", line)
            if cell and cell.group(1) not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
                contents[module].append((cell.group(1), cell.group(2)))
    return contents


def synthesized_names(contents, top, path):
    if top not in contents:
        fail(f"{path} holds no module {top}")

    # Flatten the kept modules into the names that the layout gives their cells
    names = set()
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for cell, name in contents[module]:
            if cell in contents:
                pending.append((cell, f"{prefix}{name}/"))
            else:
                names.add(prefix + name)
    if not names:
        fail(f"{path} holds no cells of {top}")
    return names


def unit_table(design, hierarchy, blocks):
    if design not in UNITS:
        fail(f"no units are known for {design}")
    if design not in hierarchy:
        fail(f"the RTL holds no module {design}")
    units = {module: unit for unit, modules in UNITS[design] for module in modules}

    # Check that every module under the level, partitions apart, belongs to a unit
    pending = [design]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen or (module in blocks and module != design):
            continue
        seen.add(module)
        if module not in units:
            fail(f"module {module} under {design} belongs to no unit")
        pending.extend(child for child in hierarchy[module].values() if child in hierarchy)

    # Fail on a unit module missing from the RTL, since its cells would go to the module around it
    for module in units:
        if module not in seen:
            fail(f"module {module} of unit {units[module]} is not under {design} in the RTL")
    return units


def module_path(name, design, hierarchy):
    modules = [design]
    for part in re.split(r"[./]", plain(name))[:-1]:
        child = hierarchy[modules[-1]].get(part)
        if child in hierarchy:
            modules.append(child)
    return modules


def flow_kind(component, leaf, inserted, drives_clock):
    master = component["master"]
    buffer = re.match(r"(BUF|INV|CKINV)", master)
    if re.fullmatch(r"spare_\d+_\w+", leaf):
        return "spare"
    if re.match(r"TIE(HI|LO)", master):
        return "tie"
    if not inserted:
        return None
    if buffer and drives_clock and re.match(r"(clkbuf_|memory_clock_buffer_)", leaf):
        return "clock_tree"
    if master.startswith("BUF") and re.fullmatch(r"scan_enable_(port_buffer|(group|trunk|branch)_\d+)", leaf):
        return "scan_enable"
    if master.startswith("BUF") and re.fullmatch(r"hold\d+", leaf):
        return "hold"
    if master.startswith("BUF") and re.fullmatch(r"(input|output)\d+", leaf):
        return "port"
    if buffer and re.fullmatch(r"(rebuffer|split|wire|max_cap|load_slew|max_length)\d+", leaf):
        return "repair"
    if master.startswith("BUF") and re.fullmatch(r"(eco_buffer(_?\d+)?|eco_branch_buffer_\d+)", leaf):
        return "change"
    return None


def attribute(layout, sizes, hierarchy, synthesized, partition_masters):
    design = layout["design"]
    units = unit_table(design, hierarchy, partition_masters)
    components = [component for component in layout["components"] if not is_physical(component)]
    index = {component["name"]: number for number, component in enumerate(components)}

    # Connect the cells, without clock nets and scan pins
    sinks = [[] for _ in components]
    drivers = [[] for _ in components]
    drives_clock = set()
    for net, use, pins in layout["nets"]:
        source, loads = [], []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in index:
                fail(f"net {net} names {instance}, which the layout lacks")
            master = components[index[instance]]["master"]
            if pin not in sizes[master][3]:
                fail(f"net {net} names pin {pin} of {instance}, which {master} lacks")
            direction, pin_use = sizes[master][3][pin]
            if direction == "OUTPUT":
                source.append(index[instance])
            elif direction == "INPUT" and pin not in TEST_PINS and pin_use != "CLOCK":
                loads.append(index[instance])
        if use == "CLOCK":
            drives_clock.update(source)
            continue
        for driver in source:
            sinks[driver].extend(loads)
        for load in loads:
            drivers[load].extend(source)

    # Sort the cells: named cells by their name, added cells by kind, the rest by connectivity
    entries = [None] * len(components)
    votes = [None] * len(components)
    unnamed = []
    for number, component in enumerate(components):
        name = plain(component["name"])
        if component["master"] in partition_masters:
            continue
        modules = module_path(name, design, hierarchy)
        first = re.split(r"[./]", name)[0]
        if first != name and first not in hierarchy[design]:
            fail(f"{name} is named after {first}, which is no instance of {design} in the RTL")
        inserted = name not in synthesized
        kind = flow_kind(component, name.split("/")[-1], inserted, number in drives_clock)
        register = re.match(r"(SDF|DFF|ICG)", component["master"]) or is_block(component)
        if kind:
            entries[number] = ("kind", kind)
        elif len(modules) > 1 or register:
            entries[number] = ("unit", units[modules[-1]])
            hosts = [module for module in modules if units[module] not in SERVING]
            votes[number] = units[hosts[-1]]
        elif component["class"] == "CORE" and (not inserted or re.fullmatch(r"remap\d+", name)):
            unnamed.append(number)
        else:
            entries[number] = ("other", "cells of no kind")
    say(f"{design}: {sum(1 for vote in votes if vote)} named cells and memories, {len(unnamed)} unnamed logic cells")

    # Pass over the added buffers, which stand between the cells of the synthesized netlist
    passing = {number for number, entry in enumerate(entries) if entry and entry[0] == "kind"
               and entry[1] not in ("tie", "spare")}

    def through(links, number, memo):
        if number in memo:
            return memo[number]
        found = set()
        stack = list(links[number])
        seen = set()
        while stack:
            other = stack.pop()
            if other in seen:
                continue
            seen.add(other)
            if other in passing:
                stack.extend(links[other])
            else:
                found.add(other)
        memo[number] = found
        return found

    forward_memo, backward_memo = {}, {}
    logic = set(unnamed)

    # Count the units of the registers within reach
    def tally(start, links, memo):
        counts = {}
        frontier = {start}
        seen = {start}
        for _ in range(REACH):
            following = set()
            for number in frontier:
                for other in through(links, number, memo):
                    if other in seen:
                        continue
                    seen.add(other)
                    if votes[other]:
                        counts[votes[other]] = counts.get(votes[other], 0) + 1
                    elif other in logic:
                        following.add(other)
            frontier = following
            if not frontier:
                break
        return counts

    # Give each unnamed logic cell the unit of most registers and memories that
    # its output reaches within REACH logic levels, or else of most that feed it
    # within as many. A cell with neither takes the unit of most of its
    # attributed logic neighbours, repeated until none changes.
    order = [unit for unit, _ in UNITS[design]]
    chosen = {}
    for number in unnamed:
        counts = tally(number, sinks, forward_memo) or tally(number, drivers, backward_memo)
        if counts:
            chosen[number] = max(counts, key=lambda unit: (counts[unit], -order.index(unit)))
    while True:
        found = {}
        for number in unnamed:
            if number in chosen:
                continue
            counts = {}
            for other in through(sinks, number, forward_memo) | through(drivers, number, backward_memo):
                unit = chosen.get(other)
                if unit:
                    counts[unit] = counts.get(unit, 0) + 1
            if counts:
                found[number] = max(counts, key=lambda unit: (counts[unit], -order.index(unit)))
        if not found:
            break
        chosen.update(found)
    for number in unnamed:
        entries[number] = ("unit", chosen[number]) if number in chosen else ("other", "logic reaching no register")
    say(f"{design}: attributed {len(chosen)} of {len(unnamed)} unnamed logic cells by connectivity")
    return {components[number]["name"]: entry for number, entry in enumerate(entries) if entry}, \
        {components[number]["name"] for number in chosen}


# Block picture

def pin_runs(layout, gap):
    die = layout["die"]
    clusters = {}
    for pin in layout["pins"]:
        x1, y1, x2, y2 = pin["box"]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        distances = {"bottom": centre[1] - die[1], "top": die[3] - centre[1],
                     "left": centre[0] - die[0], "right": die[2] - centre[0]}
        edge = min(distances, key=distances.get)
        colour_key, label = pin_group(pin["name"])
        position = centre[0] if edge in ("bottom", "top") else centre[1]
        clusters.setdefault((edge, label, colour_key), []).append((position, pin))

    # Split each group where its pins are further apart than the gap
    runs = []
    for (edge, label, colour_key), members in clusters.items():
        members.sort(key=lambda member: member[0])
        run = [members[0]]
        for member in members[1:]:
            if member[0] - run[-1][0] > gap:
                runs.append((edge, label, colour_key, run))
                run = []
            run.append(member)
        runs.append((edge, label, colour_key, run))
    runs.sort(key=lambda run: (run[0], run[3][0][0]))
    return runs


def run_text(label, run):
    return f"{label} ({len(run)})" if len(run) > 1 else label


def side_labels_width(layout, scale):
    widths = [text_width(run_text(label, run), 11) for edge, label, _, run in pin_runs(layout, 50 / scale)
              if edge in ("left", "right")]
    return max(widths, default=0)


def pin_edges(layout, canvas, scale):
    die = layout["die"]
    font = 1 / scale
    marker = 7 * font
    size = 11 * font
    colors = {}
    runs = pin_runs(layout, 50 * font)
    for edge, label, colour_key, run in runs:
        if colour_key not in colors:
            colors[colour_key] = PIN_COLORS[len(colors) % len(PIN_COLORS)]
            canvas.style("pin " + colour_key, colors[colour_key])
            canvas.style("pin label " + colour_key, blend(colors[colour_key], 0.8, "#000000"))
        for centre, pin in run:
            x1, y1, x2, y2 = pin["box"]
            half = max(0.6 * font, (x2 - x1) / 2 if edge in ("bottom", "top") else (y2 - y1) / 2)
            if edge == "bottom":
                canvas.box("pin " + colour_key, (centre - half, die[1] - marker, centre + half, die[1]))
            elif edge == "top":
                canvas.box("pin " + colour_key, (centre - half, die[3], centre + half, die[3] + marker))
            elif edge == "left":
                canvas.box("pin " + colour_key, (die[0] - marker, centre - half, die[0], centre + half))
            else:
                canvas.box("pin " + colour_key, (die[2], centre - half, die[2] + marker, centre + half))

    # Label each run: in lanes outward on the top and bottom edges, moved apart along the sides
    lanes = {}
    along_side = {}
    reach = {"bottom": marker, "top": marker, "left": marker, "right": marker}
    for edge, label, colour_key, run in runs:
        text = run_text(label, run)
        centre = (run[0][0] + run[-1][0]) / 2
        style = "pin label " + colour_key
        outward = marker + 3 * font
        if edge in ("left", "right"):
            centre = max(centre, along_side.get(edge, centre - 1) + size * 1.3)
            along_side[edge] = centre
            if edge == "left":
                canvas.text(style, text, die[0] - outward, centre, size, halign="right", valign="middle")
            else:
                canvas.text(style, text, die[2] + outward, centre, size, halign="left", valign="middle")
            reach[edge] = max(reach[edge], outward + text_width(text, size))
            continue
        span = (centre - text_width(text, size) / 2 - 3 * font, centre + text_width(text, size) / 2 + 3 * font)
        lane = 0
        while any(lane == other_lane and span[0] < other[1] and other[0] < span[1]
                  for other_lane, other in lanes.get(edge, [])):
            lane += 1
        lanes.setdefault(edge, []).append((lane, span))
        outward += lane * size * 1.4
        if edge == "bottom":
            canvas.text(style, text, centre, die[1] - outward, size, halign="center", valign="top")
        else:
            canvas.text(style, text, centre, die[3] + outward, size, halign="center", valign="bottom")
        reach[edge] = max(reach[edge], outward + size * 1.3)
    return reach


def block_picture(arguments, overlay=None):
    sizes = read_lef_sizes(arguments.lefs)
    say(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file, sizes, wanted=("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"))
    units = layout["units"]
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = layout["components"]
    say(f"{layout['design']}: {len(components)} components, {len(layout['nets'])} nets, "
        f"{len(layout['pins'])} pin shapes, {len(layout['wires'])} supply wires")

    # Partition contents shown inside each instance of the partition
    inner = {}
    if arguments.partition_def:
        say(f"reading {arguments.partition_def}")
        partition = read_def(arguments.partition_def, sizes, wanted=("COMPONENTS",))
        inner[partition["design"]] = partition

    # Scale: the die and the pin labels at its sides fill the width
    side = 24 + side_labels_width(layout, (arguments.width - 48) / die_width)
    scale = (arguments.width - 2 * side) / die_width
    side = 24 + side_labels_width(layout, scale)
    scale = (arguments.width - 2 * side) / die_width
    font = 1 / scale
    canvas = Canvas(units)

    # Styles in drawing order
    canvas.style("die", "#f7f7f7", "#303030")
    canvas.style("placement blockage", "#c8c8c8", "#c8c8c8", 5)
    blocks = [component for component in components if is_block(component)]
    masters = sorted({component["master"] for component in blocks if component["master"] not in inner})
    partitions = [component for component in blocks if component["master"] in inner]
    cells = [component for component in components if not is_block(component) and not is_physical(component)]

    # Attribute every cell to a legend entry
    say(f"reading {arguments.synthesized}")
    contents = read_synthesized(arguments.synthesized)
    synthesized = synthesized_names(contents, layout["design"], arguments.synthesized)
    hierarchy = read_hierarchy(arguments.rtl)
    entries, connected = attribute(layout, sizes, hierarchy, synthesized, set(inner))
    shade = overlay.shade if overlay else (lambda color: color)
    styles = {}
    for index, (unit, _) in enumerate(UNITS[layout["design"]]):
        styles[("unit", unit)] = canvas.style("unit " + unit, shade(PALETTE[index % len(PALETTE)]))
    for kind, _ in FLOW_KINDS:
        styles[("kind", kind)] = canvas.style("kind " + kind, shade(KIND_COLORS[kind]))
    counts = {}
    for component in cells:
        entry = entries[component["name"]]
        if entry not in styles:
            styles[entry] = canvas.style("other " + entry[1], shade(OTHER_COLOR))
        counts[entry] = counts.get(entry, 0) + 1
    canvas.style("partition", "#dfe9f5", "#1f3f6f")
    canvas.style("partition memory", blend(MACRO_COLORS[0], 0.35), blend(MACRO_COLORS[0], 0.8, "#000000"))
    for index, master in enumerate(masters):
        canvas.style("memory " + master, MACRO_COLORS[index % len(MACRO_COLORS)], "#3a1a00")
    canvas.style("partition label", "#1f3f6f", "#1f3f6f")
    canvas.style("memory label", "#000000", "#000000")
    canvas.style("title", "#000000", "#000000")
    canvas.style("legend text", "#202020", "#202020")

    # Die, blockages, cells, partitions and memories
    canvas.box("die", die)
    for blockage in layout["blockages"]:
        if blockage["kind"] == "placement":
            canvas.box("placement blockage", blockage["box"])
    for component in cells:
        canvas.box(styles[entries[component["name"]]], component["box"])
    for component in partitions:
        box = component["box"]
        canvas.box("partition", box)
        width, height = sizes[component["master"]][0] * units, sizes[component["master"]][1] * units
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for part in inner[component["master"]]["components"]:
            if not is_block(part):
                continue
            corners = [turn(component["orient"], x - width / 2, y - height / 2)
                       for x, y in ((part["box"][0], part["box"][1]), (part["box"][2], part["box"][3]))]
            xs = [middle[0] + corner[0] for corner in corners]
            ys = [middle[1] + corner[1] for corner in corners]
            canvas.box("partition memory", (min(xs), min(ys), max(xs), max(ys)))
        label_y = middle[1] + (box[3] - box[1]) * (0.25 if component["orient"] in ("N", "FN") else -0.25)
        canvas.text("partition label", component["name"], middle[0], label_y + 2 * font, 22 * font,
                    halign="center", valign="bottom", bold=0.7 * font)
        mirrored = component["orient"] in ("FS", "FN", "FE", "FW")
        canvas.text("partition label", f"{component['master']}{', mirrored' if mirrored else ''}", middle[0],
                    label_y - 4 * font, 13 * font, halign="center", valign="top")
    for component in blocks:
        if component["master"] in inner:
            continue
        box = component["box"]
        canvas.box("memory " + component["master"], box)
        tall = box[3] - box[1] > box[2] - box[0]
        tag = memory_tag(component["name"])
        length, thickness = (box[3] - box[1], box[2] - box[0]) if tall else (box[2] - box[0], box[3] - box[1])
        size = min(13 * font, 0.9 * length / text_width(tag, 1), 0.6 * thickness)
        canvas.text("memory label", tag, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size, rotate=tall,
                    halign="center", valign="middle", bold=0.5 * font)

    # Pins on the die edges, then the title above them
    reach = pin_edges(layout, canvas, scale)
    left = die[0] - side * font + 8 * font
    top = die[3] + reach["top"] + 34 * font
    title = (f"{layout['design']}: {die_width / units:.1f} x {die_height / units:.1f} um, "
             f"{len(cells)} cells, {len(blocks)} hard blocks")
    if overlay:
        overlay.draw(canvas, layout, sizes, entries, set(inner), font)
        top += 22 * font
        canvas.text("title", overlay.title(layout), left, top - 8 * font, 16 * font, valign="top", bold=0.6 * font)
        canvas.text("legend text", title, left, top - 30 * font, 13 * font, valign="top")
    else:
        canvas.text("title", title, left, top - 8 * font, 16 * font, valign="top", bold=0.6 * font)

    # Legend below the die
    legend = []
    if partitions:
        legend.append(("partition", f"partition {partitions[0]['master']} (abstract view)"))
        if any(is_block(part) for contents in inner.values() for part in contents["components"]):
            legend.append(("partition memory", "memories inside a partition"))
    for master in masters:
        count = sum(1 for component in blocks if component["master"] == master)
        width, height = sizes[master][:2]
        legend.append(("memory " + master, f"{count} x {master}, {width:.2f} x {height:.2f} um"))
    for entry, style in styles.items():
        if counts.get(entry):
            text = entry[1] if entry[0] != "kind" else dict(FLOW_KINDS)[entry[1]]
            legend.append((style, f"{f'other ({text})' if entry[0] == 'other' else text}: {counts[entry]}"))
    if not any(entry[0] == "other" for entry in counts):
        legend.append(("die", "other cells: none"))
    legend.append(("placement blockage", "placement blockage"))
    entry_width = max(text_width(text, 12) for _, text in legend) + 50
    columns = max(1, int((arguments.width - 16) // entry_width))
    column_width = (arguments.width - 16) / columns * font
    row_height = 20 * font
    legend_top = die[1] - reach["bottom"] - 16 * font
    for index, (style, text) in enumerate(legend):
        x = left + (index % columns) * column_width
        y = legend_top - (index // columns) * row_height
        canvas.box(style, (x, y - 12 * font, x + 22 * font, y))
        canvas.text("legend text", text, x + 28 * font, y - 6 * font, 12 * font, valign="middle")
    bottom = legend_top - (len(legend) + columns - 1) // columns * row_height - 6 * font
    if overlay:
        bottom = overlay.tables(canvas, left, bottom - 10 * font, font)
        notes = overlay.notes(arguments)
    else:
        notes = ["Signal routing, the M1 and M2 rails and the supply straps are not drawn.",
            "Counts are placed cells. A logic cell without a hierarchical name takes the unit of most registers",
            f"that its output reaches within {REACH} logic levels, or else of those that feed it.",
            "A memory's tag is its instance name without u_, generate blocks and the bank index.",
            "Pins are marked outside the die edge and named by bus, with their count.",
            f"Drawn by flow/picture.py from {arguments.def_file}"]
    for note in notes:
        canvas.text("legend text", note, left, bottom, 11 * font, valign="top")
        bottom -= 17 * font

    area = (die[0] - side * font, bottom - 4 * font, die[2] + side * font, top)
    height = round((area[3] - area[1]) * scale)
    say(f"writing {arguments.out}, {arguments.width} x {height} pixels")
    canvas.save(arguments.out, area, arguments.width, height)
    if overlay:
        return
    path = os.path.splitext(arguments.out)[0] + "_cells.txt"
    with open(path, "w") as file:
        file.write("\n".join(count_lines(arguments, layout, cells, entries, connected, counts)) + "\n")
    say(f"wrote {path}")


def count_lines(arguments, layout, cells, entries, connected, counts):
    lines = [f"Placed cells of {layout['design']} by legend entry",
             f"Generated by flow/picture.py from {arguments.def_file}, {arguments.synthesized} and the RTL",
             "",
             f"{'entry':40s} {'cells':>7s} {'by name':>8s} {'by connectivity':>16s}"]

    # List the units, then the added cells and the rest
    named = {}
    for component in cells:
        entry = entries[component["name"]]
        if entry[0] == "unit" and component["name"] not in connected:
            named[entry] = named.get(entry, 0) + 1
    for unit, _ in UNITS[layout["design"]]:
        entry = ("unit", unit)
        lines.append(f"{unit:40s} {counts.get(entry, 0):7d} {named.get(entry, 0):8d} "
                     f"{counts.get(entry, 0) - named.get(entry, 0):16d}")
    unit_total = sum(count for entry, count in counts.items() if entry[0] == "unit")
    lines.append(f"{'sum of units':40s} {unit_total:7d} {sum(named.values()):8d} "
                 f"{unit_total - sum(named.values()):16d}")
    for kind, label in FLOW_KINDS:
        lines.append(f"{label:40s} {counts.get(('kind', kind), 0):7d}")
    others = [entry for entry in counts if entry[0] == "other"]
    for entry in others:
        lines.append(f"{'other (' + entry[1] + ')':40s} {counts[entry]:7d}")
    if not others:
        lines.append(f"{'other cells':40s} {0:7d}")
    lines.append(f"{'placed cells':40s} {sum(counts.values()):7d}")
    return lines


# Longest nets and worst setup paths over the block picture

NET_COLOR = "#0a2f8f"
PATH_COLORS = ["#d7191c", "#7b3294", "#e66101", "#008837", "#c51b7d", "#2c7bb6", "#8c510a", "#01665e",
               "#4d4d4d", "#b2182b"]
PASSING_KINDS = ("repair", "port", "hold", "change", "scan_enable")

# Cell fills are lightened this far towards white, so that the lines stand out
FADE = 0.5


def read_net_paths(path):
    design, nets, paths = None, {}, {}
    for number, line in enumerate(read_text(path, "list of nets and paths").splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "design" and len(fields) == 3:
                design = fields[1]
            elif kind == "net" and len(fields) == 6 and int(fields[1]) not in nets:
                nets[int(fields[1])] = {"name": fields[2], "length": float(fields[3]), "drivers": int(fields[4]),
                                        "loads": int(fields[5]), "pins": []}
            elif kind == "net_pin" and len(fields) == 7 and fields[2] in ("driver", "load"):
                nets[int(fields[1])]["pins"].append({"role": fields[2], "pin": fields[3], "unit": fields[4],
                                                     "x": float(fields[5]), "y": float(fields[6])})
            elif kind == "path" and len(fields) == 8 and int(fields[1]) not in paths:
                paths[int(fields[1])] = {"slack": float(fields[2]), "start": fields[3], "end": fields[4],
                                         "count": int(fields[7]), "pins": []}
            elif kind == "path_pin" and len(fields) == 7:
                steps = paths[int(fields[1])]["pins"]
                if int(fields[2]) != len(steps) + 1:
                    fail(f"{path} line {number}: step {fields[2]} follows step {len(steps)}")
                steps.append({"pin": fields[3], "unit": fields[4], "x": float(fields[5]), "y": float(fields[6])})
            else:
                fail(f"{path} line {number} does not parse: {line}")
        except (ValueError, KeyError) as error:
            fail(f"{path} line {number} does not parse ({error}): {line}")

    # Check the counts that the list gives against its own lines
    if design is None:
        fail(f"{path} names no design")
    if not nets or not paths:
        fail(f"{path} holds {len(nets)} nets and {len(paths)} paths")
    for rank, net in nets.items():
        roles = [pin["role"] for pin in net["pins"]]
        if roles.count("driver") != net["drivers"] or roles.count("load") != net["loads"] or not net["drivers"]:
            fail(f"{path}: net {rank} has {roles.count('driver')} drivers and {roles.count('load')} loads, "
                 f"not the {net['drivers']} and {net['loads']} it declares")
    for rank, timing_path in paths.items():
        if len(timing_path["pins"]) != timing_path["count"] or timing_path["count"] < 2:
            fail(f"{path}: path {rank} has {len(timing_path['pins'])} pins, not {timing_path['count']}")
        if timing_path["pins"][0]["pin"] != timing_path["start"] or timing_path["pins"][-1]["pin"] != timing_path["end"]:
            fail(f"{path}: path {rank} does not run from its startpoint to its endpoint")
    if sorted(nets) != list(range(1, len(nets) + 1)) or sorted(paths) != list(range(1, len(paths) + 1)):
        fail(f"{path}: ranks are not numbered from 1 without gaps")
    return design, nets, paths


class PathsOverlay:
    def __init__(self, arguments):
        self.arguments = arguments
        say(f"reading {arguments.paths}")
        self.design, self.nets, self.paths = read_net_paths(arguments.paths)
        say(f"{self.design}: {len(self.nets)} nets, {len(self.paths)} setup paths")

    def shade(self, color):
        return blend(color, FADE)

    def title(self, layout):
        return (f"{layout['design']}: longest nets and worst core_clk setup paths of {self.arguments.layout}, "
                f"{self.arguments.run}")

    # Unit of a cell, partition, memory or port as the picture attributes it
    def label(self, name, unit):
        if unit == "port":
            return "port"
        component = self.components.get(name)
        if component is None:
            fail(f"{self.arguments.paths} names {name}, which {self.arguments.def_file} lacks")
        if component["master"] in self.partition_masters:
            return f"partition {name}"
        entry = self.entries.get(component["name"])
        if entry is None:
            return "cells of no kind"
        return entry[1] if entry[0] != "kind" else dict(FLOW_KINDS)[entry[1]]

    def passing(self, name):
        entry = self.entries.get(self.components[name]["name"]) if name in self.components else None
        return bool(entry) and entry[0] == "kind" and entry[1] in PASSING_KINDS

    # Connect the cells, so that a buffer chain can be followed to its ends
    def connect(self, layout, sizes):
        self.net_drivers, self.net_loads, self.inputs, self.outputs = {}, {}, {}, {}
        for net, use, pins in layout["nets"]:
            if use != "SIGNAL":
                continue
            drivers, loads = [], []
            for instance, pin in pins:
                if instance == "PIN":
                    loads.append(("port", pin, pin))
                    continue
                name = plain(instance)
                master = self.components[name]["master"] if name in self.components else None
                direction = sizes[master][3].get(pin, ["", ""])[0] if master in sizes else ""
                if direction == "OUTPUT":
                    drivers.append(("cell", name, pin))
                    self.outputs.setdefault(name, []).append(net)
                elif direction == "INPUT":
                    loads.append(("cell", name, pin))
                    self.inputs.setdefault(name, []).append(net)
            if not drivers:
                drivers = [load for load in loads if load[0] == "port"]
                loads = [load for load in loads if load[0] != "port"]
            self.net_drivers[net] = drivers
            self.net_loads[net] = loads

    # Units at the ends of the buffer chain through a pin's cell, backwards or
    # forwards. A port or partition pin is named by its bus.
    def chain_ends(self, start, forward):
        found = {}
        pending = [start]
        seen = set()
        while pending:
            kind, name, pin = pending.pop()
            if (kind, name, pin) in seen:
                continue
            seen.add((kind, name, pin))
            if kind == "cell" and self.passing(name):
                for net in (self.outputs if forward else self.inputs).get(name, []):
                    pending.extend((self.net_loads if forward else self.net_drivers).get(net, []))
                continue
            bus = re.sub(r"\[.*", "", pin)
            if kind == "port":
                label = f"port {bus}"
            elif self.components[name]["master"] in self.partition_masters:
                label = f"{name} {bus}"
            else:
                label = self.label(name, "cell")
            found[label] = found.get(label, 0) + 1
        return found

    # Name the three units that most ends reach
    def most(self, found):
        labels = sorted(found, key=lambda label: (-found[label], label))
        more = f" and {len(labels) - 3} more" if len(labels) > 3 else ""
        return ", ".join(labels[:3]) + more if labels else "none"

    def place(self, name):
        return name.rsplit("/", 1)[0]

    def end_of(self, pin):
        if pin["unit"] == "port":
            return ("port", pin["pin"], pin["pin"])
        return ("cell", *pin["pin"].rsplit("/", 1))

    def check(self, layout):
        die = layout["die"]
        units = layout["units"]
        if self.design != layout["design"]:
            fail(f"{self.arguments.paths} lists {self.design}, but {self.arguments.def_file} holds {layout['design']}")
        ports = {pin["name"] for pin in layout["pins"]}
        pins = [pin for net in self.nets.values() for pin in net["pins"]] + \
            [pin for timing_path in self.paths.values() for pin in timing_path["pins"]]
        for pin in pins:
            if pin["unit"] == "port":
                if pin["pin"] not in ports:
                    fail(f"{self.arguments.paths} names port {pin['pin']}, which {self.arguments.def_file} lacks")
            elif self.place(pin["pin"]) not in self.components:
                fail(f"{self.arguments.paths} names {pin['pin']}, whose cell {self.arguments.def_file} lacks")
            x, y = pin["x"] * units, pin["y"] * units
            if not (die[0] - units <= x <= die[2] + units and die[1] - units <= y <= die[3] + units):
                fail(f"{pin['pin']} at ({pin['x']}, {pin['y']}) um lies outside the die")

    # Put a label where it overlaps no earlier one
    def label_box(self, canvas, text, x, y, style, font):
        size = 12 * font
        width = text_width(text, size) + 6 * font
        height = size + 6 * font
        for dx, dy in ((0, 0), (0, 1.2), (0, -1.2), (1.1, 0), (-1.1, 0), (0, 2.4), (0, -2.4), (1.1, 1.2),
                       (-1.1, -1.2), (1.1, -1.2), (-1.1, 1.2), (0, 3.6), (0, -3.6)):
            box = (x + dx * width - width / 2, y + dy * height - height / 2,
                   x + dx * width + width / 2, y + dy * height + height / 2)
            if not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                       for other in self.placed):
                break
        else:
            box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        self.placed.append(box)
        canvas.box("label frame", (box[0] - font, box[1] - font, box[2] + font, box[3] + font))
        canvas.box(style, box)
        canvas.text("label text", text, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size,
                    halign="center", valign="middle", bold=0.5 * font)

    def draw(self, canvas, layout, sizes, entries, partition_masters, font):
        self.entries = entries
        self.partition_masters = partition_masters
        self.components = {plain(component["name"]): component for component in layout["components"]}
        self.check(layout)
        self.connect(layout, sizes)
        units = layout["units"]

        # Styles over the layout, in drawing order
        canvas.style("halo", "#ffffff", "#ffffff")
        canvas.style("net", NET_COLOR)
        for rank in self.paths:
            canvas.style(f"path {rank}", PATH_COLORS[(rank - 1) % len(PATH_COLORS)])
        canvas.style("label frame", "#202020", "#202020")
        canvas.style("net label", "#dce6f7", NET_COLOR)
        for rank in self.paths:
            canvas.style(f"path label {rank}", blend(PATH_COLORS[(rank - 1) % len(PATH_COLORS)], 0.25), "#000000")
        canvas.style("label text", "#000000", "#000000")
        self.placed = []

        # Draw each net as lines from its driver to every load, and each path through its pins
        lines = []
        for rank, net in self.nets.items():
            driver = next(pin for pin in net["pins"] if pin["role"] == "driver")
            start = (driver["x"] * units, driver["y"] * units)
            for pin in net["pins"]:
                if pin["role"] == "load":
                    lines.append(("net", [start, (pin["x"] * units, pin["y"] * units)], 2 * font, 6 * font))
        for rank, timing_path in self.paths.items():
            points = [(pin["x"] * units, pin["y"] * units) for pin in timing_path["pins"]]
            lines.append((f"path {rank}", points, 2.5 * font, 6.5 * font))
        for style, points, width, halo in lines:
            canvas.line("halo", points, halo)
            for x, y in (points[0], points[-1]):
                canvas.box("halo", (x - halo, y - halo, x + halo, y + halo))
        for style, points, width, halo in lines:
            canvas.line(style, points, width)
            for (x, y), size in ((points[0], 4.5 * font), (points[-1], 3 * font)):
                canvas.box(style, (x - size, y - size, x + size, y + size))

        # Number each path at its endpoint and each net halfway along its longest line
        for rank, timing_path in sorted(self.paths.items(), reverse=True):
            end = timing_path["pins"][-1]
            self.label_box(canvas, f"P{rank}", end["x"] * units, end["y"] * units + 9 * font, f"path label {rank}", font)
        for rank, net in self.nets.items():
            driver = next(pin for pin in net["pins"] if pin["role"] == "driver")
            far = max((pin for pin in net["pins"] if pin["role"] == "load"),
                      key=lambda pin: abs(pin["x"] - driver["x"]) + abs(pin["y"] - driver["y"]), default=driver)
            self.label_box(canvas, f"N{rank}", (driver["x"] + far["x"]) / 2 * units,
                           (driver["y"] + far["y"]) / 2 * units, "net label", font)
        say(f"drew {len(self.nets)} nets and {len(self.paths)} setup paths")

    # Tabulate the nets or paths below the legend
    def table(self, canvas, left, top, font, heading, header, rows, swatches):
        size = 11 * font
        gap = 14 * font
        widths = [max(text_width(row[column], size) for row in [header] + rows) for column in range(len(header))]
        available = (self.arguments.width - 16) * font - 30 * font
        if sum(widths) + gap * (len(widths) - 1) > available:
            shrink = available / (sum(widths) + gap * (len(widths) - 1))
            size *= shrink
            gap *= shrink
            widths = [width * shrink for width in widths]
        canvas.text("legend text", heading, left, top, 12 * font, valign="top", bold=0.4 * font)
        y = top - 20 * font
        for index, row in enumerate([header] + rows):
            x = left + 30 * font
            if index:
                canvas.box(swatches[index - 1], (left, y - 10 * font, left + 22 * font, y))
            for column, cell in enumerate(row):
                canvas.text("legend text", cell, x, y - 5 * font, size, valign="middle",
                            bold=0.4 * font if not index else 0)
                x += widths[column] + gap
            y -= 16 * font
        return y - 8 * font

    def tables(self, canvas, left, top, font):
        rows = []
        for rank, net in self.nets.items():
            driver = next(pin for pin in net["pins"] if pin["role"] == "driver")
            loads = [pin for pin in net["pins"] if pin["role"] == "load"]
            source = self.end_of(driver)
            ends = {}
            for load in loads:
                for label, count in self.chain_ends(self.end_of(load), True).items():
                    ends[label] = ends.get(label, 0) + count
            rows.append([f"N{rank}", f"{net['length']:.1f}", net["name"],
                         f"{driver['pin']} ({self.label(self.place(driver['pin']), driver['unit'])})",
                         str(len(loads)), self.most(self.chain_ends(source, False)), self.most(ends)])
        header = ["", "routed um", "net", "driver (kind or unit)", "loads", "chain starts in", "chain ends in"]
        top = self.table(canvas, left, top, font, "Longest signal nets, drawn as straight lines from the driver "
                         "(large square) to each load, and the units at the ends of their buffer chains",
                         header, rows, ["net"] * len(rows))
        rows = []
        for rank, timing_path in self.paths.items():
            pins = timing_path["pins"]
            span = sum(abs(b["x"] - a["x"]) + abs(b["y"] - a["y"]) for a, b in zip(pins, pins[1:]))
            units = []
            for pin in pins:
                if pin["unit"] != "port" and self.passing(self.place(pin["pin"])):
                    continue
                label = self.label(self.place(pin["pin"]), pin["unit"])
                if not units or units[-1] != label:
                    units.append(label)
            rows.append([f"P{rank}", f"{timing_path['slack']:+.1f}", str(len(pins)), f"{span:.1f}",
                         timing_path["start"], timing_path["end"], " to ".join(units)])
        header = ["", "slack ps", "pins", "pin to pin um", "startpoint", "endpoint", "units on the path"]
        return self.table(canvas, left, top, font, "Worst core_clk setup paths at the slow corner, one for each "
                          "endpoint, drawn through their pins from the startpoint (large square) to the endpoint",
                          header, rows, [f"path {rank}" for rank in self.paths])

    def notes(self, arguments):
        return ["Nets are drawn as straight lines, not as routed. The supply straps and the M1 and M2 rails are not drawn.",
                f"Cells are coloured by unit as in the floorplan picture, lightened. Logic without a hierarchical name "
                f"takes the unit of the registers that it reaches within {REACH} logic levels.",
                "A buffer chain is followed through repair, port, hold and change-list buffers to the first other "
                "cell or port at each end.",
                "Slack is timed by the layout tool on the extracted parasitics, with the level's layout constraints "
                "and the slow corner's libraries.",
                f"Drawn by flow/picture.py from {arguments.def_file} and {arguments.paths}"]


def paths_picture(arguments):
    block_picture(arguments, PathsOverlay(arguments))


# Supply picture

# Blue to red, after the reversed ColorBrewer RdYlBu scheme without its darkest blue
DROP_COLORS = ["#4575b4", "#74add1", "#abd9e9", "#e0f3f8", "#ffffbf", "#fee090", "#fdae61", "#f46d43",
               "#d73027", "#a50026"]
STRAP_COLORS = {"M4": "#555555", "M5": "#222222", "M6": "#6a00a8", "M7": "#000000", "M8": "#ffffff",
                "M9": "#ff00ff"}


def drop_color(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(DROP_COLORS) - 1)
    low = int(math.floor(position))
    high = min(low + 1, len(DROP_COLORS) - 1)
    return blend(DROP_COLORS[high], position - low, DROP_COLORS[low])


# The sign-off IR run's own node voltages, not a solve by the flow: they are what
# sign-off judged, and that run keeps the layout it read beside them.
def read_rail(folder, rail, components):
    voltages = os.path.join(folder, f"{rail}.voltage.csv")
    log = os.path.join(folder, f"{rail}.log")
    for path in (voltages, log):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Rail voltage and worst drop as the solver reported them
    reported = {}
    with open(log) as file:
        for line in file:
            found = re.match(r"\s*(Net|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", line)
            if found:
                reported[found.group(1)] = found.group(2)
    if set(reported) != {"Net", "Supply voltage", "Worstcase IR drop"} or reported["Net"] != rail:
        fail(f"{log} does not report the net, supply and worst drop of {rail}")
    nominal = float(reported["Supply voltage"])

    # Node voltages, one a cell pin
    nodes = {}
    with open(voltages, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{voltages} has an unknown header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                name, terminal, _, x, y, volts = row
                drop = abs(float(volts) - nominal) * 1e3
                x, y = float(x), float(y)
            except ValueError:
                fail(f"{voltages} line {number} does not parse: {row}")
            if terminal != rail:
                fail(f"{voltages} line {number} is on {terminal}, not {rail}")
            if name not in components:
                fail(f"{voltages} line {number} names {name}, which the layout lacks")
            if name not in nodes or drop > nodes[name][2]:
                nodes[name] = (x, y, drop)
    if not nodes:
        fail(f"{voltages} has no nodes")
    worst = max(nodes, key=lambda name: nodes[name][2])
    if abs(nodes[worst][2] - float(reported["Worstcase IR drop"]) * 1e3) > max(0.01, 0.006 * nodes[worst][2]):
        fail(f"worst drop {nodes[worst][2]:.3f} mV in {voltages} differs from {reported['Worstcase IR drop']} V "
             f"in {log}")
    return nodes, worst, nominal


def supply_picture(arguments):
    sizes = read_lef_sizes(arguments.lefs)
    say(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file, sizes, wanted=("COMPONENTS", "SPECIALNETS"))
    units = layout["units"]
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = {component["name"]: component for component in layout["components"]}

    # Drops of both rails as shares of the VDD supply
    rails = {}
    for rail in ("VDD", "VSS"):
        say(f"reading the {rail} voltages in {arguments.voltages}")
        rails[rail] = read_rail(arguments.voltages, rail, components)
    supply = rails["VDD"][2]
    if supply <= 0:
        fail(f"the VDD run in {arguments.voltages} reports no supply voltage")
    for rail, (nodes, worst, _) in rails.items():
        drop = nodes[worst][2]
        say(f"{rail}: {len(nodes)} nodes, worst drop {drop:.2f} mV ({drop / (10 * supply):.2f}% of "
            f"{supply:.2f} V) at {worst.replace(chr(92), '')}")
    top_drop = max(nodes[worst][2] for nodes, worst, _ in rails.values())
    step = 10 ** math.floor(math.log10(top_drop))
    full_scale = next(step * factor for factor in (1, 1.2, 1.5, 2, 2.5, 3, 3.5, 4, 5, 6, 7, 8, 10)
                      if step * factor >= top_drop)

    # Two panels side by side, a colour scale below
    margin = 30
    scale = (arguments.width - 3 * margin) / (2 * die_width)
    font = 1 / scale
    gap = margin * font
    canvas = Canvas(units)
    levels = 40
    canvas.style("no node", "#ffffff", "#303030")
    canvas.style("swatch", "#a0a0a0", "#a0a0a0")
    for level in range(levels):
        canvas.style(f"drop {level}", drop_color((level + 0.5) / levels))
    strap_layers = sorted({wire["layer"] for wire in layout["wires"] if wire["shape"] == "STRIPE"},
                          key=lambda name: int(re.sub(r"\D", "", name) or 0))

    # Draw wide straps as outlines, and thin ones so dense that they would hide the map as dotted lines
    for layer in strap_layers:
        straps = [wire["box"] for wire in layout["wires"] if wire["layer"] == layer and wire["net"] == "VDD"
                  and wire["shape"] == "STRIPE"]
        widest = max(min(x2 - x1, y2 - y1) for x1, y1, x2, y2 in straps) if straps else 0
        cover = sum(max(x2 - x1, y2 - y1) * max(min(x2 - x1, y2 - y1), font) for x1, y1, x2, y2 in straps)
        pattern = 1 if widest * scale >= 3 else 2 if cover > 0.15 * die_width * die_height else 0
        canvas.style("strap " + layer, STRAP_COLORS.get(layer, "#404040"), STRAP_COLORS.get(layer, "#404040"), pattern)
    canvas.style("block", "#000000", "#000000", 1)
    canvas.style("worst", "#000000", "#000000", 1)
    canvas.style("title", "#000000", "#000000")
    canvas.style("text", "#202020", "#202020")
    canvas.style("light text", "#ffffff", "#ffffff")

    # Bins of two pixels, each at the worst cell over it
    bin_size = 2 * font
    columns = int(math.ceil(die_width / bin_size))
    rows = int(math.ceil(die_height / bin_size))
    blocks = sorted(name for name in rails["VDD"][0] if is_block(components[name]))
    for panel, rail in enumerate(("VDD", "VSS")):
        nodes, worst, _ = rails[rail]
        offset = panel * (die_width + gap)
        grid = numpy.full((rows, columns), -1.0)
        for name, (_, _, drop) in nodes.items():
            x1, y1, x2, y2 = components[name]["box"]
            first_column, end_column = int((x1 - die[0]) / bin_size), max(math.ceil((x2 - die[0]) / bin_size), 1)
            first_row, end_row = int((y1 - die[1]) / bin_size), max(math.ceil((y2 - die[1]) / bin_size), 1)
            patch = grid[first_row:end_row, first_column:end_column]
            patch[...] = numpy.maximum(patch, drop)
        canvas.box("no node", (die[0] + offset, die[1], die[2] + offset, die[3]))
        level_grid = numpy.where(grid < 0, -1, numpy.clip((grid / full_scale * levels).astype(int), 0, levels - 1))
        for row in range(rows):
            line = level_grid[row]
            changes = numpy.flatnonzero(numpy.diff(line)) + 1
            for start, end in zip(numpy.concatenate(([0], changes)), numpy.concatenate((changes, [columns]))):
                if line[start] >= 0:
                    canvas.box(f"drop {line[start]}", (die[0] + offset + start * bin_size, die[1] + row * bin_size,
                                                       die[0] + offset + end * bin_size,
                                                       die[1] + (row + 1) * bin_size))

        # Straps of this rail, by layer
        for wire in layout["wires"]:
            if wire["net"] == rail and wire["shape"] == "STRIPE":
                x1, y1, x2, y2 = wire["box"]
                canvas.box("strap " + wire["layer"], (x1 + offset, y1, x2 + offset, y2))

        # Hard blocks, named with their node's drop
        for name in blocks:
            drop = nodes[name][2]
            x1, y1, x2, y2 = components[name]["box"]
            canvas.box("block", (x1 + offset, y1, x2 + offset, y2))
            tall = y2 - y1 > 1.5 * (x2 - x1)
            label = f"{memory_tag(name) if '.' in name else name} {drop:.1f} mV"
            length, thickness = (y2 - y1, x2 - x1) if tall else (x2 - x1, y2 - y1)
            size = min(13 * font, 0.9 * length / text_width(label, 1), 0.5 * thickness)
            style = "light text" if drop / full_scale > 0.75 or drop / full_scale < 0.12 else "text"
            canvas.text(style, label, (x1 + x2) / 2 + offset, (y1 + y2) / 2, size, rotate=tall,
                        halign="center", valign="middle", bold=0.4 * font)

        # Worst node, ringed
        x, y = nodes[worst][0] * units + offset, nodes[worst][1] * units
        for ring in (6 * font, 7 * font):
            canvas.box("worst", (x - ring, y - ring, x + ring, y + ring))

        # Panel title
        drop = nodes[worst][2]
        title = f"{layout['design']} {rail}: worst drop {drop:.2f} mV, {drop / (10 * supply):.2f}% of {supply:.2f} V"
        canvas.text("title", title, die[0] + offset, die[3] + 40 * font, 15 * font, bold=0.6 * font)
        where = f"at {worst.replace(chr(92), '')}, ({nodes[worst][0]:.1f}, {nodes[worst][1]:.1f}) um, ringed"
        canvas.text("text", where, die[0] + offset, die[3] + 22 * font, 11 * font)
        cells = [name for name in nodes if name not in blocks]
        if blocks and cells:
            cell = max(cells, key=lambda name: nodes[name][2])
            canvas.text("text", f"worst cell outside the hard blocks {nodes[cell][2]:.2f} mV at "
                        f"({nodes[cell][0]:.1f}, {nodes[cell][1]:.1f}) um", die[0] + offset,
                        die[3] + 6 * font, 11 * font)

    # Colour scale
    bar_left = die[0] + 25 * font
    bar_top = die[1] - 20 * font
    bar_height = 16 * font
    bar_width = min(2 * die_width + gap, 700 * font)
    for level in range(levels):
        x = bar_left + level * bar_width / levels
        canvas.box(f"drop {level}", (x, bar_top - bar_height, x + bar_width / levels, bar_top))
    for tick in range(6):
        value = full_scale * tick / 5
        x = bar_left + bar_width * tick / 5
        canvas.box("text", (x - 0.5 * font, bar_top - bar_height - 4 * font, x + 0.5 * font, bar_top - bar_height))
        canvas.text("text", f"{value:.2f} mV", x, bar_top - bar_height - 6 * font, 11 * font,
                    halign="center", valign="top")
        canvas.text("text", f"{value / (10 * supply):.2f}%", x, bar_top - bar_height - 22 * font,
                    11 * font, halign="center", valign="top")
    canvas.text("text", f"drop, and its share of {supply:.2f} V", bar_left + bar_width + 10 * font,
                bar_top - bar_height / 2, 12 * font, valign="middle")

    # Key to the straps, and notes
    key_top = bar_top - bar_height - 48 * font
    x = die[0]
    keys = []
    for layer in strap_layers:
        widths = sorted({wire["width"] for wire in layout["wires"] if wire["layer"] == layer and wire["shape"] == "STRIPE"})
        keys.append(("strap " + layer, f"{layer} straps, {', '.join(f'{width / units:g}' for width in widths)} um"))
    keys.append(("no node", "no cell"))
    for style, text in keys:
        if style.startswith("strap "):
            canvas.box("swatch", (x, key_top - 12 * font, x + 22 * font, key_top))
        canvas.box(style, (x, key_top - 12 * font, x + 22 * font, key_top))
        canvas.text("text", text, x + 28 * font, key_top - 6 * font, 12 * font, valign="middle")
        x += 28 * font + text_width(text, 12 * font) + 20 * font
    notes = [f"The drop at each cell's supply pin from the sign-off IR run in {arguments.voltages},",
             f"each {bin_size / units:.2f} um square at the worst cell over it. The M1 and M2 rails are not drawn.",
             "The solver takes each hard block as one node, so a block's whole outline shows the drop of that node."
             if blocks else "",
             f"Drawn by flow/picture.py from {arguments.def_file}"]
    y = key_top - 24 * font
    for note in notes:
        if note:
            canvas.text("text", note, die[0], y, 11 * font, valign="top")
            y -= 17 * font
    area = (die[0] - margin * font, y - 6 * font, die[2] + die_width + gap + margin * font, die[3] + 64 * font)
    width = round((area[2] - area[0]) * scale)
    height = round((area[3] - area[1]) * scale)
    say(f"writing {arguments.out}, {width} x {height} pixels")
    canvas.save(arguments.out, area, width, height)


def main():
    parser = argparse.ArgumentParser(description="Pictures of a routed level")
    commands = parser.add_subparsers(dest="command", required=True)
    block = commands.add_parser("block", help="floorplan picture")
    block.add_argument("--def", dest="def_file", required=True)
    block.add_argument("--lefs", nargs="+", required=True)
    block.add_argument("--partition-def", help="layout of the partitions placed in this level")
    block.add_argument("--synthesized", required=True, help="synthesized netlist of the level")
    block.add_argument("--rtl", nargs="+", required=True, help="RTL sources of the level")
    block.add_argument("--width", type=int, default=1000)
    block.add_argument("--out", required=True)
    supply = commands.add_parser("supply", help="IR drop of both rails over the supply straps")
    supply.add_argument("--def", dest="def_file", required=True)
    supply.add_argument("--lefs", nargs="+", required=True)
    supply.add_argument("--voltages", required=True, help="folder of the sign-off IR run")
    supply.add_argument("--width", type=int, default=1600)
    supply.add_argument("--out", required=True)
    paths = commands.add_parser("paths", help="floorplan picture with the longest nets and worst setup paths")
    paths.add_argument("--def", dest="def_file", required=True)
    paths.add_argument("--lefs", nargs="+", required=True)
    paths.add_argument("--partition-def", help="layout of the partitions placed in this level")
    paths.add_argument("--synthesized", required=True, help="synthesized netlist of the level")
    paths.add_argument("--rtl", nargs="+", required=True, help="RTL sources of the level")
    paths.add_argument("--paths", required=True, help="list of nets and paths from flow/net_paths.tcl")
    paths.add_argument("--layout", required=True, help="layout database that the list was taken from")
    paths.add_argument("--run", required=True, help="run or release that made the layout")
    paths.add_argument("--width", type=int, default=1600)
    paths.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "block":
        block_picture(arguments)
    elif arguments.command == "paths":
        paths_picture(arguments)
    else:
        supply_picture(arguments)


if __name__ == "__main__":
    main()
