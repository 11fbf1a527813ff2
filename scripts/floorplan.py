# Partition floorplan generator

import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
WIDTH_GRID = 0.432
MARGIN_X = 0.864
MARGIN_Y = 0.81
M5_PITCH = 0.048
M5_OFFSET = 0.012

BANK = "fakeram_256x128"
ROOT = "fakeram7_256x32"
WINDOW = "fakeregfile_64x64"

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Interface groups along the south edge, west to east
PIN_GROUPS = [
    ("clock and reset", ["clk", "rst_n"]),
    ("scan", ["scan_en", "test_mode", "scan_in", "scan_out"]),
    ("configuration", ["cfg_"]),
    ("dispatch", ["disp_", "credit_"]),
    ("refill", ["fill_req_", "fill_"]),
    ("done", ["done_"]),
    ("match", ["match_"]),
    ("statistics", ["stat_"]),
]


def say(message):
    print(f"floorplan: {message}", flush=True)


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


# Read the synthesised design, keeping the session alive with the block
SESSION = []


def read_design(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    SESSION.extend([tech, design])
    block = design.getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return block


def master_area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def find_master(db, name):
    master = db.findMaster(name)
    if master is None:
        fail(f"cell {name} is not in the database")
    return master


# Sort macros into the planned slots by master and instance name
def macro_slots(block):
    slots = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "BLOCK":
            continue
        name = inst.getName()
        kind = master.getName()
        if kind == BANK:
            match = re.search(r"way\D*(\d).*bank\D*(\d)", name)
            if not match:
                fail(f"bank {name}: no way and bank index in its name")
            key = ("bank", int(match.group(1)), int(match.group(2)))
        elif kind in (ROOT, WINDOW):
            match = re.search(r"lane\D*(\d)", name)
            if not match:
                fail(f"{kind} {name}: no lane index in its name")
            key = ("root" if kind == ROOT else "window", int(match.group(1)))
        else:
            fail(f"macro {name} of {kind} has no place in the plan")
        if key in slots:
            fail(f"{name} and {slots[key].getName()} both claim {key}")
        slots[key] = inst
    wanted = [("bank", way, bank) for way in (0, 1) for bank in (0, 1)]
    wanted += [(kind, lane) for kind in ("root", "window") for lane in (0, 1)]
    missing = [key for key in wanted if key not in slots]
    if missing:
        fail(f"no macro for {missing}")
    return slots


def main():
    parser = argparse.ArgumentParser(description="Derive the partition floorplan from the synthesised area.")
    parser.add_argument("--db", required=True, help="synthesised database (1_synth.odb)")
    parser.add_argument("--utilisation", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=2.26, help="core height over width")
    parser.add_argument("--growth", type=float, default=1.0,
                        help="standard-cell area at placement over the scan netlist's")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--min-band", type=float, default=20.0)
    parser.add_argument("--bank-gap", type=float, default=0.288,
                        help="space between the way 0 and way 1 banks of a column, a multiple of the 48 nm M4 pitch")
    parser.add_argument("--strap-pitch", type=float, default=5.4)
    parser.add_argument("--strap-offset", type=float, default=0.3, help="centre of the first M5 strap from the core edge")
    parser.add_argument("--strap-width", type=float, default=0.12)
    parser.add_argument("--strap-span", type=float, default=0.312, help="VDD and VSS M5 straps with their gap")
    parser.add_argument("--mk", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    block = read_design(args.db)
    db = block.getDataBase()
    say(f"read {args.db}")

    # Count cells, flops and macros
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    flops = 0
    scan_extra = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master_area(block, master)
        if master.getType() == "BLOCK":
            macro_area += area
            continue
        cells += 1
        cell_area += area
        name = master.getName()
        base, _, vt = name.partition("_ASAP7_75t_")
        if base.startswith("DFF"):
            if base not in SCAN_TWIN:
                fail(f"flop {inst.getName()} is a {name}, which has no scan twin")
            flops += 1
            twin = find_master(db, f"{SCAN_TWIN[base]}_ASAP7_75t_{vt}")
            scan_extra += master_area(block, twin) - area
    slots = macro_slots(block)
    say(f"{cells} cells ({flops} flops), {cell_area:.1f} um2; macros {macro_area:.1f} um2")
    say(f"scan flops add {scan_extra:.1f} um2, placement growth {args.growth:.3f}")

    # Size the core, then count taps on it and size it again
    placed_cells = (cell_area + scan_extra) * args.growth
    tap_area = 0.0
    tap = find_master(db, "TAPCELL_ASAP7_75t_L")
    for _ in range(4):
        core_area = (placed_cells + tap_area + macro_area) / args.utilisation
        height = snap_up(math.sqrt(core_area * args.aspect), ROW_HEIGHT)
        width = snap_up(core_area / height, WIDTH_GRID)
        rows = round(height / ROW_HEIGHT)
        # end caps at both ends of a row, taps in alternate rows
        taps = round(rows * (2 + width / (4 * args.tap_distance)))
        tap_area = taps * master_area(block, tap)
    utilisation = (placed_cells + tap_area + macro_area) / (width * height)
    say(f"core {width:.3f} x {height:.3f} um, die {width + 2 * MARGIN_X:.3f} x {height + 2 * MARGIN_Y:.3f} um, {taps} taps est., utilisation {100 * utilisation:.1f}%")

    # Check that the bank stack and the logic column fit
    bank = slots[("bank", 0, 0)].getMaster()
    bank_width = um(block, bank.getWidth())
    bank_height = um(block, bank.getHeight())
    band = height - 2 * bank_height - args.bank_gap
    if band < args.min_band:
        fail(f"south band {band:.1f} um is under {args.min_band} um")
    root = slots[("root", 0)].getMaster()
    window = slots[("window", 0)].getMaster()
    island_width = 2 * um(block, root.getWidth())
    column = width - 2 * bank_width - 2 * args.halo
    side = (column - island_width - 2 * args.halo) / 2
    if side < 14.0:
        fail(f"logic beside the root tables is {side:.1f} um wide, under the 14 um that taps need")
    say(f"south band {band:.1f} um, logic column {column:.1f} um")

    # Place banks flush with the west, east and north core edges
    # The way 0 banks stand one bank gap below the way 1 banks: where they
    # abutted, the wire onto a way 0 bank's rd_out[0] pin, 48 nm under its top
    # edge, broke M4 spacing to the obstruction of the bank above, a marker the
    # detailed router cannot remove.
    # Macros whose pins face east are turned R180, never MY: the detailed router
    # finds no path to the pins of a mirrored macro here (DRT-0255). MX and R180
    # also put the pins on the M4 tracks at the present middle, and the Tcl snaps
    # each macro onto them in case the outline moves.
    gap_pitches = args.bank_gap / 0.048
    if abs(gap_pitches - round(gap_pitches)) > 1e-6 or round(gap_pitches) < 1:
        fail(f"bank gap {args.bank_gap} um is not a positive multiple of the 48 nm M4 pitch")
    bottom = round(MARGIN_Y + band, 3)
    middle = round(MARGIN_Y + band + bank_height + args.bank_gap, 3)
    east = round(MARGIN_X + width - bank_width, 3)
    places = {
        ("bank", 0, 0): (east, bottom, "MX"),
        ("bank", 0, 1): (MARGIN_X, bottom, "R180"),
        ("bank", 1, 0): (east, middle, "MX"),
        ("bank", 1, 1): (MARGIN_X, middle, "R180"),
    }

    # Place root tables above and windows below the middle, back to back
    centre = MARGIN_X + snap_down(width / 2, SITE_WIDTH)
    root_width = um(block, root.getWidth())
    window_height = um(block, window.getHeight())
    places[("root", 0)] = (round(centre - root_width, 3), round(middle, 3), "MX")
    places[("root", 1)] = (round(centre, 3), round(middle, 3), "R180")
    places[("window", 0)] = (round(centre - root_width, 3), round(middle - window_height, 3), "MX")
    places[("window", 1)] = (round(centre, 3), round(middle - window_height, 3), "R180")

    # Order the pins by interface
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports.append(bterm.getName())
    ordered = []
    for _, prefixes in PIN_GROUPS:
        for prefix in prefixes:
            group = sorted((p for p in ports if p not in ordered and
                            (p == prefix or p.startswith(prefix + "[") or
                             (prefix.endswith("_") and p.startswith(prefix)))),
                           key=port_key)
            ordered += group
    stray = [p for p in ports if p not in ordered]
    if stray:
        fail(f"ports in no interface group: {stray[:8]}")

    # Find M5 tracks clear of the straps, two tracks a pin
    clear = []
    track = M5_OFFSET
    first_strap = MARGIN_X + args.strap_offset - args.strap_width / 2
    while track < MARGIN_X + width - 0.5:
        phase = (track - first_strap) % args.strap_pitch
        if phase > args.strap_span + 0.1 and phase < args.strap_pitch - 0.1:
            clear.append(round(track, 3))
        track += M5_PITCH
    spacing = len(clear) // len(ordered)
    if spacing < 2:
        fail(f"{len(ordered)} pins need {2 * len(ordered)} clear M5 tracks, the south edge has {len(clear)}")
    spacing = min(spacing, 4)
    start = (len(clear) - spacing * (len(ordered) - 1)) // 2
    say(f"{len(ordered)} pins on M5 at every {spacing} clear tracks")

    write_mk(args.mk, width, height)
    write_tcl(args.tcl, slots, places, ordered, clear, start, spacing, args.halo)
    say(f"wrote {args.mk} and {args.tcl}")


def port_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def write_mk(path, width, height):
    with open(path, "w") as out:
        out.write("# Generated by scripts/floorplan.py\n")
        out.write(f"export DIE_AREA = 0 0 {width + 2 * MARGIN_X:.3f} {height + 2 * MARGIN_Y:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}\n")


def write_tcl(path, slots, places, ordered, clear, start, spacing, halo):
    with open(path, "w") as out:
        out.write("# Generated by scripts/floorplan.py\n\n")
        out.write("proc floorplan_macros {} {\n")
        out.write("  set block [ord::get_db_block]\n")
        for key in sorted(places):
            inst = slots[key]
            x, y, orient = places[key]
            name = inst.getName()
            out.write(f"\n  # place {' '.join(str(k) for k in key)}\n")
            out.write(f"  set inst [$block findInst {{{name}}}]\n")
            out.write(f"  if {{$inst eq \"NULL\" || [[$inst getMaster] getName] ne \"{inst.getMaster().getName()}\"}} {{\n")
            out.write(f"    utl::error FLW 801 \"no {inst.getMaster().getName()} named {name}\"\n  }}\n")
            out.write(f"  place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact\n")
            out.write("  partition_snap_to_tracks $inst\n")
            out.write(f"  partition_halo $inst {halo}\n")
        out.write("}\n\n")
        out.write("proc floorplan_pins {} {\n")
        for index, port in enumerate(ordered):
            x = clear[start + index * spacing]
            out.write(f"  place_pin -pin_name {{{port}}} -layer M5 -location {{{x:.3f} 0.1}} -pin_size {{0.024 0.2}} -force_to_die_boundary\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
