# Partition floorplan check

import argparse
import math
import re
import sys

from openroad import Design, Tech

UTILISATION = 0.52
TOLERANCE = 0.02
CHAIN_LIMIT = 1200
BANK = "fakeram_256x128"
ROOT = "fakeram7_256x32"
WINDOW = "fakeregfile_64x64"
PLANNED = {(0, 0): ("MX", "east"), (0, 1): ("R180", "west"), (1, 0): ("MX", "east"), (1, 1): ("R180", "west")}

failures = []
SESSION = []


def say(message):
    print(f"check_floorplan: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    SESSION.extend([tech, design])
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"check_floorplan: error: {path} holds no block")
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# Utilisation: cells, taps and macros over the core
def check_utilisation(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE_SPACER") or "FILLER" in master.getName() or "DECAP" in master.getName():
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilisation = used / core_area
    say(f"utilisation {100 * utilisation:.2f}% of a {core_area:.0f} um2 core "
        f"(planned {100 * UTILISATION:.0f} +- {100 * TOLERANCE:.0f} points)")
    if abs(utilisation - UTILISATION) > TOLERANCE:
        fail(f"utilisation {100 * utilisation:.2f}% is not {100 * UTILISATION:.0f} +- {100 * TOLERANCE:.0f}%")


# Macros: orientation, arrangement, halos and keep-outs
def check_macros(block):
    core = block.getCoreArea()
    middle = None
    banks = {}
    small = []
    blockages = [b.getBBox() for b in block.getBlockages()]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "BLOCK":
            continue
        name = inst.getName()
        orient = inst.getOrient()
        box = inst.getBBox()
        if orient not in ("R0", "MY", "MX", "R180"):
            fail(f"{name} is placed {orient}")
        halo = inst.getHalo()
        if halo is None:
            fail(f"{name} has no halo")
        else:
            ring = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
            ring = (max(ring[0], core.xMin()), max(ring[1], core.yMin()), min(ring[2], core.xMax()), min(ring[3], core.yMax()))
            if not any(b.xMin() <= ring[0] and b.yMin() <= ring[1] and b.xMax() >= ring[2] and b.yMax() >= ring[3]
                       for b in blockages):
                fail(f"{name} has no placement keep-out over its halo")
        if master.getName() == BANK:
            match = re.search(r"way\D*(\d).*bank\D*(\d)", name)
            if not match:
                fail(f"bank {name} has no way and bank index in its name")
                continue
            banks[(int(match.group(1)), int(match.group(2)))] = (inst, orient, box)
        elif master.getName() in (ROOT, WINDOW):
            small.append((inst, box))
        else:
            fail(f"{name} is a {master.getName()}, which the plan does not hold")
    if sorted(banks) != sorted(PLANNED):
        fail(f"banks found {sorted(banks)}, planned {sorted(PLANNED)}")
        return
    for key, (inst, orient, box) in sorted(banks.items()):
        want_orient, side = PLANNED[key]
        if orient != want_orient:
            fail(f"way {key[0]} bank {key[1]} ({inst.getName()}) is {orient}, planned {want_orient}")
        edge = box.xMin() == core.xMin() if side == "west" else box.xMax() == core.xMax()
        if not edge:
            fail(f"way {key[0]} bank {key[1]} is not flush with the {side} core edge")
    for bank in (0, 1):
        lower = banks[(0, bank)][2]
        upper = banks[(1, bank)][2]
        # way 0 stands 1 to 10 M4 pitches below way 1, on the same track phase
        gap = upper.yMin() - lower.yMax()
        pitch = round(0.048 * block.getDbUnitsPerMicron())
        if gap < pitch or gap > 10 * pitch or gap % pitch != 0:
            fail(f"bank column {bank}: way 0 ends at {microns(block, lower.yMax()):.3f} um, way 1 starts at "
                 f"{microns(block, upper.yMin()):.3f} um, a gap that is not 1 to 10 M4 pitches of 48 nm")
        middle = upper.yMin()
    if banks[(1, 0)][2].yMax() != core.yMax() or banks[(1, 1)][2].yMax() != core.yMax():
        fail("way 1 banks are not flush with the north core edge")
    west = banks[(0, 1)][2].xMax()
    east = banks[(0, 0)][2].xMin()
    for inst, box in small:
        if not (west < box.xMin() and box.xMax() < east):
            fail(f"{inst.getName()} is not in the logic column")
        if not (box.yMin() <= middle + 50 * block.getDbUnitsPerMicron() and box.yMax() >= middle - 50 * block.getDbUnitsPerMicron()):
            fail(f"{inst.getName()} is not beside the lane logic at the middle of the column")
    say(f"{len(banks)} banks and {len(small)} root and window macros checked")


# M5 supply straps that reach the south core edge, as x ranges
def straps(block):
    ranges = []
    reach = block.getCoreArea().yMin() + 2 * block.getDbUnitsPerMicron()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M5" and box.getDY() > box.getDX() \
                        and box.yMin() <= reach:
                    ranges.append((box.xMin(), box.xMax()))
    return ranges


# Pins: signals on M5 along the south edge clear of the straps, supplies on M6
def check_pins(block):
    die = block.getDieArea()
    signals = 0
    supplies = 0
    spacing = round(0.04 * block.getDbUnitsPerMicron())
    strap_ranges = straps(block)
    if not strap_ranges:
        fail("no M5 supply straps")
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            fail(f"pin {name} is not placed")
            continue
        layers = {box.getTechLayer().getName() for box in shapes}
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies += 1
            if layers != {"M6"}:
                fail(f"supply pin {name} is on {sorted(layers)}, not M6")
            continue
        signals += 1
        if layers != {"M5"}:
            fail(f"signal pin {name} is on {sorted(layers)}, not M5")
        if any(box.yMin() != die.yMin() for box in shapes):
            fail(f"signal pin {name} is not on the south edge")
        for box in shapes:
            if any(box.xMin() < x1 + spacing and x0 - spacing < box.xMax() for x0, x1 in strap_ranges):
                fail(f"signal pin {name} is within {spacing / block.getDbUnitsPerMicron():.2f} um of an M5 strap")
    say(f"{signals} signal pins and {supplies} supply pins checked against {len(strap_ranges)} M5 straps")
    if supplies == 0:
        fail("no supply pins")


def check_settings(settings):
    layer = settings.get("MAX_ROUTING_LAYER")
    say(f"MAX_ROUTING_LAYER is {layer}")
    if layer != "M6":
        fail(f"MAX_ROUTING_LAYER is {layer}, not M6")


# Follow a net through buffers to the scan inputs and ports that it reaches
def reached(net, seen):
    inputs = []
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            inputs.append(inst)
        elif master.startswith("BUF") and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("Y").getNet()
            if output is not None:
                more_inputs, more_ports = reached(output, seen)
                inputs += more_inputs
                ports += more_ports
    return inputs, ports


# Scan chains: traced from each scan_in port to its scan_out port
def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    chains = 0
    on_chain = set()
    while block.findBTerm(f"scan_in[{chains}]") is not None:
        start = block.findBTerm(f"scan_in[{chains}]").getNet()
        length = 0
        net = start
        end = None
        seen = set()
        while True:
            inputs, ports = reached(net, seen)
            if len(inputs) > 1:
                fail(f"chain {chains} forks after {length} flops")
                break
            if not inputs:
                end = ports
                break
            flop = inputs[0]
            if flop.getName() in on_chain:
                fail(f"chain {chains} meets {flop.getName()} a second time")
                break
            on_chain.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                fail(f"chain {chains} stops at {flop.getName()}, whose QN drives nothing")
                break
        if end is not None and f"scan_out[{chains}]" not in end:
            fail(f"chain {chains} ends at {end or 'nothing'}, not scan_out[{chains}]")
        if length > CHAIN_LIMIT:
            fail(f"chain {chains} holds {length} flops, over {CHAIN_LIMIT}")
        say(f"chain {chains}: {length} flops")
        chains += 1
    needed = math.ceil(len(flops) / CHAIN_LIMIT)
    say(f"{len(flops)} scan flops, {len(on_chain)} on {chains} chains; ceil({len(flops)} / {CHAIN_LIMIT}) = {needed}")
    if chains != needed:
        fail(f"{chains} chains for {len(flops)} flops, where ceil(flops / {CHAIN_LIMIT}) = {needed}")
    if len(on_chain) != len(flops):
        fail(f"{len(flops) - len(on_chain)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description="Check the placed partition against the floorplan rules.")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the partition's config.mk")
    args = parser.parse_args()

    say(f"reading {args.db} and {args.config}")
    block = read_block(args.db)
    settings = read_settings(args.config)

    check_utilisation(block)
    check_macros(block)
    check_pins(block)
    check_settings(settings)
    check_chains(block)

    if failures:
        say(f"{len(failures)} failed")
        sys.exit(1)
    say("all passed")


if __name__ == "__main__":
    main()
