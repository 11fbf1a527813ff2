# Top floorplan generator
#
# Run under openroad -python on the synthesised top, with the partition's
# abstract loaded. The die follows from the partition's size, the strip from
# the partition's pins, and the spine takes what the 2:1 outline leaves.

import argparse
import math
import re
import sys

from openroad import Design, Tech

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MACRO_GRID = 0.192
# The rails at the core's edge lose their vias when they touch the die's edge
MARGIN = 1.08

PARTITION = "lookup_partition"
BUFFER = "fakeram7_256x256"
FLOW_TABLE = "fakeram_256x64"
MATCH_FIFO = "fakeram7_128x64"

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Supply straps: layer, width, spacing between the pair's edges, pitch, and the first
# strap's centre from the core's edge
STRAPS = [
    ("M5", 0.12, 0.072, 5.4, 0.3),
    ("M6", 0.288, 0.096, 5.4, 0.513),
    ("M7", 0.544, 4.856, 10.8, 2.0),
    ("M8", 2.0, 3.0, 10.0, None),
]
BUMP_PITCH = 50.0
# M8 and M9 straps at the deck's widest (2 um), a pair every 10 um, with a VDD strap of
# each layer through every VDD bump and a VSS strap through every VSS bump. With one
# 1.6 um strap a bump on M9 and a pair every 25 um on M8, the first routed top dropped
# 41.5 mV (5.9%) at the partitions' supply pins, most of it along those straps.
BUMP_STRAP = 2.0
UPPER_PITCH = 10.0

# South edge, west to east; the payload goes in the packet buffer's bit order
SOUTH_WEST = ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "s_axis_tuser", "s_axis_tkeep"]
PAYLOAD = "s_axis_tdata"
SOUTH_EAST = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tready"]

# West edge, south to north
WEST = ["clk", "rst_n", "ctrl_clk", "ctrl_rst_n", "scan_en", "test_mode", "scan_in", "scan_out", "s_axil_"]


def say(message):
    print(f"floorplan_top: {message}", flush=True)


def fail(message):
    print(f"floorplan_top: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def bus_index(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


class Floorplan:
    def __init__(self, block):
        self.block = block
        self.db = block.getDataBase()
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail(f"{name} is not in the database; is its LEF read?")
        return master

    def size(self, master):
        return self.um(master.getWidth()), self.um(master.getHeight())

    def pitch(self, layer):
        found = self.db.getTech().findLayer(layer)
        if found is None:
            fail(f"no layer {layer}")
        return self.um(found.getPitch())


# Sort the macros into their roles by master and instance name
def find_macros(plan):
    roles = {"partition": {}, "buffer": {}, "flow_table": {}, "match_fifo": {}}
    patterns = {
        PARTITION: ("partition", r"u_partition_(\d+)$"),
        BUFFER: ("buffer", r"packet_buffer\D*(\d+)"),
        FLOW_TABLE: ("flow_table", r"flow_table\D*(\d+)"),
        MATCH_FIFO: ("match_fifo", r"match_merge.*(fifo)"),
    }
    for inst in plan.block.getInsts():
        master = inst.getMaster()
        if master.getType() != "BLOCK":
            continue
        name = inst.getName()
        if master.getName() not in patterns:
            fail(f"macro {name} of {master.getName()} has no place in the plan")
        role, pattern = patterns[master.getName()]
        match = re.search(pattern, name)
        if not match:
            fail(f"{master.getName()} {name} does not match {pattern}")
        key = 0 if match.group(1) == "fifo" else int(match.group(1))
        if key in roles[role]:
            fail(f"{name} and {roles[role][key].getName()} both claim {role} {key}")
        roles[role][key] = inst
    for role, count in (("partition", 4), ("buffer", 2), ("flow_table", 4), ("match_fifo", 1)):
        if sorted(roles[role]) != list(range(count)):
            fail(f"{role}: found {sorted(roles[role])}, want 0 to {count - 1}")
    return roles


# Count the partition's signal pins, which all run along the strip
def partition_pins(plan):
    master = plan.master(PARTITION)
    signals = []
    depth = 0.0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        signals.append(mterm.getName())
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                depth = max(depth, plan.um(box.yMax()))
    if not signals:
        fail(f"{PARTITION} has no signal pins")
    return signals, depth


# Find an origin for a macro so that its first M5 pin lands on a top M5 track
def on_track(plan, master, x, orient, offset, pitch):
    width = plan.um(master.getWidth())
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() != "M5":
                    continue
                centre = plan.um(box.xMin() + box.xMax()) / 2
                placed = x + (width - centre if orient == "MY" else centre)
                shift = (placed - offset) % pitch
                return round(x - shift, 3)
    return snap_down(x, pitch)


def main():
    parser = argparse.ArgumentParser(description="Derive the top floorplan from the partition and the synthesised top.")
    parser.add_argument("--db", required=True, help="synthesised top with the partition abstract (1_synth.odb)")
    parser.add_argument("--channel", type=float, default=10.8, help="gap between neighbouring partitions, um")
    parser.add_argument("--halo", type=float, default=2.0, help="keep-out around every macro, um")
    parser.add_argument("--side-gap", type=float, default=5.4, help="spine logic beside its macros, um")
    parser.add_argument("--track-use", type=float, default=0.5, help="share of M4 and M6 tracks the strip's buses may take")
    parser.add_argument("--growth", type=float, default=1.2, help="cell area at placement over the scan netlist's")
    parser.add_argument("--mk", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--pins", required=True, help="recorded pin order")
    parser.add_argument("--sources", required=True, help="sign-off power sources (TOML)")
    args = parser.parse_args()

    if args.channel > 12.0:
        fail(f"a channel of {args.channel} um is over the 12 um allowed between partitions")

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        fail(f"{args.db} holds no block")
    plan = Floorplan(block)
    say(f"read {args.db}")

    roles = find_macros(plan)
    part_w, part_h = plan.size(plan.master(PARTITION))
    buffer_w, buffer_h = plan.size(plan.master(BUFFER))
    table_w, table_h = plan.size(plan.master(FLOW_TABLE))
    fifo_w, fifo_h = plan.size(plan.master(MATCH_FIFO))
    say(f"partition {part_w:.3f} x {part_h:.3f} um")

    # Count own cells and the area that scan adds
    cell_area = 0.0
    scan_extra = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            continue
        width, height = plan.size(master)
        cells += 1
        cell_area += width * height
        base, _, vt = master.getName().partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            twin_w, twin_h = plan.size(plan.master(f"{SCAN_TWIN[base]}_ASAP7_75t_{vt}"))
            scan_extra += twin_w * twin_h - width * height
    placed_area = (cell_area + scan_extra) * args.growth
    say(f"{cells} own cells, {cell_area:.1f} um2, {scan_extra:.1f} um2 more with scan, {placed_area:.1f} um2 placed")

    # Size the strip from the busiest cut through it. Beside the spine it carries every
    # pin of the two partitions on that side, and the west-end buses of the other two.
    signals, pin_depth = partition_pins(plan)
    wires = 2 * len(signals)
    m4 = plan.pitch("M4")
    m6 = plan.pitch("M6")
    layer, width, spacing, pitch, _ = STRAPS[1]
    m6_blocked = 2 * math.ceil((width + m6) / m6) / (pitch / m6)
    tracks = 1 / m4 + (1 - m6_blocked) / m6
    strip_need = wires / (args.track_use * tracks)
    say(f"strip buses: {len(signals)} pins a partition, {wires} wires at the busiest cut")
    say(f"strip tracks: {tracks:.2f} a um on M4 and M6 ({100 * m6_blocked:.0f}% of M6 under straps), "
        f"{100 * args.track_use:.0f}% used, so {strip_need:.2f} um")

    # Stack the partitions on the strip, full height, and make the die twice as wide as tall
    part_y = snap_up(MARGIN + strip_need, MACRO_GRID)
    core_top = MARGIN + snap_up(part_y + part_h - MARGIN, ROW_HEIGHT)
    die_h = round(core_top + MARGIN, 3)
    die_w = snap_up(2 * die_h, SITE_WIDTH)
    core_right = round(die_w - MARGIN, 3)
    strip_h = round(part_y - MARGIN, 3)
    say(f"die {die_w:.3f} x {die_h:.3f} um, core {MARGIN} um inside it, strip {strip_h:.3f} um tall")

    m5 = plan.pitch("M5")
    m5_offset = 0.012
    partition_master = plan.master(PARTITION)
    west0 = on_track(plan, partition_master, MARGIN, "R0", m5_offset, m5)
    if west0 < MARGIN:
        west0 = round(west0 + m5, 3)
    west1 = on_track(plan, partition_master, west0 + part_w + args.channel, "R0", m5_offset, m5)
    east1 = on_track(plan, partition_master, core_right - part_w, "MY", m5_offset, m5)
    east0 = on_track(plan, partition_master, east1 - args.channel - part_w, "MY", m5_offset, m5)
    places = {
        ("partition", 0): (west0, part_y, "R0"),
        ("partition", 1): (west1, part_y, "R0"),
        ("partition", 2): (east0, part_y, "MY"),
        ("partition", 3): (east1, part_y, "MY"),
    }
    channels = [west1 - west0 - part_w, east1 - east0 - part_w]
    if max(channels) > 12.0 or min(channels) < 0:
        fail(f"channels of {channels} um after track alignment")

    # Spine between the inner partitions
    spine_x0 = west1 + part_w + args.halo
    spine_x1 = east0 - args.halo
    spine_w = spine_x1 - spine_x0
    centre = snap_down((spine_x0 + spine_x1) / 2, SITE_WIDTH)
    middle = spine_w - 2 * buffer_w - 2 * args.side_gap
    say(f"spine {spine_w:.3f} um wide, {middle:.3f} um between the packet buffers")
    if middle < 10.0:
        fail(f"the spine leaves {middle:.1f} um between the packet buffers, under 10")
    if table_w > buffer_w or fifo_w > buffer_w:
        fail("a flow table or the match FIFO is wider than a packet buffer")

    # Stack buffers, flow tables and FIFO up the spine with equal gaps
    inner_west = snap_down(centre - middle / 2, SITE_WIDTH)
    inner_east = snap_up(centre + middle / 2, SITE_WIDTH)
    stack = [buffer_h, table_h, table_h, fifo_h]
    gap = (core_top - part_y - sum(stack)) / (len(stack) + 1)
    if gap < 2 * args.halo:
        fail(f"the spine's macros leave gaps of {gap:.2f} um, under {2 * args.halo}")
    level = []
    y = part_y
    for height in stack:
        y += gap
        level.append(snap_down(y, MACRO_GRID))
        y += height
    places[("buffer", 0)] = (round(inner_west - buffer_w, 3), level[0], "MY")
    places[("buffer", 1)] = (inner_east, level[0], "R0")
    places[("flow_table", 0)] = (round(inner_west - table_w, 3), level[1], "MY")
    places[("flow_table", 1)] = (inner_east, level[1], "R0")
    places[("flow_table", 2)] = (round(inner_west - table_w, 3), level[2], "MY")
    places[("flow_table", 3)] = (inner_east, level[2], "R0")
    places[("match_fifo", 0)] = (inner_east, level[3], "R0")
    say(f"spine macros at y {', '.join(f'{value:.3f}' for value in level)}, gaps {gap:.2f} um")

    # Top logic area against the room in the strip and spine
    macro_area = sum(w * h for w, h in [(buffer_w, buffer_h)] * 2 + [(table_w, table_h)] * 4 + [(fifo_w, fifo_h)])
    room = (core_right - MARGIN) * strip_h + spine_w * part_h - macro_area
    say(f"top logic {placed_area:.0f} um2 in {room:.0f} um2 of strip and spine, {100 * placed_area / room:.1f}%")
    if placed_area > 0.6 * room:
        fail("the top's logic fills more than 60% of the strip and spine")

    pins = order_pins(block, roles)
    south, west = place_pins(pins, part_y, spine_x0, spine_x1, m5, m5_offset, m4)
    bumps = bump_grid(core_right, core_top)

    write_mk(args.mk, die_w, die_h, core_right, core_top, max(channels))
    write_tcl(args.tcl, roles, places, south, west, bumps, args.halo, pin_depth,
              (spine_x0, part_y, spine_x1, core_top), part_y)
    write_pins(args.pins, south, west)
    write_sources(args.sources, bumps)
    say(f"wrote {args.mk}, {args.tcl}, {args.pins} and {args.sources}")


# Order the ports by edge
def order_pins(block, roles):
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base, index = bus_index(bterm.getName())
        ports.setdefault(base, []).append((index, bterm.getName()))
    for base in ports:
        ports[base].sort()

    # Payload bits follow the packet buffer's data pins from south to north
    master = roles["buffer"][0].getMaster()
    heights = {}
    for mterm in master.getMTerms():
        base, index = bus_index(mterm.getName())
        if base == "wd_in":
            heights[index] = min(box.yMin() for mpin in mterm.getMPins() for box in mpin.getGeometry())
    payload = dict(ports.pop(PAYLOAD, []))
    if sorted(payload) != sorted(heights):
        fail(f"{PAYLOAD} has {len(payload)} bits and the packet buffer {len(heights)} data pins")
    payload_order = [payload[index] for index in sorted(heights, key=lambda bit: (heights[bit], bit))]

    def take(prefixes):
        taken = []
        for prefix in prefixes:
            for base in sorted(ports):
                if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
                    taken += [name for _, name in ports.pop(base)]
        return taken

    south = take(SOUTH_WEST) + payload_order + take(SOUTH_EAST)
    west = take(WEST)
    if ports:
        fail(f"ports with no edge: {sorted(ports)}")
    return south, west


# Spread pins over free tracks: the south edge under the spine on M5 between the
# straps, the west edge in the strip on M4
def place_pins(pins, strip_top, spine_x0, spine_x1, m5, m5_offset, m4):
    south, west = pins
    layer, width, spacing, pitch, offset = STRAPS[0]
    span = 2 * width + spacing
    clear = []
    track = snap_up(spine_x0 - m5_offset, m5) + m5_offset
    while track < spine_x1:
        phase = (track - MARGIN - offset) % pitch
        if span + 0.1 < phase < pitch - 0.1:
            clear.append(round(track, 3))
        track += m5
    step = len(clear) // len(south)
    if step < 2:
        fail(f"{len(south)} south pins need {2 * len(south)} clear M5 tracks under the spine, it has {len(clear)}")
    step = min(step, 6)
    start = (len(clear) - step * (len(south) - 1)) // 2
    south_places = [(name, "M5", clear[start + index * step], 0.0) for index, name in enumerate(south)]

    rows = []
    track = 0.012 + 2 * m4
    while track < strip_top - 2 * m4:
        rows.append(round(track, 3))
        track += m4
    step = len(rows) // len(west)
    if step < 2:
        fail(f"{len(west)} west pins need {2 * len(west)} M4 tracks in the strip, it has {len(rows)}")
    step = min(step, 6)
    start = (len(rows) - step * (len(west) - 1)) // 2
    west_places = [(name, "M4", 0.0, rows[start + index * step]) for index, name in enumerate(west)]
    say(f"{len(south)} pins on the south edge, {len(west)} on the west edge")
    return south_places, west_places


# Bumps on a 50 um grid a rail, VSS offset by half a pitch in x and y, each over a
# strap inside the core
def bump_grid(core_right, core_top):
    half = BUMP_PITCH / 2
    bumps = {"VDD": [], "VSS": []}
    for net, first in (("VDD", half), ("VSS", BUMP_PITCH)):
        x = first
        while x + BUMP_STRAP / 2 <= core_right:
            y = first
            while y <= core_top:
                bumps[net].append((x, y))
                y += BUMP_PITCH
            x += BUMP_PITCH
    say(f"bumps: {len(bumps['VDD'])} VDD, {len(bumps['VSS'])} VSS")
    return bumps


def write_mk(path, width, height, core_right, core_top, channel):
    with open(path, "w") as out:
        out.write("# Generated by scripts/floorplan_top.py\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN} {MARGIN} {core_right:.3f} {core_top:.3f}\n")
        out.write(f"export MACRO_ROWS_HALO_X = {channel / 2:.3f}\n")


def write_tcl(path, roles, places, south, west, bumps, halo, pin_depth, spine, strip_top):
    with open(path, "w") as out:
        out.write("# Generated by scripts/floorplan_top.py\n\n")
        out.write(f"set ::floorplan_strip {strip_top:.3f}\n")
        out.write(f"set ::floorplan_spine {{{' '.join(f'{value:.3f}' for value in spine)}}}\n")
        out.write(f"set ::floorplan_halo {halo}\n")
        out.write(f"set ::floorplan_pin_depth {pin_depth:.3f}\n")
        # M8 starts with a VSS strap, whose pair's VDD strap lies on the VDD bumps' rows
        first_x, first_y = bumps["VDD"][0]
        m8_offset = (first_y - MARGIN - BUMP_STRAP - (UPPER_PITCH / 2 - BUMP_STRAP)) % UPPER_PITCH
        straps = " ".join(f"{{{layer} {width} {spacing} {pitch} {m8_offset if offset is None else offset:.3f}}}"
                          for layer, width, spacing, pitch, offset in STRAPS)
        out.write(f"set ::floorplan_straps {{{straps}}}\n")
        out.write(f"set ::floorplan_m9 {{{BUMP_STRAP} {UPPER_PITCH / 2 - BUMP_STRAP:.3f} {UPPER_PITCH} "
                  f"{(first_x - MARGIN) % UPPER_PITCH:.3f}}}\n")
        for net in ("VDD", "VSS"):
            points = " ".join(f"{{{x:.3f} {y:.3f}}}" for x, y in bumps[net])
            out.write(f"set ::floorplan_bumps({net}) {{{points}}}\n")

        out.write("\n# Macros and their places, found by master and instance name\n")
        out.write("set ::floorplan_macros {\n")
        for key in sorted(places):
            role, index = key
            inst = roles[role][index]
            x, y, orient = places[key]
            out.write(f"  {{{role} {index} {inst.getMaster().getName()} {{{inst.getName()}}} {x:.3f} {y:.3f} {orient}}}\n")
        out.write("}\n")

        out.write("\n# Pins in their recorded order\n")
        out.write("set ::floorplan_pins {\n")
        for name, layer, x, y in south + west:
            out.write(f"  {{{{{name}}} {layer} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")


def write_pins(path, south, west):
    with open(path, "w") as out:
        out.write("# Generated by scripts/floorplan_top.py: pin order, south edge west to east, west edge south to north\n")
        for edge, places in (("south", south), ("west", west)):
            for name, layer, _, _ in places:
                out.write(f"{edge} {layer} {name}\n")


def write_sources(path, bumps):
    with open(path, "w") as out:
        out.write("# Generated by scripts/floorplan_top.py: one source a bump, on the M9 strap under it\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in bumps[net])
            out.write(f"sources.{net} = [{points}]\n")


if __name__ == "__main__":
    main()
