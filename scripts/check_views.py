# Hand-off view checks

import argparse
import glob
import gzip
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib

TOLERANCE_PS = 5.0
SHOWN = 10
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
# KLayout writes MY as a mirror with a 180 degree turn
ORIENTATIONS = {"R0": (0, False), "R180": (180, False), "MX": (0, True), "MY": (180, True)}


class ViewError(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.compared = 0
        self.mismatches = 0

    def say(self, message):
        print(f"views: {self.name}: {message}", flush=True)

    def expect(self, ok, message):
        self.compared += 1
        if not ok:
            self.mismatches += 1
            if self.mismatches <= SHOWN:
                self.say(f"mismatch: {message}")
            elif self.mismatches == SHOWN + 1:
                self.say("further mismatches are counted, not shown")
        return ok

    def finish(self):
        if self.compared == 0:
            raise ViewError("nothing was compared")
        if self.mismatches:
            self.say(f"FAIL: {self.mismatches} of {self.compared} comparisons mismatch")
            return 1
        self.say(f"PASS: {self.compared} comparisons match")
        return 0


def need_file(path):
    if not path or not os.path.isfile(path):
        raise ViewError(f"no file {path}")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path} is empty")
    return path


def open_text(path):
    need_file(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def corner_files(entries):
    files = {}
    for entry in entries:
        corner, _, path = entry.partition(":")
        if corner not in CORNERS or not path:
            raise ViewError(f"'{entry}' is not CORNER:FILE with a corner of {', '.join(CORNERS)}")
        files[corner] = path
    return files


def um(value):
    return f"{value:.3f}"


# Netlist

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        found = []
        for part in split_top(expression[1:-1]):
            found += net_bits(part, widths)
        return found
    if re.match(r"^\d*'[bBhHdD]", expression):
        return []
    match = re.match(rf"^({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
    if not match:
        raise ViewError(f"cannot read the net expression '{expression}'")
    name = plain(match.group(1))
    if match.group(2) is None:
        if name in widths and widths[name] is not None:
            return bits(name, *widths[name])
        return [name]
    msb = int(match.group(2))
    lsb = int(match.group(3)) if match.group(3) is not None else msb
    return bits(name, msb, lsb)


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.widths = {}
        self.wires = set()
        self.aliases = []
        self.instances = []
        self.read()

    def read(self):
        with open_text(self.path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(rf"^\s*module\s+{re.escape(self.module)}\s*\(", text, re.M)
        if not start:
            raise ViewError(f"{self.path} has no module {self.module}")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise ViewError(f"{self.path}: module {self.module} has no endmodule")
        body = text[start.start():end]
        statements = body.split(";")
        header = statements.pop(0)
        if not header.rstrip().endswith(")"):
            raise ViewError(f"{self.path}: cannot read the port list of {self.module}")
        for statement in statements:
            statement = " ".join(statement.split())
            if statement:
                self.statement(statement)
        if not self.ports:
            raise ViewError(f"{self.path}: {self.module} declares no ports")

    def statement(self, statement):
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            span = (int(msb), int(lsb)) if msb is not None else None
            for name in split_top(names):
                name = plain(name.strip())
                self.widths[name] = span
                for bit in bits(name, *(span or (None, None))):
                    if kind == "wire":
                        self.wires.add(bit)
                    else:
                        self.ports[bit] = kind
            return
        assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
        if assignment:
            left = net_bits(assignment.group(1), self.widths)
            right = net_bits(assignment.group(2), self.widths)
            if len(left) != len(right):
                raise ViewError(f"{self.path}: assign of {len(right)} bits to {len(left)}: {statement[:80]}")
            self.aliases += list(zip(left, right))
            return
        instance = re.match(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement)
        if instance:
            cell, name, connections = instance.groups()
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin:
                    raise ViewError(f"{self.path}: cannot read the connection '{connection.strip()[:60]}' of {plain(name)}")
                pins[pin.group(1)] = net_bits(pin.group(2), self.widths)
            self.instances.append((plain(cell), plain(name), pins))
            return
        raise ViewError(f"{self.path}: cannot read the statement '{statement[:80]}'")

    def buses(self):
        return {name: span for name, span in self.widths.items() if span is not None and name in self.port_names()}

    def port_names(self):
        return {re.sub(r"\[\d+\]$", "", bit) for bit in self.ports}

    # Group the nets that assigns join, each group under its members
    def net_groups(self):
        parent = {}

        def root(name):
            parent.setdefault(name, name)
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        for name in list(self.ports) + list(self.wires):
            root(name)
        for left, right in self.aliases:
            parent[root(left)] = root(right)
        groups = {}
        for name in list(parent):
            groups.setdefault(root(name), set()).add(name)
        return groups

    def connections(self):
        count = {}
        for _, _, pins in self.instances:
            for nets in pins.values():
                for net in nets:
                    count[net] = count.get(net, 0) + 1
        return count


# Layout database facts, written under openroad -python

def command_layout(args):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, need_file(args.db))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ViewError(f"{args.db} holds no block")
    block = chip.getBlock()
    die = block.getDieArea()
    facts = {
        "db": os.path.abspath(args.db),
        "block": block.getName(),
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "terms": {},
        "macros": [],
        "nets": len(block.getNets()),
    }
    for term in block.getBTerms():
        boxes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                boxes.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        facts["terms"][term.getName()] = {"direction": term.getIoType(), "use": term.getSigType(), "boxes": boxes}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() != "BLOCK":
            continue
        box = instance.getBBox()
        facts["macros"].append({
            "name": instance.getName(), "master": master.getName(), "orient": instance.getOrient(),
            "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()],
            "size": [master.getWidth(), master.getHeight()],
        })
    with open(args.json, "w") as out:
        json.dump(facts, out)
    print(f"views: layout: {facts['block']}, {len(facts['terms'])} pins and {len(facts['macros'])} macros "
          f"from {args.db}", flush=True)
    return 0


def read_layout(check, db, work):
    need_file(db)
    os.makedirs(work, exist_ok=True)
    facts_file = os.path.join(work, f"layout_{check.name.replace(' ', '_')}.json")
    if os.path.exists(facts_file):
        os.remove(facts_file)
    check.say(f"reading {db} with openroad")
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
               "layout", "--db", db, "--json", facts_file]
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        raise ViewError("openroad is not on the PATH")
    if run.returncode != 0 or not os.path.exists(facts_file):
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        raise ViewError(f"openroad could not read {db}: {' / '.join(tail)}")
    with open(facts_file) as source:
        return json.load(source)


# LEF

def lef_tokens(path):
    tokens = []
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                tokens.append((word, number))
    return tokens


class Lef:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.position = 0
        self.units = None
        self.macros = {}
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise ViewError(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            word, _ = self.next()
            if word == ";":
                return words
            words.append(word)

    def unparsed(self, word, line, where):
        raise ViewError(f"{self.path} line {line}: unparsed statement '{word}' in {where}")

    def parse(self):
        while self.position < len(self.tokens):
            word, line = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement()
            elif word == "UNITS":
                self.parse_units()
            elif word == "MACRO":
                name, _ = self.next()
                self.macros[name] = self.parse_macro(name)
            elif word == "END":
                ending, _ = self.next()
                if ending != "LIBRARY":
                    self.unparsed(f"END {ending}", line, "the library")
            else:
                self.unparsed(word, line, "the library")
        if self.units is None:
            raise ViewError(f"{self.path} has no UNITS DATABASE MICRONS")

    def parse_units(self):
        while True:
            word, line = self.next()
            if word == "DATABASE":
                words = self.statement()
                if len(words) != 2 or words[0] != "MICRONS":
                    self.unparsed("DATABASE", line, "UNITS")
                self.units = int(float(words[1]))
            elif word == "END":
                self.next()
                return
            else:
                self.statement()

    def dbu(self, value):
        return round(float(value) * self.units)

    def parse_macro(self, name):
        macro = {"size": None, "origin": [0, 0], "foreign": None, "pins": {}, "obs": [], "class": None}
        while True:
            word, line = self.next()
            if word == "END":
                ending, _ = self.next()
                if ending != name:
                    raise ViewError(f"{self.path} line {line}: MACRO {name} ends as {ending}")
                return macro
            if word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.unparsed("SIZE", line, name)
                macro["size"] = [self.dbu(words[0]), self.dbu(words[2])]
            elif word == "ORIGIN":
                words = self.statement()
                macro["origin"] = [self.dbu(words[0]), self.dbu(words[1])]
            elif word == "FOREIGN":
                words = self.statement()
                macro["foreign"] = [words[0]] + [self.dbu(value) for value in words[1:3]]
            elif word == "CLASS":
                macro["class"] = " ".join(self.statement())
            elif word in ("SYMMETRY", "SITE"):
                self.statement()
            elif word == "PIN":
                pin_name, _ = self.next()
                macro["pins"][pin_name] = self.parse_pin(pin_name)
            elif word == "OBS":
                macro["obs"] = self.parse_shapes("OBS")
            else:
                self.unparsed(word, line, f"MACRO {name}")

    def parse_pin(self, name):
        pin = {"direction": None, "use": None, "shapes": []}
        while True:
            word, line = self.next()
            if word == "END":
                ending, _ = self.next()
                if ending != name:
                    raise ViewError(f"{self.path} line {line}: PIN {name} ends as {ending}")
                return pin
            if word == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif word == "USE":
                pin["use"] = " ".join(self.statement())
            elif word == "SHAPE":
                self.statement()
            elif word == "PORT":
                pin["shapes"] += self.parse_shapes("PORT")
            else:
                self.unparsed(word, line, f"PIN {name}")

    def parse_shapes(self, where):
        shapes, layer = [], None
        while True:
            word, line = self.next()
            if word == "END":
                return shapes
            if word == "LAYER":
                words = self.statement()
                layer = words[0]
            elif word == "RECT":
                words = self.statement()
                if len(words) != 4 or layer is None:
                    self.unparsed("RECT", line, where)
                x0, y0, x1, y1 = (self.dbu(value) for value in words)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                self.unparsed(word, line, where)


def edge_of(box, width, height):
    _, x0, y0, x1, y1 = box
    if x0 <= 0:
        return "west"
    if y0 <= 0:
        return "south"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    return "inside"


def read_pin_order(path):
    order = {}
    with open_text(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                raise ViewError(f"{path} line {number}: not 'side layer pin'")
            order.setdefault(words[0], []).append((words[2], words[1]))
    if not order:
        raise ViewError(f"{path} lists no pins")
    return order


def command_lef(args):
    check = Check(f"lef {os.path.splitext(os.path.basename(args.lef))[0]}")
    check.say(f"{args.lef} against {args.db}")
    lef = Lef(need_file(args.lef))
    layout = read_layout(check, args.db, args.work)
    scale = layout["dbu"] / lef.units
    if scale != int(scale):
        raise ViewError(f"LEF units {lef.units} do not divide the database's {layout['dbu']}")
    scale = int(scale)
    x_die, y_die, x_end, y_end = layout["die"]

    # Compare the outline
    block = layout["block"]
    check.expect(list(lef.macros) == [block], f"LEF macros {list(lef.macros)}, database block {block}")
    if block not in lef.macros:
        return check.finish()
    macro = lef.macros[block]
    if macro["size"] is None:
        raise ViewError(f"MACRO {block} has no SIZE")
    size = [value * scale for value in macro["size"]]
    die_size = [x_end - x_die, y_end - y_die]
    check.say(f"size {um(size[0] / layout['dbu'])} x {um(size[1] / layout['dbu'])} um, "
              f"die {um(die_size[0] / layout['dbu'])} x {um(die_size[1] / layout['dbu'])} um")
    check.expect(size == die_size, "SIZE differs from the die")
    check.expect(macro["class"] == "BLOCK", f"CLASS {macro['class']}, not BLOCK")
    check.expect(macro["origin"] == [0, 0], f"ORIGIN {macro['origin']}")

    # Compare pin names, directions and uses
    terms = layout["terms"]
    pins = macro["pins"]
    check.say(f"{len(pins)} LEF pins, {len(terms)} database pins")
    for name in sorted(set(terms) - set(pins)):
        check.expect(False, f"pin {name} is in the database, not in the LEF")
    for name in sorted(set(pins) - set(terms)):
        check.expect(False, f"pin {name} is in the LEF, not in the database")
    uses = {"SIGNAL": "SIGNAL", "CLOCK": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND"}
    layers = {}
    for name in sorted(set(pins) & set(terms)):
        pin, term = pins[name], terms[name]
        check.expect(pin["direction"] == term["direction"],
                     f"{name} is {pin['direction']} in the LEF, {term['direction']} in the database")
        check.expect(uses.get(pin["use"], pin["use"]) == uses.get(term["use"], term["use"]),
                     f"{name} is USE {pin['use']} in the LEF, {term['use']} in the database")

        # Compare shapes, layer and position
        lef_shapes = sorted((layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                            for layer, x0, y0, x1, y1 in pin["shapes"])
        db_shapes = sorted((layer, x0 - x_die, y0 - y_die, x1 - x_die, y1 - y_die)
                           for layer, x0, y0, x1, y1 in term["boxes"])
        if check.expect(bool(lef_shapes), f"{name} has no shape in the LEF"):
            check.expect(lef_shapes == db_shapes,
                         f"{name} shapes {lef_shapes[:2]} in the LEF, {db_shapes[:2]} in the database")
        for shape in lef_shapes:
            layers.setdefault((uses.get(pin["use"], pin["use"]), shape[0]), set()).add(name)
    for (use, layer), names in sorted(layers.items()):
        check.say(f"{use.lower()} pins on {layer}: {len(names)}")

    # Compare the sides with the pin order
    if args.pin_order:
        order = read_pin_order(args.pin_order)
        found = {}
        for name, pin in pins.items():
            if uses.get(pin["use"]) != "SIGNAL" or not pin["shapes"]:
                continue
            shape = [value * scale for value in pin["shapes"][0][1:]]
            side = edge_of([None] + shape, *die_size)
            along = shape[0] if side in ("south", "north") else shape[1]
            found.setdefault(side, []).append((along, name, pin["shapes"][0][0]))
        for side in sorted(set(order) | set(found)):
            placed = [(name, layer) for _, name, layer in sorted(found.get(side, []))]
            listed = order.get(side, [])
            check.say(f"{side} edge: {len(placed)} pins placed, {len(listed)} listed in {args.pin_order}")
            if not check.expect(placed == listed, f"the {side} edge's pins differ from the pin order"):
                for index, (have, want) in enumerate(zip(placed + [None] * len(listed), listed + [None] * len(placed))):
                    if have != want:
                        check.say(f"first difference on the {side} edge at position {index}: LEF {have}, order {want}")
                        break

    # Compare the supply pins with the bumps
    if args.power_sources:
        with open(need_file(args.power_sources), "rb") as source:
            plan = tomllib.load(source)
        sources = plan.get("power", {}).get("sources", {})
        if not sources:
            raise ViewError(f"{args.power_sources} has no [power] sources")
        for net, points in sorted(sources.items()):
            shapes = pins.get(net, {}).get("shapes", [])
            held = 0
            for layer, x, y in points:
                point = (round(x * lef.units), round(y * lef.units))
                inside = [shape for shape in shapes if shape[0] == layer
                          and shape[1] <= point[0] <= shape[3] and shape[2] <= point[1] <= shape[4]]
                if check.expect(len(inside) == 1, f"{net} bump at ({x}, {y}) um on {layer} lies in {len(inside)} LEF shapes"):
                    held += 1
            check.expect(len(shapes) == len(points), f"{net} has {len(shapes)} LEF shapes and {len(points)} bumps")
            check.say(f"{net}: {held} of {len(points)} bumps on a LEF shape, {len(shapes)} shapes")

    # Report the obstructions
    obstructed = sorted({shape[0] for shape in macro["obs"]})
    for layer, x0, y0, x1, y1 in macro["obs"]:
        check.expect(x0 >= 0 and y0 >= 0 and x1 * scale <= die_size[0] and y1 * scale <= die_size[1],
                     f"OBS on {layer} leaves the outline")
    check.say(f"obstructions on {', '.join(obstructed) if obstructed else 'no layer'}")
    return check.finish()


# GDS

def read_layer_map(path):
    with open_text(path) as source:
        text = source.read()
    names = {}
    for mapping in re.findall(r"layer_map\(([^)]*)\)", text):
        for entry in re.findall(r"'([^']+)'", mapping):
            match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if not match:
                raise ViewError(f"{path}: cannot read the layer map entry '{entry}'")
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not names:
        raise ViewError(f"{path} has no layer map")
    return names


def command_gds(args):
    check = Check("gds")
    check.say(f"{args.gds} against {args.db}")
    try:
        import klayout.db as kdb
    except ImportError:
        raise ViewError(f"{sys.executable} has no klayout module; run this check with the Python of PYTHON_EXE")
    names = read_layer_map(args.layer_map)
    numbers = {name: number for number, name in names.items()}
    layout_facts = read_layout(check, args.db, args.work)
    dbu = layout_facts["dbu"]
    x_die, y_die, x_end, y_end = (value / dbu for value in layout_facts["die"])

    # Read the stream
    layout = kdb.Layout()
    try:
        layout.read(need_file(args.gds))
    except RuntimeError as error:
        raise ViewError(f"klayout cannot read {args.gds}: {error}")
    grid = layout.dbu
    check.say(f"read {layout.cells()} cells, database unit {grid} um")

    # Compare the top cell and its outline
    tops = [cell.name for cell in layout.top_cells()]
    check.expect(tops == [layout_facts["block"]], f"top cells {tops}, database block {layout_facts['block']}")
    top = layout.cell(layout_facts["block"])
    if top is None:
        return check.finish()
    die = kdb.DBox(x_die, y_die, x_end, y_end)
    box = top.dbbox()
    check.say(f"top cell {top.name}, bounding box {box}, die {die}")
    if not check.expect(abs(box.left - die.left) < grid and abs(box.bottom - die.bottom) < grid
                        and abs(box.right - die.right) < grid and abs(box.top - die.top) < grid,
                        f"the bounding box {box} is not the die {die}"):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            reach = top.dbbox_per_layer(index)
            if not reach.empty() and not (die.contains(reach.p1) and die.contains(reach.p2)):
                name = names.get((info.layer, info.datatype), "not in the kit's layer map")
                check.say(f"layer {info.layer}/{info.datatype} ({name}) reaches {reach}, outside the die")
    if "DIEAREA" not in numbers:
        raise ViewError(f"{args.layer_map} maps no DIEAREA layer")
    index = layout.find_layer(*numbers["DIEAREA"])
    outline = [shape.dbbox() for shape in top.shapes(index).each()] if index is not None else []
    if check.expect(len(outline) == 1 and outline[0] == die, f"DIEAREA shapes {outline}, die {die}"):
        check.say(f"DIEAREA outline {outline[0]} is the die")

    # Compare the macro placements
    placed = {}
    for instance in top.each_inst():
        placed.setdefault(layout.cell(instance.cell_index).name, []).append(instance)
    masters = {}
    for macro in layout_facts["macros"]:
        masters.setdefault(macro["master"], []).append(macro)
    for master, macros in sorted(masters.items()):
        instances = placed.get(master, [])
        check.expect(len(instances) == len(macros),
                     f"{len(instances)} instances of {master} in the GDS, {len(macros)} in the database")
        left = list(instances)
        for macro in macros:
            if macro["orient"] not in ORIENTATIONS:
                raise ViewError(f"{macro['name']} is placed {macro['orient']}, which this check does not map")
            angle, mirror = ORIENTATIONS[macro["orient"]]
            x0, y0, x1, y1 = (value / dbu for value in macro["box"])
            x = x1 if macro["orient"] in ("MY", "R180") else x0
            y = y1 if macro["orient"] in ("MX", "R180") else y0
            match = None
            for instance in left:
                transform = instance.dcplx_trans
                if (abs(transform.disp.x - x) < grid and abs(transform.disp.y - y) < grid
                        and transform.is_mirror() == mirror
                        and round(transform.angle) % 360 == angle):
                    match = instance
                    break
            if check.expect(match is not None, f"{macro['name']} ({master} {macro['orient']} at ({um(x0)}, {um(y0)}) um) "
                                               f"has no instance in the GDS"):
                left.remove(match)

        # Check the merged layout of each macro master
        cell = layout.cell(master)
        if cell is None:
            check.expect(False, f"the GDS has no cell {master}")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        children = cell.child_instances()
        width, height = (value / dbu for value in macros[0]["size"])
        if master == args.partition:
            if not check.expect(shapes > 0 and children > 0, f"{master} is empty: {shapes} shapes, {children} instances"):
                continue
            reach = cell.dbbox()
            check.expect(abs(reach.width() - width) < grid and abs(reach.height() - height) < grid,
                         f"{master} spans {um(reach.width())} x {um(reach.height())} um, its outline "
                         f"{um(width)} x {um(height)} um")
            check.say(f"{master}: {len(instances)} placed, {shapes} shapes and {children} instances in its cell, "
                      f"{um(reach.width())} x {um(reach.height())} um")
        else:
            state = "empty" if cell.is_empty() else f"{shapes} shapes, {children} instances"
            check.say(f"{master}: {len(instances)} placed, cell {state}")
    check.expect(args.partition in masters, f"the database has no instance of {args.partition}")

    # Compare pin shapes and labels
    labelled = 0
    for name, term in sorted(layout_facts["terms"].items()):
        for layer, x0, y0, x1, y1 in term["boxes"]:
            pin_box = kdb.DBox(x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
            pin_layer = numbers.get(f"{layer}.PIN")
            label_layer = numbers.get(f"{layer}.LABEL")
            if pin_layer is None or label_layer is None:
                raise ViewError(f"the layer map has no {layer}.PIN or {layer}.LABEL")
            index = layout.find_layer(*pin_layer)
            region = pin_box.enlarged(grid, grid)
            shapes = [] if index is None else [shape.dbbox() for shape in top.shapes(index).each_overlapping(region)]
            check.expect(pin_box in shapes, f"{name}: no {layer}.PIN shape at {pin_box}")
            index = layout.find_layer(*label_layer)
            texts = [] if index is None else [shape.text_string for shape in top.shapes(index).each_overlapping(region)
                                              if shape.is_text()]
            if check.expect(name in texts, f"{name}: no {layer}.LABEL text on its pin at {pin_box}"):
                labelled += 1
    check.say(f"{labelled} pin shapes labelled with their pin's name")
    return check.finish()


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    with open_text(path) as source:
        text = source.read().replace("\\\n", " ")
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*"):
            line += word.count("\n")
            continue
        tokens.append((word, line))
        line += word.count("\n")
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return group
            if word in "{}();:,":
                raise ViewError(f"{path} line {line}: unparsed '{word}' in {group.kind}")
            following, _ = take()
            if following == ":":
                value, _ = take()
                group.attributes[word] = unquote(value)
                if peek() == ";":
                    take()
            elif following == "(":
                arguments = []
                while True:
                    item, item_line = take()
                    if item == ")":
                        break
                    if item == ",":
                        continue
                    if item in "{};:":
                        raise ViewError(f"{path} line {item_line}: unparsed '{item}' in the arguments of {word}")
                    arguments.append(unquote(item))
                if peek() == "{":
                    take()
                    group.groups.append(body(Group(word, arguments, line)))
                else:
                    group.attributes.setdefault(word, arguments)
                    if peek() == ";":
                        take()
            else:
                raise ViewError(f"{path} line {line}: unparsed statement '{word} {following}'")

    word, line = take()
    if word != "library" or take()[0] != "(":
        raise ViewError(f"{path} does not begin with a library group")
    name, _ = take()
    if take()[0] != ")" or take()[0] != "{":
        raise ViewError(f"{path}: cannot read the library group's header")
    library = body(Group("library", [unquote(name)], line))
    if position != len(tokens):
        raise ViewError(f"{path} line {tokens[position][1]}: text after the library group")
    return library


def numbers_of(arguments, where):
    found = []
    for argument in arguments:
        for item in argument.split(","):
            item = item.strip()
            if not item:
                continue
            try:
                value = float(item)
            except ValueError:
                raise ViewError(f"{where}: '{item}' is not a number")
            if not math.isfinite(value):
                raise ViewError(f"{where}: {item} is not finite")
            found.append(value)
    return found


TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


class Model:
    def __init__(self, path, module):
        self.path = path
        self.library = read_liberty(path)
        for group in self.library.groups:
            if group.kind not in ("lu_table_template", "type", "cell"):
                raise ViewError(f"{path} line {group.line}: unparsed group {group.kind} in the library")
        cells = self.library.children("cell")
        if [cell.arguments[0] for cell in cells] != [module]:
            raise ViewError(f"{path} holds cells {[cell.arguments[0] for cell in cells]}, not {module}")
        self.cell = cells[0]
        self.types = {group.arguments[0]: group for group in self.library.children("type")}
        self.pins = {}
        self.buses = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.add_pin(group)
            elif group.kind == "bus":
                self.add_bus(group)
            elif group.kind not in ("pg_pin", "leakage_power"):
                raise ViewError(f"{path} line {group.line}: unparsed group {group.kind} in the cell")

    def add_pin(self, group, direction=None):
        name = group.arguments[0]
        timings = []
        for other in group.groups:
            if other.kind != "timing":
                raise ViewError(f"{self.path} line {other.line}: unparsed group {other.kind} in pin {name}")
        for timing in group.children("timing"):
            tables = {}
            for table in timing.groups:
                where = f"{self.path} line {table.line}"
                if table.kind not in TABLES:
                    raise ViewError(f"{where}: unparsed group {table.kind} in a timing group of {name}")
                values = numbers_of(table.value("values", []), where)
                index = numbers_of(table.value("index_1", []), where)
                if not values:
                    raise ViewError(f"{where}: {table.kind} has no values")
                if index and len(index) != len(values):
                    raise ViewError(f"{where}: {table.kind} has {len(values)} values for {len(index)} loads")
                tables[table.kind] = (index, values)
            timings.append({"related": timing.value("related_pin"), "type": timing.value("timing_type", "combinational"),
                            "tables": tables})
        self.pins[name] = {"direction": group.value("direction", direction), "clock": group.value("clock") == "true",
                           "timings": timings}

    def add_bus(self, group):
        name = group.arguments[0]
        kind = self.types.get(group.value("bus_type"))
        if kind is None:
            raise ViewError(f"{self.path} line {group.line}: bus {name} has no type {group.value('bus_type')}")
        span = (int(kind.value("bit_from")), int(kind.value("bit_to")))
        self.buses[name] = span
        members = set(bits(name, *span))
        for pin in group.children("pin"):
            if pin.arguments[0] not in members:
                raise ViewError(f"{self.path} line {pin.line}: {pin.arguments[0]} is outside bus {name}")
            self.add_pin(pin, group.value("direction"))
        for member in members - set(self.pins):
            self.pins[member] = {"direction": group.value("direction"), "clock": False, "timings": []}

    def arcs(self):
        return {(name, timing["related"], timing["type"]) for name, pin in self.pins.items() for timing in pin["timings"]}


def sdc_ports(path, command):
    found = set()
    with open_text(path) as source:
        for line in source:
            if not re.match(rf"^\s*{command}\b", line):
                continue
            for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
                found.update(group.strip("{}").split())
    return found


def kit_corner(kit, tag):
    files = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_INVBUF_RVT_{tag}_nldm_*.lib*")))
    if not files:
        raise ViewError(f"no INVBUF RVT {tag} Liberty in {kit}")
    corner = {}
    with open_text(files[0]) as source:
        for line in source:
            match = re.match(r"^\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)", line)
            if match:
                corner[match.group(1)] = float(match.group(2))
            if len(corner) == 2:
                return corner
    raise ViewError(f"{files[0]} names no nominal voltage and temperature")


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def command_liberty(args):
    check = Check(f"liberty {args.module}")
    files = corner_files(args.liberty)
    netlist = Netlist(args.netlist, args.module)
    check.say(f"{len(netlist.ports)} port bits of {args.module} in {args.netlist}")
    clocks = sdc_ports(args.sdc, "create_clock")
    constants = sdc_ports(args.sdc, "set_case_analysis")
    no_hold = sdc_ports(args.sdc, r"set_false_path\s+-hold")
    check.say(f"{args.sdc}: clocks {sorted(clocks)}, constants {sorted(constants)}, no hold check on {sorted(no_hold)}")

    # Find the outputs that tie cells drive
    tied = set()
    for cell, _, pins in netlist.instances:
        if cell.startswith("TIE"):
            for nets in pins.values():
                tied.update(net for net in nets if net in netlist.ports)

    signatures = {}
    for corner, path in sorted(files.items()):
        check.say(f"{corner}: reading {path}")
        model = Model(need_file(path), args.module)

        # Compare the corner with the kit's
        expected = kit_corner(args.kit_liberty, CORNERS[corner])
        voltage = float(model.library.value("nom_voltage", "nan"))
        temperature = float(model.library.value("nom_temperature", "nan"))
        check.expect(abs(voltage - expected["voltage"]) < 1e-6 and abs(temperature - expected["temperature"]) < 1e-6,
                     f"{corner}: {voltage} V {temperature} C, the kit's {CORNERS[corner]} is "
                     f"{expected['voltage']} V {expected['temperature']} C")
        check.expect(model.library.value("time_unit") == "1ps", f"{corner}: time unit {model.library.value('time_unit')}")

        # Compare pins with the netlist's ports
        # The model writer lists the supply pins as plain pins, which the netlist lacks.
        supplies = set(args.supply) & set(model.pins)
        for name in sorted(supplies):
            check.expect(not model.pins[name]["timings"], f"{corner}: supply pin {name} has timing arcs")
        pins = set(model.pins) - supplies
        for name in sorted(set(netlist.ports) - pins):
            check.expect(False, f"{corner}: port {name} of the netlist is not in the Liberty")
        for name in sorted(pins - set(netlist.ports)):
            check.expect(False, f"{corner}: pin {name} of the Liberty is not a port of the netlist")
        for name in sorted(pins & set(netlist.ports)):
            check.expect(model.pins[name]["direction"] == netlist.ports[name],
                         f"{corner}: {name} is {model.pins[name]['direction']} in the Liberty, "
                         f"{netlist.ports[name]} in the netlist")
        for name, span in sorted(netlist.buses().items()):
            check.expect(model.buses.get(name) == span,
                         f"{corner}: bus {name} is {model.buses.get(name)} in the Liberty, {span} in the netlist")

        # Check the arcs of each port
        clock_pins = {name for name in pins if model.pins[name]["clock"]}
        check.expect(clock_pins == clocks, f"{corner}: clock pins {sorted(clock_pins)}, the constraints' clocks {sorted(clocks)}")
        counts = {"clock": 0, "constant": 0, "input": 0, "output": 0, "tied": 0}
        for name in sorted(pins & set(netlist.ports)):
            pin = model.pins[name]
            kinds = {timing["type"] for timing in pin["timings"]}
            related = {timing["related"] for timing in pin["timings"] if timing["related"] is not None}
            check.expect(related <= clocks, f"{corner}: {name} has arcs from {sorted(related - clocks)}, not a clock")
            group = port_group(name)
            if name in clocks:
                counts["clock"] += 1
                check.expect({"min_clock_tree_path", "max_clock_tree_path"} <= kinds,
                             f"{corner}: clock {name} has arcs {sorted(kinds)}, not its clock tree paths")
            elif name in constants or group in constants:
                counts["constant"] += 1
                check.expect(not kinds, f"{corner}: {name} is held constant, yet has arcs {sorted(kinds)}")
            elif netlist.ports[name] == "input":
                counts["input"] += 1
                want = {"setup_rising"} if (name in no_hold or group in no_hold) else {"setup_rising", "hold_rising"}
                check.expect(want <= kinds, f"{corner}: input {name} has arcs {sorted(kinds)}, not {sorted(want)}")
            elif name in tied:
                counts["tied"] += 1
                check.expect(not kinds, f"{corner}: {name} is driven by a tie cell, yet has arcs {sorted(kinds)}")
            else:
                counts["output"] += 1
                check.expect(kinds & {"rising_edge", "falling_edge", "combinational"},
                             f"{corner}: output {name} has arcs {sorted(kinds)}, none from a clock")
        check.say(f"{corner}: {counts['input']} timed inputs, {counts['output']} clocked outputs, "
                  f"{counts['clock']} clocks, {counts['constant']} constant inputs, {counts['tied']} tied outputs, "
                  f"supply pins {sorted(supplies)}")
        signatures[corner] = (set(model.pins), model.arcs())

    # Compare the corners with each other
    first = sorted(signatures)[0]
    for corner in sorted(signatures)[1:]:
        check.expect(signatures[corner][0] == signatures[first][0], f"{corner} and {first} have different pins")
        difference = signatures[corner][1] ^ signatures[first][1]
        check.expect(not difference, f"{corner} and {first} differ in {len(difference)} arcs, first {sorted(difference)[:2]}")
    missing = sorted(set(CORNERS) - set(files))
    check.expect(not missing, f"no Liberty for {missing}")
    return check.finish()


# Timing against sta on the routed netlist

TIMING_SCRIPT = r"""
proc say { message } {
  puts "flat: $message"
  flush stdout
}

# Read the corner's cells and the macros
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if { ![link_design $module] } {
  error "$module does not link"
}
read_spef $spef
say "read [llength $libraries] Liberty files, $netlist and $spef"

# Time as the model was written
# The model's own constraints give the clocks, the constants and the output load; the
# port delays are set to zero here so that a slack reads directly as the model's figure.
read_sdc $constraints
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach pair $clock_transition {
  lassign $pair clock transition
  set_input_transition $transition [get_ports $clock]
  say "set the clock port $clock to a transition of $transition ps"
}

# Measure the clock tree paths
foreach clock $clocks {
  with_output_to_variable latency [list report_clock_latency -clock $clock -digits 4]
  set edge ""
  foreach line [split $latency "\n"] {
    if { [regexp {^(rise|fall) -> } $line -> edge] } {
      continue
    }
    if { $edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $line -> early late] } {
      say "clock $clock $edge $early $late"
      set edge ""
    }
  }
}

# Measure clock to output at the table's loads
foreach entry $outputs {
  lassign $entry port clock period loads
  set_output_delay 0 -clock $clock [get_ports $port]
  foreach load $loads {
    set_load $load [get_ports $port]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay max -group_path_count 1]
      if { [llength $ends] != 1 } {
        say "output $port $transition $load none"
        continue
      }
      set value [expr { $period - [get_property [lindex $ends 0] slack] }]
      say "output $port $transition $load $value"
    }
  }
  set_load $port_load [get_ports $port]
}
# Measure input setup and hold
# A model whose checks are derated tables over the data pin's transition (the
# partition's) is measured with the constraints' derates, at each of its table's
# transitions; a scalar model at the ideal edge it was written with.
if { $derates ne "" } {
  read_sdc $derates
  say "read the derates in $derates"
}
foreach entry $inputs {
  lassign $entry port clock period transitions
  set_input_delay 0 -clock $clock [get_ports $port]
  foreach slew $transitions {
    if { $slew ne "ideal" } {
      set_input_transition $slew [get_ports $port]
    }
    foreach transition {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side -group_path_count 1]
        if { [llength $ends] != 1 } {
          say "input $port $transition $side $slew none"
          continue
        }
        set end [lindex $ends 0]
        set capture [get_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        set value [expr { $side eq "max" ? $period - $slack : -$slack }]
        say "input $port $transition $side $slew $value $capture [get_full_name [get_property $end endpoint]]"
      }
    }
  }
}
say "done"
"""


def input_transitions(model, name, written):
    """The transitions at which an input's checks are measured: each point of its tables, or the ideal edge"""
    if not written:
        return ["ideal"]
    points = set()
    for timing in model.pins[name]["timings"]:
        if timing["type"] in ("setup_rising", "hold_rising"):
            for table in ("rise_constraint", "fall_constraint"):
                if table not in timing["tables"]:
                    continue
                index = timing["tables"][table][0]
                if not index:
                    raise ViewError(f"{name} {timing['type']} {table} is kept as written, in a model with "
                                    f"derated tables: sample another input")
                points.update(index)
    if not points:
        raise ViewError(f"{name} has no check tables")
    return [f"{point:g}" for point in sorted(points)]


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def interpolate(index, values, load):
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ViewError(f"load {load} fF is outside the table {index}")


def model_constraints(source, target):
    kept = 0
    with open_text(source) as text, open(target, "w") as out:
        for line in text:
            if re.match(r"^\s*(create_clock|set_case_analysis|set_load)\b", line):
                out.write(line)
                kept += 1
    if kept == 0:
        raise ViewError(f"{source} has no clocks")
    return target


def command_timing(args):
    check = Check(f"timing {args.module}")
    files = corner_files(args.liberty)
    partitions = corner_files(args.partition_liberty or [])
    platform = os.path.join(args.flow_home, "platforms", "asap7", "lib", "NLDM")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    constraints = model_constraints(args.sdc, os.path.join(args.work, "model_clocks.sdc"))
    with open_text(args.sdc) as source:
        text = source.read()
    periods = {name: float(period) for name, period in
               re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text, re.M)}
    loads = {float(value) for value in re.findall(r"set_load\s+([\d.]+)\s+\[all_outputs\]", text)}
    if len(loads) != 1:
        raise ViewError(f"{args.sdc} sets {len(loads)} output loads, not one")
    port_load = loads.pop()
    check.say(f"{args.sdc}: clocks {periods}, output load {port_load} fF; tolerance {TOLERANCE_PS} ps")

    for corner in args.corners:
        if corner not in files or (args.partition_liberty and corner not in partitions):
            raise ViewError(f"no Liberty of the {corner} corner for {args.module} or its partition")
        model = Model(need_file(files[corner]), args.module)
        if model.library.value("time_unit") != "1ps":
            raise ViewError(f"{files[corner]}: time unit {model.library.value('time_unit')}, not 1ps")
        # A model from flow/lookup_partition/abstract.tcl names its clock transition and
        # carries derated checks; it is measured the way it was written.
        written = re.search(r"checks derated, over the data pin transition; clock transitions (\S+ [\d.]+ ps(, \S+ [\d.]+ ps)*)",
                            unquote(model.library.value("comment", '""')))
        clock_transition = ""
        if written:
            named = dict(re.findall(r"(\S+) ([\d.]+) ps", written.group(1)))
            if set(named) != set(periods):
                raise ViewError(f"{files[corner]} names transitions for {sorted(named)}, the constraints' clocks are {sorted(periods)}")
            clock_transition = " ".join(f"{{{name} {value}}}" for name, value in sorted(named.items()))
        derates = ""
        if written:
            derates = os.path.join(args.work, "derates.sdc")
            with open_text(args.sdc) as source, open(derates, "w") as out:
                lines = [line for line in source if re.match(r"^\s*set_timing_derate\b", line)]
                out.writelines(lines)
            if not lines:
                raise ViewError(f"{files[corner]} has derated checks, and {args.sdc} has no set_timing_derate")
            check.say(f"{corner}: checks derated, as tables; clock transitions {written.group(1)}; "
                      f"{len(lines)} derates from {args.sdc}")

        # Pick the sampled ports
        setup, hold, launch = {}, {}, {}
        for name, pin in model.pins.items():
            for timing in pin["timings"]:
                values = [value for _, table in timing["tables"].items() for value in table[1]]
                if not values:
                    continue
                if timing["type"] == "setup_rising":
                    setup.setdefault(timing["related"], []).append((max(values), name))
                elif timing["type"] == "hold_rising":
                    hold.setdefault(timing["related"], []).append((max(values), name))
                elif timing["type"] == "rising_edge":
                    launch.setdefault(timing["related"], []).append((max(values), name))
        chosen_inputs = set(args.inputs)
        chosen_outputs = set(args.outputs)
        for clock in setup:
            chosen_inputs.add(max(setup[clock])[1])
            chosen_inputs.add(max(hold[clock])[1])
        for clock in launch:
            chosen_outputs.add(max(launch[clock])[1])
        relation = {}
        for name in chosen_inputs | chosen_outputs:
            if name not in model.pins:
                raise ViewError(f"{files[corner]} has no pin {name}")
            related = {timing["related"] for timing in model.pins[name]["timings"]} - {None}
            if len(related) != 1 or related - set(periods):
                raise ViewError(f"{name} has arcs from {sorted(related)}, not from one clock of {sorted(periods)}")
            relation[name] = related.pop()
        load_of = {}
        for name in chosen_outputs:
            for timing in model.pins[name]["timings"]:
                index = timing["tables"].get("cell_rise", ([], []))[0]
                if not index:
                    raise ViewError(f"{name}: its clock to output arc has no load index")
                load_of[name] = min(index, key=lambda value: abs(value - port_load))
        check.say(f"{corner}: inputs {sorted(chosen_inputs)}, outputs {sorted(chosen_outputs)}")

        # Run sta on this corner
        tag = CORNERS[corner]
        libraries = []
        for vt in ("L", "R", "SL"):
            libraries += glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{vt}VT_{tag}_nldm_2*.lib*"))
        for macro in args.macros:
            libraries.append(need_file(os.path.join(platform, f"{macro}.lib")))
        if args.partition_liberty:
            libraries.append(need_file(partitions[corner]))
        if not any("asap7sc7p5t" in library for library in libraries):
            raise ViewError(f"no {tag} cell Liberty in {platform}")
        script = os.path.join(args.work, f"timing_{corner}.tcl")
        with open(script, "w") as out:
            out.write(f"set libraries {tcl_list(sorted(os.path.abspath(library) for library in libraries))}\n")
            out.write(f"set netlist {{{os.path.abspath(need_file(args.netlist))}}}\n")
            out.write(f"set spef {{{os.path.abspath(need_file(args.spef))}}}\n")
            out.write(f"set module {args.module}\nset constraints {{{constraints}}}\n")
            out.write(f"set clocks {tcl_list(sorted(periods))}\nset port_load {port_load}\n")
            out.write(f"set clock_transition {{{clock_transition}}}\nset derates {{{derates}}}\n")
            out.write("set inputs {" + " ".join(f"{{{{{name}}} {relation[name]} {periods[relation[name]]} "
                                               f"{tcl_list(input_transitions(model, name, written))}}}"
                                               for name in sorted(chosen_inputs)) + "}\n")
            out.write("set outputs {" + " ".join(f"{{{{{name}}} {relation[name]} {periods[relation[name]]} "
                                                f"{{{load_of[name]} {load_of[name] + port_load}}}}}"
                                                for name in sorted(chosen_outputs)) + "}\n")
            out.write(TIMING_SCRIPT)
        log = os.path.join(args.work, f"timing_{corner}.log")
        check.say(f"{corner}: running sta on {args.netlist} and {args.spef}, log {log}")
        with open(log, "w") as out:
            try:
                run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=out,
                                     stderr=subprocess.STDOUT)
            except FileNotFoundError:
                raise ViewError("sta is not on the PATH")
        measured = [line.split()[1:] for line in open(log) if line.startswith("flat: ")]
        if run.returncode != 0 or not measured or measured[-1] != ["done"]:
            raise ViewError(f"sta stopped on the {corner} corner, see {log}")

        # Compare the clock tree paths
        clock_lines = {(words[1], words[2]): (float(words[3]), float(words[4])) for words in measured if words[0] == "clock"}
        for clock in sorted(periods):
            timings = {timing["type"]: timing["tables"] for timing in model.pins[clock]["timings"]}
            for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                if (clock, edge) not in clock_lines:
                    raise ViewError(f"sta reported no {edge} latency of {clock}")
                early, late = clock_lines[(clock, edge)]
                for kind, flat in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
                    if kind not in timings or table not in timings[kind]:
                        raise ViewError(f"{clock} has no {kind} {table}")
                    value = timings[kind][table][1][0]
                    check.say(f"{corner}: {clock} {kind} {edge}: model {value:.2f}, sta {flat:.2f} ps")
                    check.expect(abs(value - flat) <= TOLERANCE_PS,
                                 f"{corner}: {clock} {kind} {edge} differs by {value - flat:.2f} ps")

        # Compare input setup and hold
        for words in measured:
            if words[0] != "input":
                continue
            name, transition, side, slew = words[1:5]
            if words[5] == "none":
                check.expect(False, f"{corner}: sta found no {side} path from {name} ({transition}, {slew})")
                continue
            flat, capture = float(words[5]), words[6]
            kind = "setup_rising" if side == "max" else "hold_rising"
            table = [timing["tables"] for timing in model.pins[name]["timings"] if timing["type"] == kind]
            if not table or f"{transition}_constraint" not in table[0]:
                check.expect(False, f"{corner}: {name} has no {kind} {transition}_constraint")
                continue
            index, values = table[0][f"{transition}_constraint"]
            if slew == "ideal":
                if index:
                    raise ViewError(f"{name} {kind} is a table, and the model names no clock transition")
                value = values[0]
            else:
                matches = [position for position, point in enumerate(index) if abs(point - float(slew)) < 1e-6]
                if len(matches) != 1:
                    raise ViewError(f"{name} {kind}: {slew} ps is not one of the table's transitions {index}")
                value = values[matches[0]]
            check.say(f"{corner}: {name} {kind.split('_')[0]} {transition} at {slew}: model {value:.2f}, "
                      f"sta {flat:.2f} ps (to {words[7]})")
            check.expect(capture == relation[name], f"{corner}: {name} is captured on {capture}, its arcs name {relation[name]}")
            check.expect(abs(value - flat) <= TOLERANCE_PS,
                         f"{corner}: {name} {kind} {transition} at {slew} differs by {value - flat:.2f} ps")

        # Compare clock to output
        # The same arc is also measured with the constraints' load added to the table's, which
        # shows whether the model's tables already carry that load.
        for words in measured:
            if words[0] != "output":
                continue
            name, transition, load = words[1], words[2], float(words[3])
            if words[4] == "none":
                check.expect(False, f"{corner}: sta found no path to {name} ({transition})")
                continue
            flat = float(words[4])
            tables = [timing["tables"] for timing in model.pins[name]["timings"] if timing["type"] == "rising_edge"][0]
            index, values = tables[f"cell_{transition}"]
            load_index = load_of[name]
            if abs(load - load_index) < 1e-6:
                value = interpolate(index, values, load)
                check.say(f"{corner}: {name} clock to output {transition} at {load} fF: model {value:.2f}, sta {flat:.2f} ps")
                check.expect(abs(value - flat) <= TOLERANCE_PS,
                             f"{corner}: {name} clock to output {transition} differs by {value - flat:.2f} ps")
            else:
                value = interpolate(index, values, load_index)
                check.say(f"{corner}: {name} clock to output {transition}: sta gives {flat:.2f} ps at {load:.2f} fF, "
                          f"the table's {load_index} fF plus the constraints' {port_load} fF, "
                          f"and the model {value - flat:.2f} ps more")
    return check.finish()


# SPEF

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}

def command_spef(args):
    check = Check(f"spef {args.module}")
    netlist = Netlist(args.netlist, args.module)
    groups = netlist.net_groups()
    connected = netlist.connections()
    check.say(f"{args.netlist}: {len(netlist.ports)} port bits, {len(netlist.wires)} wires, {len(groups)} nets "
              f"once assigns are joined")

    # Read the SPEF sections
    names, nets, ports = {}, [], []
    design = None
    section = "header"
    with open_text(need_file(args.spef)) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = line.split()[0]
            if word == "*DESIGN":
                design = line.split(None, 1)[1].strip('"')
            elif word in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = word
            elif word == "*D_NET":
                if section == "net":
                    raise ViewError(f"{args.spef} line {number}: *D_NET inside a net")
                section = "net"
                nets.append(line.split()[1])
            elif word == "*END":
                if section != "net":
                    raise ViewError(f"{args.spef} line {number}: *END outside a net")
                section = "between"
            elif section == "net":
                continue
            elif section == "*NAME_MAP" and re.match(r"^\*\d+\s+\S+$", line):
                index, name = line.split()
                names[index] = name
            elif section == "*PORTS" and re.match(r"^\S+\s+[IOB]\b", line):
                ports.append(word)
            elif section == "header" and word in SPEF_HEADER:
                continue
            elif section in ("*POWER_NETS", "*GROUND_NETS") and not word.startswith("*"):
                continue
            else:
                raise ViewError(f"{args.spef} line {number}: unparsed '{line[:60]}' in {section}")
    if section == "net":
        raise ViewError(f"{args.spef} ends inside a net")
    check.expect(design == args.module, f"*DESIGN {design}, not {args.module}")

    def resolve(name):
        return names.get(name, name).replace("\\", "")

    spef_nets = [resolve(name) for name in nets]
    spef_ports = {resolve(name) for name in ports}
    check.say(f"{args.spef}: {len(spef_nets)} nets, {len(spef_ports)} ports, {len(names)} names mapped")

    # Compare ports
    for name in sorted(set(netlist.ports) - spef_ports):
        check.expect(False, f"port {name} is not in the SPEF's *PORTS")
    for name in sorted(spef_ports - set(netlist.ports)):
        check.expect(False, f"*PORTS lists {name}, not a port of the netlist")

    # Compare nets
    owner = {}
    for root, members in groups.items():
        for member in members:
            owner[member] = root
    seen = {}
    for name in spef_nets:
        if check.expect(name in owner, f"SPEF net {name} is not a net of the netlist"):
            check.expect(owner[name] not in seen, f"SPEF nets {seen.get(owner[name])} and {name} are one net of the netlist")
            seen[owner[name]] = name
    # A net with one connection or none carries no parasitics, and the SPEF leaves it out.
    floating = 0
    for root, members in sorted(groups.items()):
        loads = sum(connected.get(member, 0) for member in members) + sum(1 for member in members if member in netlist.ports)
        if root in seen:
            continue
        if loads < 2:
            floating += 1
            continue
        check.expect(False, f"net {sorted(members)[0]} ({loads} connections) has no SPEF net")
    wanted = len(groups) - floating
    check.say(f"netlist nets with at least two connections: {wanted}; SPEF nets: {len(spef_nets)}; "
              f"{floating} netlist nets with one connection or none")
    check.expect(len(spef_nets) == wanted, f"{len(spef_nets)} SPEF nets against {wanted} connected nets of the netlist")
    return check.finish()


# Constraints

def sdc_lines(path):
    with open_text(path) as source:
        lines = [line.rstrip() for line in source]
    while lines and not lines[-1]:
        lines.pop()
    return lines


def command_sdc(args):
    check = Check("sdc")
    for level, netlist_path, module, names in ((args.top, args.netlist, args.top, ("func", "shift")),
                                               (args.partition, args.partition_netlist, args.partition, ("func", "shift"))):
        folder = args.dir if level == args.top else os.path.join(args.dir, level)
        netlist = Netlist(netlist_path, module)
        port_names = netlist.port_names() | set(netlist.ports)
        for mode in names:
            view = os.path.join(folder, f"{level}_{mode}.sdc")
            source = os.path.join(args.constraints, f"{level}_{mode}.sdc")
            check.say(f"{view} against {source}")
            check.expect(sdc_lines(need_file(view)) == sdc_lines(need_file(source)), f"{view} differs from {source}")
            named = set()
            for line in sdc_lines(view):
                for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
                    named.update(group.strip("{}").split())
            for name in sorted(named):
                check.expect(name in port_names, f"{view} names port {name}, which {module} does not have")
            check.say(f"{view}: {len(named)} port names, all checked against {netlist_path}")

    # Compare the model's constraints with the functional ones
    model = os.path.join(args.dir, f"{args.top}_model.sdc")
    func = os.path.join(args.dir, f"{args.top}_func.sdc")
    check.say(f"{model} against {func} without set_driving_cell, set_load and set_timing_derate")
    kept = [line for line in sdc_lines(need_file(func))
            if not re.match(r"^\s*(set_driving_cell|set_load|set_timing_derate)", line)]
    written = sdc_lines(need_file(model))
    check.expect(written[:1] and written[0].startswith("# Generated"), f"{model} has no header line")
    check.expect(written[1:] == kept, f"{model} is not {func} without drivers, loads and derates")
    return check.finish()


# Files and checksums

def command_files(args):
    check = Check("files")
    expected = [f"{args.top}.gds", f"{args.top}.lef", f"{args.top}.v", f"{args.top}.spef",
                f"{args.top}_func.sdc", f"{args.top}_shift.sdc", f"{args.top}_model.sdc", "MANIFEST"]
    expected += [f"{args.top}_{corner}.lib" for corner in CORNERS]
    expected += [f"{args.partition}/{args.partition}.{kind}" for kind in ("lef", "v", "spef")]
    expected += [f"{args.partition}/{args.partition}_{kind}" for kind in
                 ("func.sdc", "shift.sdc", "slow.lib", "fast.lib", "typical.lib")]
    check.say(f"{len(expected)} views expected in {args.dir}")
    for name in expected:
        path = os.path.join(args.dir, name)
        check.expect(os.path.isfile(path) and os.path.getsize(path) > 0, f"{name} is missing or empty")

    # Compare the checksums
    listed = {}
    with open_text(os.path.join(args.dir, "MANIFEST")) as source:
        for number, line in enumerate(source, 1):
            match = re.match(r"^([0-9a-f]{40})\s+\*?(\S+)$", line.strip())
            if not match:
                raise ViewError(f"MANIFEST line {number}: not 'sha1 file'")
            listed[os.path.normpath(match.group(2))] = match.group(1)
    present = set()
    for root, _, names in os.walk(args.dir):
        for name in names:
            present.add(os.path.normpath(os.path.relpath(os.path.join(root, name), args.dir)))
    for name in sorted(present - set(listed) - {"MANIFEST"}):
        check.expect(False, f"{name} is not in the MANIFEST")
    for name, digest in sorted(listed.items()):
        path = os.path.join(args.dir, name)
        if name == "MANIFEST":
            check.expect(False, f"the MANIFEST lists itself with sha1 {digest}, so 'sha1sum -c MANIFEST' fails on that line")
            continue
        if not check.expect(os.path.isfile(path), f"the MANIFEST lists {name}, which is missing"):
            continue
        sha = hashlib.sha1()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                sha.update(block)
        check.expect(sha.hexdigest() == digest, f"{name}: sha1 {sha.hexdigest()}, the MANIFEST says {digest}")
    check.say(f"{len(listed)} MANIFEST entries read")
    return check.finish()


# Damaged copies for the failing runs

def command_damage(args):
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    say = lambda message: print(f"views: damage {args.kind}: {message}", flush=True)

    if args.kind == "files":
        # Link every view but one into a folder
        if os.path.isdir(args.out):
            shutil.rmtree(args.out)
        left_out = os.path.normpath(args.drop)
        for root, _, names in os.walk(need_dir(args.source)):
            for name in names:
                relative = os.path.normpath(os.path.relpath(os.path.join(root, name), args.source))
                if relative == left_out:
                    continue
                target = os.path.join(args.out, relative)
                os.makedirs(os.path.dirname(target), exist_ok=True)
                os.symlink(os.path.abspath(os.path.join(root, name)), target)
        say(f"{args.out} links every view of {args.source} but {left_out}")
    elif args.kind == "lef":
        # Move one pin by a track
        text = open_text(args.source).read()
        match = re.search(rf"(PIN {re.escape(args.pin)}\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.S)
        if not match:
            raise ViewError(f"{args.source} has no PIN {args.pin} with a RECT")
        y0, y1 = float(match.group(3)) + 0.048, float(match.group(5)) + 0.048
        text = text[:match.start(2)] + f"{match.group(2)} {y0:.3f} {match.group(4)} {y1:.3f}" + text[match.end(5):]
        open(args.out, "w").write(text)
        say(f"{args.pin} moved 0.048 um north in {args.out}")
    elif args.kind == "gds":
        # Empty the partition's cell
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(need_file(args.source))
        cell = layout.cell(args.cell)
        if cell is None:
            raise ViewError(f"{args.source} has no cell {args.cell}")
        cell.prune_subcells()
        cell.clear()
        layout.write(args.out)
        say(f"{args.cell} emptied in {args.out}")
    elif args.kind in ("liberty", "timing"):
        # Drop one pin, or shift one setup figure
        text = open_text(args.source).read()
        start = text.find(f'pin("{args.pin}")')
        if start < 0:
            raise ViewError(f"{args.source} has no pin {args.pin}")
        if args.kind == "liberty":
            depth, position = 0, text.index("{", start)
            while True:
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            text = text[:start] + text[position:]
            say(f"pin {args.pin} removed in {args.out}")
        else:
            setup = text.index("timing_type : setup_rising;", start)
            match = re.compile(r'values\("(-?[\d.]+)').search(text, setup)
            value = float(match.group(1)) + 20.0
            text = text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]
            say(f"{args.pin} setup rise raised by 20 ps to {value:.2f} in {args.out}")
        open(args.out, "w").write(text)
    elif args.kind == "spef":
        # Drop one net
        dropped = False
        with open_text(args.source) as source, open(args.out, "w") as out:
            skipping = False
            for line in source:
                if not dropped and line.startswith("*D_NET"):
                    skipping, dropped = True, True
                if skipping:
                    if line.startswith("*END"):
                        skipping = False
                    continue
                out.write(line)
        if not dropped:
            raise ViewError(f"{args.source} has no *D_NET")
        say(f"the first net dropped in {args.out}")
    elif args.kind == "sdc":
        # Copy the views, one constraint line changed
        if os.path.isdir(args.out):
            shutil.rmtree(args.out)
        shutil.copytree(need_dir(args.source), args.out, symlinks=True,
                        ignore=shutil.ignore_patterns("*.gds", "*.spef", "*.lib", "*.lef"))
        target = os.path.join(args.out, args.file)
        text = open_text(target).read()
        # The model's constraints carry no load (write_timing_model would count it into
        # every clock-to-output table), so the damage changes the hold uncertainty.
        if "set_clock_uncertainty -hold 8 " not in text:
            raise ViewError(f"{target} has no 'set_clock_uncertainty -hold 8'")
        open(target, "w").write(text.replace("set_clock_uncertainty -hold 8 ", "set_clock_uncertainty -hold 9 ", 1))
        say(f"the hold uncertainty changed from 8 to 9 ps in {target}")
    return 0


def need_dir(path):
    if not os.path.isdir(path):
        raise ViewError(f"no folder {path}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views against the layout they came from")
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="write the database's pins and macros as JSON (openroad -python)")
    layout.add_argument("--db", required=True)
    layout.add_argument("--json", required=True)

    lef = commands.add_parser("lef", help="LEF against the routed database")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--db", required=True)
    lef.add_argument("--pin-order")
    lef.add_argument("--power-sources")
    lef.add_argument("--work", required=True)

    gds = commands.add_parser("gds", help="GDS against the routed database (klayout's Python)")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--db", required=True)
    gds.add_argument("--layer-map", required=True)
    gds.add_argument("--partition", required=True)
    gds.add_argument("--work", required=True)

    liberty = commands.add_parser("liberty", help="Liberty pins and arcs against the netlist's ports")
    liberty.add_argument("--liberty", action="append", required=True, help="CORNER:FILE, once per corner")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--module", required=True)
    liberty.add_argument("--sdc", required=True, help="the constraints the model was written from")
    liberty.add_argument("--kit-liberty", required=True)
    liberty.add_argument("--supply", nargs="*", default=["VDD", "VSS"])

    timing = commands.add_parser("timing", help="the top's Liberty arcs against sta on its netlist and SPEF")
    timing.add_argument("--liberty", action="append", required=True, help="CORNER:FILE")
    timing.add_argument("--partition-liberty", action="append", help="CORNER:FILE of a hardened instance's model")
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--spef", required=True)
    timing.add_argument("--module", required=True)
    timing.add_argument("--sdc", required=True, help="the model's constraints")
    timing.add_argument("--flow-home", required=True)
    timing.add_argument("--macros", nargs="+", required=True)
    timing.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"])
    timing.add_argument("--inputs", nargs="*", default=[])
    timing.add_argument("--outputs", nargs="*", default=[])
    timing.add_argument("--work", required=True)

    spef = commands.add_parser("spef", help="SPEF nets against the netlist")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--module", required=True)

    sdc = commands.add_parser("sdc", help="hand-off constraints against their sources")
    sdc.add_argument("--dir", required=True)
    sdc.add_argument("--constraints", required=True)
    sdc.add_argument("--top", required=True)
    sdc.add_argument("--partition", required=True)
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--partition-netlist", required=True)

    files = commands.add_parser("files", help="every view present and its MANIFEST checksum")
    files.add_argument("--dir", required=True)
    files.add_argument("--top", required=True)
    files.add_argument("--partition", required=True)

    damage = commands.add_parser("damage", help="write a damaged copy of a view")
    damage.add_argument("kind", choices=["files", "lef", "gds", "liberty", "timing", "spef", "sdc"])
    damage.add_argument("--source", required=True)
    damage.add_argument("--out", required=True)
    damage.add_argument("--pin", default="clk")
    damage.add_argument("--cell", default="lookup_partition")
    damage.add_argument("--drop", default="firefinch_dfa_fast.lib")
    damage.add_argument("--file", default="firefinch_dfa_model.sdc")

    args = parser.parse_args()
    handlers = {"layout": command_layout, "lef": command_lef, "gds": command_gds, "liberty": command_liberty,
                "timing": command_timing, "spef": command_spef, "sdc": command_sdc, "files": command_files,
                "damage": command_damage}
    name = args.command
    if args.command in ("liberty", "spef", "timing"):
        name = f"{args.command} {args.module}"
    elif args.command == "lef":
        name = f"lef {os.path.splitext(os.path.basename(args.lef))[0]}"
    try:
        status = handlers[args.command](args)
    except ViewError as error:
        print(f"views: {name}: FAIL: {error}", flush=True)
        status = 1
    except Exception as error:
        print(f"views: {name}: FAIL: {type(error).__name__}: {error}", flush=True)
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
