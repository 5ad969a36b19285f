# ============================================================================
# picture.py  Layout picture by region, with the core_clk trunk
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Instance prefix, legend name and colour of each region
REGIONS = [
    ("u_input_region",  "input",          0x2F6BC4),
    ("u_codec_region",  "codec",          0xF28E2B),
    ("u_stream_region", "stream engine",  0x59A14F),
    ("u_lut_region",    "LUT and interp", 0xA066C8),
    ("u_vin_fifo",      "video-in FIFO",  0x76B7B2),
    ("u_vout_fifo",     "video-out FIFO", 0xFF9DA7),
    ("u_output_ctrl",   "output",         0xEDC948),
]
NEUTRAL     = 0xA0A0A0
BACKGROUND  = 0xFFFFFF
CORE_FILL   = 0xF2F2F2
INK         = 0x202020
TRUNK       = 0xFFFFFF
GATE_FILL   = 0xE00000
MACRO_GATE  = 0xFFD400
MACRO_CLOCK = 0x7A0000
CHANGE_FILL = 0x000000

# Spare flops by clock branch, as named by the branch assignment
BRANCHES = [
    ("input",       "input gate",   0x2F6BC4),
    ("codec",       "codec gate",   0xF28E2B),
    ("stream",      "stream gate",  0x59A14F),
    ("lut",         "LUT gate",     0xA066C8),
    ("output",      "output gate",  0xEDC948),
    ("core_clk",    "core_clk",     0xFFFFFF),
    ("pix_in_clk",  "pix_in_clk",   0x76B7B2),
    ("pix_out_clk", "pix_out_clk",  0xFF9DA7),
    ("mem_clk",     "mem_clk",      0x8C564B),
]

GATE_PATTERN   = "u_clock_ctrl.u_*_gate.u_icg"
TRUNK_BUFFERS  = re.compile(r"^clock_(trunk_\d+|branch)_buffer$")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

IMAGE_WIDTH  = 780
LEGEND_WIDTH = 72.0
MARGIN       = 3.0
TEXT_HEIGHT  = 3.4

# Capital height and advance of the stroke font, per unit of magnification
GLYPH_HEIGHT = 0.7
GLYPH_ADVANCE = 0.6


# ============================================================================
# LEF and DEF reading
# ============================================================================

def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wired=None):
    design = {"components": {}, "nets": {}, "pins": {}, "keepout": None, "wired": wired}
    section = None
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section and words[0] == "-":
                if line.rstrip().endswith(";"):
                    statement = line
                else:
                    statement = " ".join(statement_lines(line, lines))
                read_statement(design, section, statement)
    return design


def statement_lines(first, lines):
    yield first
    for line in lines:
        yield line
        if line.rstrip().endswith(";"):
            return


def read_statement(design, section, statement):
    words = statement.split()
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                design["components"][name] = (master, x, y, words[index + 5])
                return
    elif section == "PINS":
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                design["pins"][words[1]] = (int(words[index + 2]), int(words[index + 3]))
    elif section == "BLOCKAGES":
        # The keep-out is the one area closed to routing layers
        if words[1] == "LAYER" and "RECT" in words:
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            design["keepout"] = numbers[:4]
    elif section == "NETS":
        head, *wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", statement, maxsplit=1)
        routing = wiring[0] if wiring else ""
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0])
        use = re.search(r"\+ USE (\w+)", head)
        design["nets"][words[1]] = {
            "pins": pins,
            "use": use.group(1) if use else "SIGNAL",
            "routing": routing if use and use.group(1) == "CLOCK"
                       or design["wired"] and re.search(design["wired"], words[1]) else "",
        }


def wire_segments(routing):
    """Straight wire pieces of a routed net, as point pairs"""
    segments = []
    for element in re.split(r"\bNEW\b", routing):
        element = re.sub(r"RECT \([^)]*\)|VIRTUAL \([^)]*\)", " ", element)
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", element):
            if last is None:
                point = (int(x), int(y))
            else:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if point != last:
                    segments.append((last, point))
            last = point
    return segments


# ============================================================================
# Regions of the standard cells
# ============================================================================

def region_of(name):
    for index, (prefix, _, _) in enumerate(REGIONS):
        if name.startswith(prefix + "."):
            return index
    return None


def assign_regions(design):
    """Region index of every standard cell, or None for neutral"""
    cells = {name for name, (master, _, _, _) in design["components"].items()
             if not PHYSICAL_CELLS.match(master) and not master.startswith("fake")}
    region = {name: region_of(name) for name in cells}

    # Synthesis leaves combinational cells unnamed ("_123_"), so each takes the
    # region that most of its neighbours on short nets belong to, spread out
    # from the named registers. Clock, reset and scan nets are too wide to vote.
    unnamed = {name for name in cells if re.fullmatch(r"_\d+_", name)}
    neighbours = {name: [] for name in unnamed}
    for net in design["nets"].values():
        if net["use"] != "SIGNAL" or not 2 <= len(net["pins"]) <= 16:
            continue
        members = [component for component, _ in net["pins"] if component in cells]
        for member in members:
            if member in unnamed:
                neighbours[member].extend(other for other in members if other != member)

    for _ in range(40):
        changes = {}
        for name in unnamed:
            if region[name] is not None:
                continue
            votes = {}
            for other in neighbours[name]:
                if region[other] is not None:
                    votes[region[other]] = votes.get(region[other], 0) + 1
            if votes:
                changes[name] = max(votes, key=votes.get)
        if not changes:
            break
        region.update(changes)
    return region


# ============================================================================
# Clock trunk
# ============================================================================

def clock_trunk(design):
    """Trunk buffers, regional gates, and the hops (net, driver, load) between them"""
    components = design["components"]
    nets = design["nets"]
    driver = {}
    net_at = {}
    for net_name, net in nets.items():
        for component, pin in net["pins"]:
            if pin in ("Y", "GCLK"):
                driver[net_name] = component
            elif pin in ("A", "CLK"):
                net_at[component] = net_name

    gate_regex = re.compile("^" + re.escape(GATE_PATTERN).replace(r"\*", r"[^.]+") + "$")
    gates = sorted(name for name in components if gate_regex.match(name))
    buffers = sorted(name for name in components if TRUNK_BUFFERS.match(name))

    # Up from each gate through the tree to the last trunk buffer, then up the
    # trunk to the clock port
    hops = set()
    for gate in gates:
        load = gate
        while load in net_at:
            net_name = net_at[load]
            ports = [pin for component, pin in nets[net_name]["pins"] if component == "PIN"]
            source = driver.get(net_name, ports[0] if ports else None)
            if source is None:
                raise SystemExit(f"{net_name} on the way to {gate} has no driver")
            hops.add((net_name, source, load))
            if source in ports:
                break
            load = source
    trunk = {hop for hop in hops if hop[2] in buffers}
    return buffers, gates, sorted(trunk), sorted(hops - trunk)


def split_at_junctions(segments):
    """Wire pieces cut wherever another piece ends on them"""
    points = {point for segment in segments for point in segment}
    pieces = []
    for (x0, y0), (x1, y1) in segments:
        inner = [(x, y) for x, y in points
                 if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)
                 and (x - x0) * (y1 - y0) == (y - y0) * (x1 - x0)]
        inner.sort(key=lambda point: abs(point[0] - x0) + abs(point[1] - y0))
        pieces.extend(zip(inner, inner[1:]))
    return pieces


def route_between(segments, source_box, load_box):
    """Shortest run of wire from a point in one box to a point in the other"""
    pieces = split_at_junctions(segments)
    links = {}
    for a, b in pieces:
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        links.setdefault(a, []).append((b, length))
        links.setdefault(b, []).append((a, length))

    def inside(point, box):
        return box.contains(db.Point(*point))

    distance = {point: 0 for point in links if inside(point, source_box)}
    previous = {}
    queue = sorted((0, point) for point in distance)
    while queue:
        queue.sort()
        length, point = queue.pop(0)
        if inside(point, load_box):
            path = [point]
            while path[-1] in previous:
                path.append(previous[path[-1]])
            return list(zip(path, path[1:]))
        for neighbour, step in links[point]:
            if length + step < distance.get(neighbour, float("inf")):
                distance[neighbour] = length + step
                previous[neighbour] = point
                queue.append((length + step, neighbour))
    return []


# ============================================================================
# Drawing
# ============================================================================

def footprint(design, sizes, name):
    master, x, y, orient = design["components"][name]
    dbu = design["dbu"]
    width, height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def lighter(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def darker(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value * (1 - share)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


class Canvas:
    """Layers of a scratch layout, each with its own drawing style"""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, pattern, width))
        return self.top.shapes(index)

    def label(self, shapes, text, x, y, height):
        glyphs = self.text.text(text, self.layout.dbu, height * self.layout.dbu / GLYPH_HEIGHT)
        shapes.insert(glyphs.moved(x, y))

    def save(self, path, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#%06x" % BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        view.max_hier()
        # Later layers are drawn over earlier ones
        for index, fill, frame, pattern, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@1" % (self.layout.get_info(index).layer)
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.zoom_box(box)
        height = round(IMAGE_WIDTH * box.height() / box.width())
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, 2, 0, box, False)


def macro_gate_nets(design):
    """SRAM clock gates (every clock gate off the regional pattern) and the
    clock nets from each gate's output down to its macro pins"""
    gate_regex = re.compile("^" + re.escape(GATE_PATTERN).replace(r"\*", r"[^.]+") + "$")
    components = design["components"]
    gates = sorted(name for name, (master, _, _, _) in components.items()
                   if master.startswith("ICG") and not gate_regex.match(name))
    output_net = {}
    for net_name, net in design["nets"].items():
        for component, pin in net["pins"]:
            if pin in ("Y", "GCLK"):
                output_net[component] = net_name
    nets = []
    for gate in gates:
        pending = [output_net.get(gate)]
        while pending:
            net_name = pending.pop()
            if net_name is None:
                raise SystemExit(f"SRAM clock gate {gate} drives no net")
            nets.append(net_name)
            for component, pin in design["nets"][net_name]["pins"]:
                if pin == "A" and components.get(component, ("",))[0].startswith(("BUF", "CKINV", "INV")):
                    pending.append(output_net.get(component))
    return gates, nets


def draw(design, sizes, region, trunk, path, changed=(), label="ECO cell", nets=(), net_label="ECO net",
         branches=None, macro_gates=None):
    dbu = design["dbu"]
    canvas = Canvas(dbu)
    die = db.Box(*design["die"])
    components = design["components"]
    buffers, gates, trunk_hops, branch_hops = trunk

    core = canvas.layer(CORE_FILL, INK, 0, 1)
    core.insert(die)

    neutral = canvas.layer(NEUTRAL)
    cells = [canvas.layer(colour) for _, _, colour in REGIONS]
    for name, index in region.items():
        (neutral if index is None else cells[index]).insert(footprint(design, sizes, name))

    macro_layers = [canvas.layer(lighter(colour, 0.55), darker(colour, 0.35), 0, 2)
                    for _, _, colour in REGIONS]
    macro_neutral = canvas.layer(lighter(NEUTRAL, 0.55), darker(NEUTRAL, 0.35), 0, 2)
    macros = 0
    for name, (master, _, _, _) in components.items():
        if master.startswith("fake"):
            index = region_of(name)
            (macro_neutral if index is None else macro_layers[index]).insert(
                footprint(design, sizes, name))
            macros += 1

    keepout = canvas.layer(0x000000, INK, 5, 2)
    if not design["keepout"]:
        raise SystemExit("no keep-out among the routing blockages")
    keepout.insert(db.Box(*design["keepout"]))

    # Trunk drawn light on a dark casing, so that it reads over every region.
    # Only the wire from each driver to the load on the way to a gate is drawn.
    casing = canvas.layer(INK)
    wire = canvas.layer(TRUNK)

    def box_of(name):
        if name in components:
            return footprint(design, sizes, name).enlarged(round(0.1 * dbu))
        port = db.Point(*design["pins"][name])
        return db.Box(port, port).enlarged(round(0.2 * dbu))

    # A hop whose wire cannot be traced from box to box, such as one that
    # reaches a pin through a patch, is drawn straight and counted
    straight = []
    for hops, width in ((trunk_hops, 1.6), (branch_hops, 1.0)):
        for net_name, source, load in hops:
            segments = wire_segments(design["nets"][net_name]["routing"])
            route = route_between(segments, box_of(source), box_of(load))
            if not route:
                start, end = box_of(source).center(), box_of(load).center()
                route = [((start.x, start.y), (end.x, end.y))]
                straight.append(f"{net_name} ({source} to {load})")
            for start, end in route:
                points = [db.Point(*start), db.Point(*end)]
                casing.insert(db.Path(points, round((width + 1.0) * dbu), round(0.5 * dbu),
                                      round(0.5 * dbu)))
                wire.insert(db.Path(points, round(width * dbu)))

    markers = canvas.layer(TRUNK, INK, 0, 2)
    for buffer in buffers:
        centre = footprint(design, sizes, buffer).center()
        markers.insert(db.Box(centre, centre).enlarged(round(2.2 * dbu)))
    gate_markers = canvas.layer(GATE_FILL, INK, 0, 2)
    for gate in gates:
        centre = footprint(design, sizes, gate).center()
        gate_markers.insert(db.Polygon.ellipse(db.Box(centre, centre).enlarged(3 * dbu), 32))

    # SRAM clock gates as small triangles, with their clock nets to the macros
    macro_gate_markers = canvas.layer(MACRO_GATE, INK, 0, 1)
    macro_clock_wires = canvas.layer(MACRO_CLOCK)
    if macro_gates:
        for net_name in macro_gates[1]:
            for start, end in wire_segments(design["nets"][net_name]["routing"]):
                macro_clock_wires.insert(db.Path([db.Point(*start), db.Point(*end)], round(0.45 * dbu)))
        size = round(1.8 * dbu)
        for gate in macro_gates[0]:
            centre = footprint(design, sizes, gate).center()
            macro_gate_markers.insert(db.Polygon([db.Point(centre.x - size, centre.y - size),
                                                  db.Point(centre.x + size, centre.y - size),
                                                  db.Point(centre.x, centre.y + size)]))

    # Marked nets, their wires on every layer as one line
    net_wires = canvas.layer(CHANGE_FILL)
    for net_name in nets:
        for start, end in wire_segments(design["nets"][net_name]["routing"]):
            net_wires.insert(db.Path([db.Point(*start), db.Point(*end)], round(0.45 * dbu)))

    # Marked cells (a functional ECO's, or the spares), as squares large enough to see
    change_markers = canvas.layer(CHANGE_FILL, CHANGE_FILL, 0, 1)
    for name in changed:
        centre = footprint(design, sizes, name).center()
        change_markers.insert(db.Box(centre, centre).enlarged(round(1.3 * dbu)))

    # Each group's spare flops as a row of squares in their branches' colours,
    # on a black tag over the group, large enough to read at this scale
    branch_layers = {}
    for branch, _, colour in BRANCHES:
        branch_layers[branch] = canvas.layer(colour, INK, 0, 1)
    groups = {}
    for name, branch in sorted((branches or {}).items()):
        group = re.match(r"(spare_g\d+)_", name).group(1)
        groups.setdefault(group, []).append(branch)
    square = round(1.5 * dbu)
    gap = round(0.3 * dbu)
    for group, members in groups.items():
        boxes = [footprint(design, sizes, name) for name in components if name.startswith(group + "_")]
        centre = boxes[0]
        for box in boxes[1:]:
            centre = centre + box
        centre = centre.center()
        width = len(members) * square + (len(members) + 1) * gap
        left = centre.x - width // 2
        change_markers.insert(db.Box(left, centre.y - square // 2 - gap, left + width, centre.y + square // 2 + gap))
        for index, branch in enumerate(members):
            x = left + gap + index * (square + gap)
            branch_layers[branch].insert(db.Box(x, centre.y - square // 2, x + square, centre.y + square // 2))

    # Gate names on white tags beside their markers
    text_height = round(TEXT_HEIGHT * dbu)
    tags = canvas.layer(0xFFFFFF, INK, 0, 1)
    text = canvas.layer(INK)
    for gate in gates:
        centre = footprint(design, sizes, gate).center()
        name = re.search(r"u_(\w+?)_gate", gate).group(1)
        width = round(len(name) * GLYPH_ADVANCE * text_height / GLYPH_HEIGHT)
        x = centre.x + round(4.5 * dbu)
        if x + width > die.right - round(2 * dbu):
            x = centre.x - round(4.5 * dbu) - width
        y = centre.y - text_height // 2
        tags.insert(db.Box(x, y, x + width, y + text_height).enlarged(round(1.0 * dbu)))
        canvas.label(text, name, x, y, text_height)

    # Legend
    step = round(7.0 * dbu)
    swatch = round(4.0 * dbu)
    x = die.right + round(MARGIN * 2 * dbu)
    y = die.top - round(4 * dbu)
    entries = [(cells[index], name) for index, (_, name, _) in enumerate(REGIONS)]
    entries.append((neutral, "clock, repair, other"))
    entries.append((macro_neutral, "SRAM macro"))
    entries.append((keepout, "keep-out"))
    entries.append((None, "core_clk trunk"))
    entries.append((markers, "trunk buffer"))
    entries.append((gate_markers, "regional gate"))
    if macro_gates:
        entries.append((macro_gate_markers, "SRAM clock gate"))
        entries.append((macro_clock_wires, "SRAM gate clock"))
    if changed:
        entries.append((change_markers, label))
    if nets:
        entries.append((net_wires, net_label))
    if branches:
        used = set(branches.values())
        entries.extend((branch_layers[branch], "flops, " + name)
                       for branch, name, _ in BRANCHES if branch in used)
    for shapes, name in entries:
        if shapes is None:
            points = [db.Point(x, y - swatch // 2), db.Point(x + swatch, y - swatch // 2)]
            casing.insert(db.Path(points, round(2.6 * dbu)))
            wire.insert(db.Path(points, round(1.6 * dbu)))
        elif shapes is net_wires or shapes is macro_clock_wires:
            points = [db.Point(x, y - swatch // 2), db.Point(x + swatch, y - swatch // 2)]
            shapes.insert(db.Path(points, round(0.8 * dbu)))
        else:
            shapes.insert(db.Box(x, y - swatch, x + swatch, y))
        canvas.label(text, name, x + swatch + round(2 * dbu), y - swatch + round(0.3 * dbu), text_height)
        y -= step

    box = db.Box(die.left - round(MARGIN * dbu), die.bottom - round(MARGIN * dbu),
                 die.right + round((LEGEND_WIDTH + MARGIN) * dbu), die.top + round(MARGIN * dbu))
    canvas.save(path, db.DBox(box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu))
    print(f"clock hops drawn straight, wire not traced: {len(straight)}")
    for hop in straight:
        print(f"  {hop}")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--highlight", help="instances to mark, by regular expression")
    parser.add_argument("--highlight-label", default="ECO cell", help="legend entry of the marked cells")
    parser.add_argument("--highlight-nets", help="nets whose wires are drawn, by regular expression")
    parser.add_argument("--highlight-nets-label", default="ECO net", help="legend entry of the drawn nets")
    parser.add_argument("--branches", help="spare flop branch list, whose flops are drawn by branch")
    parser.add_argument("--macro-gates", action="store_true",
                        help="mark the SRAM clock gates and draw their clock nets")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file, args.highlight_nets)
    region = assign_regions(design)
    trunk = clock_trunk(design)
    if not trunk[0] or not trunk[1]:
        raise SystemExit("no trunk buffers or regional gates in the layout")
    changed = []
    if args.highlight:
        changed = sorted(name for name in design["components"]
                         if re.search(args.highlight, name))
        if not changed:
            raise SystemExit(f"no instance matches {args.highlight}")
    nets = []
    if args.highlight_nets:
        nets = sorted(name for name, net in design["nets"].items() if net["routing"]
                      and re.search(args.highlight_nets, name))
        if not nets:
            raise SystemExit(f"no routed net matches {args.highlight_nets}")
    branches = {}
    if args.branches:
        known = {branch for branch, _, _ in BRANCHES}
        with open(args.branches) as branch_file:
            for line in branch_file:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] != "spare" or len(words) < 4 or words[3] not in known:
                    raise SystemExit(f"unread branch line: {line.strip()}")
                if words[1] not in design["components"]:
                    raise SystemExit(f"spare flop {words[1]} is not in the layout")
                branches[words[1]] = words[3]
        if not branches:
            raise SystemExit(f"no spare flop in {args.branches}")
    macro_gates = None
    if args.macro_gates:
        macro_gates = macro_gate_nets(design)
        if not macro_gates[0]:
            raise SystemExit("no SRAM clock gate in the layout")
    macros = draw(design, sizes, region, trunk, args.out, changed, args.highlight_label,
                  nets, args.highlight_nets_label, branches, macro_gates)

    counts = [0] * (len(REGIONS) + 1)
    for index in region.values():
        counts[len(REGIONS) if index is None else index] += 1
    for (_, name, _), count in zip(REGIONS + [("", "neutral", 0)], counts):
        print(f"{name:16s} {count:6d} cells")
    buffers, gates, trunk_hops, branch_hops = trunk
    if changed:
        print(f"{len(changed)} cells marked")
    if nets:
        print(f"{len(nets)} nets drawn")
    if branches:
        for branch, _, _ in BRANCHES:
            print(f"spare flops on {branch:12s} {sum(1 for value in branches.values() if value == branch):4d}")
    print(f"{macros} macros, keep-out {design['keepout']}")
    print(f"trunk buffers {' '.join(buffers)}")
    for net_name, source, load in trunk_hops + branch_hops:
        print(f"  {net_name:32s} {source} to {load}")
    print(f"regional gates {' '.join(gates)}")
    if macro_gates:
        print(f"SRAM clock gates {len(macro_gates[0])}, clock nets below them {len(macro_gates[1])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
