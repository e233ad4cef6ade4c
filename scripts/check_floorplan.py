import argparse
import math
import re
import sys
from pathlib import Path

import odb

# specification targets
PARTITION_ASPECT = (1.5, 1.7)
TOP_ASPECT = (2.0, 2.4)
START_UTILIZATION = (0.44, 0.48)
SLVT_SHARE = 0.28
CHAIN_FLOPS = 1000
CHANNEL_MAX_UM = 12.0
MONITOR_UM = 24.0
MONITOR_HALO_UM = 2.0
MONITOR_AT = 0.60
SOUTH_STRIP_UM = 30.0
NORTH_STRIP_UM = 50.0
HEADER_PINS = 593
PIN_LAYERS = {"north": {"M5"}, "south": {"M5"}, "west": {"M4", "M6"}}
TOP_LAYER = {"encap_pipe": "M6", "quinag_encap": "M7"}
CHAINS = {"encap_pipe": 4, "quinag_encap": 24}

# macro channel rule of Floorplanning, "Guidelines to place the Macros"
PIN_PITCH_UM = 0.048
VERTICAL_LAYERS = 2
CHANNEL_MARGIN = 1.1
SITE_UM = 0.054

PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def load(path):
    if not Path(path).is_file():
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        return None
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL]


def macros(block, pattern):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and re.fullmatch(pattern, inst.getName())]
    return sorted(found, key=lambda inst: inst.getName())


def overlaps(box, left, bottom, right, top):
    return box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom


# routing layers

def check_layers(check, block, level, settings):
    top_layer = TOP_LAYER[level]
    text = settings.read_text() if settings.is_file() else ""
    setting = re.findall(r"^MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)", text, re.M)
    check.expect(setting[-1:] == [top_layer],
                 f"{settings} sets MAX_ROUTING_LAYER to {top_layer} (found {setting[-1] if setting else 'none'})")

    highest = block.getMaxRoutingLayer()
    layer = block.getTech().findRoutingLayer(highest) if highest > 0 else None
    check.expect(layer is not None and layer.getName() == top_layer,
                 f"database routing layers end at {top_layer} (found {layer.getName() if layer else 'none'})")

    allowed = {f"M{number}" for number in range(1, int(top_layer[1:]) + 1)}
    pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND")
                  for pin in bterm.getBPins() for box in pin.getBoxes()}
    check.expect(bool(pin_layers) and pin_layers <= allowed,
                 f"signal pins on {sorted(pin_layers)}, within M1 to {top_layer}")


# pins

def pin_places(block):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            places[bterm.getName()] = ("none", 0, "none")
            continue
        box = boxes[0]
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        layer = box.getTechLayer().getName()
        if box.yMax() >= die.yMax():
            places[bterm.getName()] = ("north", x, layer)
        elif box.yMin() <= die.yMin():
            places[bterm.getName()] = ("south", x, layer)
        elif box.xMin() <= die.xMin():
            places[bterm.getName()] = ("west", y, layer)
        elif box.xMax() >= die.xMax():
            places[bterm.getName()] = ("east", y, layer)
        else:
            places[bterm.getName()] = ("inside", x, layer)
    return places


def bus(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def check_partition_pins(check, places):
    north = (["scan_en"] + bus("scan_in", 3, 0) + bus("scan_out", 3, 0) + bus("wr_data", 255, 0) + bus("wr_addr", 7, 0)
             + bus("wr_sel", 2, 0) + ["wr_valid", "core_clk", "core_rst_n", "ptr_valid", "ptr_slot"]
             + bus("ptr_addr", 9, 0) + bus("ptr_count", 1, 0) + bus("ptr_tag", 15, 0))
    south = []
    for lane in range(64):
        south += bus("hdr_data", 8 * lane, 8 * lane + 7) + [f"hdr_mask[{lane}]"]
    south += ["hdr_valid"] + bus("hdr_tag", 0, 15)
    for side, expected in (("north", north), ("south", south)):
        found = sorted((name for name, place in places.items() if place[0] == side), key=lambda name: places[name][1])
        check.expect(found == expected, f"{side} pins in the order of the integration notes "
                                        f"({len(found)} found, {len(expected)} expected)")
    stray = sorted(name for name, place in places.items() if place[0] not in ("north", "south"))
    check.expect(not stray, f"no pin off the north and south edges ({', '.join(stray[:5]) or 'none'})")


def check_top_pins(check, block, places, sites, keep_out):
    def side_of(name):
        if re.match(r"ptr\d_", name):
            return "north"
        if re.match(r"hdr\d_", name):
            return "south"
        return "west"

    wrong = sorted(f"{name} ({place[0]})" for name, place in places.items() if place[0] != side_of(name))
    check.expect(not wrong, f"every signal pin on its edge ({len(wrong)} wrong{': ' + ', '.join(wrong[:5]) if wrong else ''})")
    wrong = sorted(f"{name} ({place[2]})" for name, place in places.items()
                   if place[0] in PIN_LAYERS and place[2] not in PIN_LAYERS[place[0]])
    check.expect(not wrong, f"north and south pins on M5, west pins on M4 or M6 "
                            f"({len(wrong)} wrong{': ' + ', '.join(wrong[:5]) if wrong else ''})")

    for prefix in ("ptr", "hdr"):
        for pipe, site in enumerate(sites):
            group = [place[1] for name, place in places.items() if name.startswith(f"{prefix}{pipe}_")]
            box = site.getBBox()
            inside = bool(group) and box.xMin() <= min(group) and max(group) <= box.xMax()
            check.expect(inside, f"{prefix}{pipe} pins within the span of {site.getName()} "
                                 f"({um(block, min(group)) if group else 0:.1f} to {um(block, max(group)) if group else 0:.1f} um)")
        lanes = [places.get(f"{prefix}{pipe}_{'tag' if prefix == 'ptr' else 'data'}[0]", ("none", 0, "none"))[1] for pipe in range(4)]
        check.expect(lanes == sorted(lanes), f"{prefix} groups in pipe order from west to east")
    pipe2 = [place[1] for name, place in places.items() if name.startswith("ptr2_")]
    check.expect(bool(pipe2) and min(pipe2) > keep_out[1],
                 f"ptr2 pins east of the monitor keep-out ({um(block, min(pipe2)) if pipe2 else 0:.1f} um)")
    blocked = sorted(name for name, place in places.items() if place[0] == "north" and keep_out[0] < place[1] < keep_out[1])
    check.expect(not blocked, f"no pin in the monitor keep-out ({len(blocked)} found{': ' + ', '.join(blocked[:5]) if blocked else ''})")

    # pin density
    for pipe in range(4):
        count = sum(1 for name in places if name.startswith(f"hdr{pipe}_"))
        check.expect(count == HEADER_PINS, f"{count} hdr{pipe} pins ({HEADER_PINS} expected)")
    for side in ("north", "south"):
        offsets = sorted(place[1] for place in places.values() if place[0] == side)
        gaps = [upper - lower for lower, upper in zip(offsets, offsets[1:])]
        closest = um(block, min(gaps)) if gaps else 0.0
        check.expect(closest >= 2 * PIN_PITCH_UM - 1e-6,
                     f"a free M5 track between neighbouring {side} pins ({closest:.3f} um closest)")

    # west edge from north to south
    groups = [["core_clk"], ["axi_clk"], ["core_rst_n"], ["axi_rst_n"],
              [name for name in places if re.match(r"s_axi_(aw|w|b)", name)],
              [name for name in places if re.match(r"s_axi_(ar|r)", name)],
              ["scan_en"], [name for name in places if name.startswith("scan_in")],
              [name for name in places if name.startswith("scan_out")]]
    spans = [(min(places[name][1] for name in group), max(places[name][1] for name in group))
             for group in groups if group and all(name in places for name in group)]
    ordered = len(spans) == len(groups) and all(lower[1] < upper[0] for upper, lower in zip(spans, spans[1:]))
    check.expect(ordered, "west pins from north to south: clocks, resets, AXI write, AXI read, scan")


# outline and utilization

def check_outline(check, block, level):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    if level == "encap_pipe":
        aspect = height / width
        check.expect(PARTITION_ASPECT[0] <= aspect <= PARTITION_ASPECT[1],
                     f"outline {width:.2f} x {height:.2f} um, {aspect:.2f} high per 1 wide")
    else:
        aspect = width / height
        check.expect(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                     f"outline {width:.2f} x {height:.2f} um, {aspect:.2f} wide per 1 high")


def check_start_utilization(check, floorplan):
    if floorplan is None:
        check.expect(False, "starting utilization needs the floorplan database")
        return
    core = floorplan.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()
               if inst.getMaster().getType() not in PHYSICAL)
    utilization = area / (core.dx() * core.dy())
    check.expect(START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1] and area > 0,
                 f"starting utilization {100 * utilization:.1f}% (44% to 48%)")


# macros and channels

def channel_width(master):
    pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    return SITE_UM * math.ceil(pins * PIN_PITCH_UM / VERTICAL_LAYERS * CHANNEL_MARGIN / SITE_UM - 1e-9)


def channel_contents(block, inst, toward_east):
    dbu = block.getDbUnitsPerMicron()
    box = inst.getBBox()
    width = round(channel_width(inst.getMaster()) * dbu)
    left, right = (box.xMax(), box.xMax() + width) if toward_east else (box.xMin() - width, box.xMin())
    area = (left + 1, box.yMin() + 1, right - 1, box.yMax() - 1)
    cells = [cell.getName() for cell in block.getInsts() if cell != inst and cell.isPlaced() and overlaps(cell.getBBox(), *area)]
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *area)]
    return width / dbu, cells, rows


def check_channel(check, block, inst, toward_east, legalized):
    width, cells, rows = channel_contents(block, inst, toward_east)
    side = "east" if toward_east else "west"
    check.expect(not rows, f"{inst.getName()} has no row within {width:.2f} um {side} of its pins ({', '.join(rows[:3]) or 'none'})")
    if legalized:
        check.expect(not cells, f"{inst.getName()} has no cell within {width:.2f} um {side} of its pins ({', '.join(cells[:3]) or 'none'})")
    else:
        print(f"note  {len(cells)} cells lie in the channel of {inst.getName()} before detailed placement, which moves them onto rows")


def check_partition_macros(check, block, legalized):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    profiles = macros(block, r"u_profile\d[./]u_macro")
    banks = macros(block, r"u_bank\d[./]u_macro")
    check.expect(len(profiles) == 2 and len(banks) == 4, f"{len(profiles)} profile macros and {len(banks)} record banks")
    for inst in profiles:
        box = inst.getBBox()
        check.expect(inst.getOrient() == "MY" and box.xMin() - core.xMin() <= dbu,
                     f"{inst.getName()} on the west edge, mirrored, pins facing east ({inst.getOrient()}, x {um(block, box.xMin()):.2f})")
        check_channel(check, block, inst, True, legalized)
    for inst in banks:
        box = inst.getBBox()
        check.expect(inst.getOrient() == "R0" and core.xMax() - box.xMax() <= dbu,
                     f"{inst.getName()} on the east edge, unmirrored, pins facing west ({inst.getOrient()}, x {um(block, box.xMax()):.2f})")
        check_channel(check, block, inst, False, legalized)


def check_top_floorplan(check, block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    sites = macros(block, r"u_pipe\d")
    check.expect([inst.getName() for inst in sites] == [f"u_pipe{pipe}" for pipe in range(4)], "four sites u_pipe0 to u_pipe3")
    check.expect(bool(sites) and all(inst.getOrient() == "R0" for inst in sites), "every site places the partition unmirrored")
    west_to_east = sorted(sites, key=lambda inst: inst.getBBox().xMin())
    check.expect(west_to_east == sites, "sites in pipe order from west to east")
    check.expect(len({inst.getBBox().yMin() for inst in sites}) == 1, "sites in one row")
    row_bottom = min((inst.getBBox().yMin() for inst in sites), default=die.yMin())
    row_top = max((inst.getBBox().yMax() for inst in sites), default=die.yMax())
    south, north = um(block, row_bottom - die.yMin()), um(block, die.yMax() - row_top)
    check.expect(south >= SOUTH_STRIP_UM and north >= NORTH_STRIP_UM,
                 f"south strip {south:.2f} um and north strip {north:.2f} um "
                 f"(at least {SOUTH_STRIP_UM:.0f} and {NORTH_STRIP_UM:.0f})")
    for west, east in zip(west_to_east, west_to_east[1:]):
        channel = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        check.expect(0 < channel <= CHANNEL_MAX_UM, f"channel {west.getName()} to {east.getName()} {channel:.2f} um (at most {CHANNEL_MAX_UM})")
    shared = macros(block, r"u_(record_shadow|profile_shadow\d|slab_table)[./]u_macro")
    check.expect(len(shared) == 4, f"{len(shared)} shared macros")
    for inst in shared:
        check.expect(bool(sites) and inst.getBBox().xMax() <= west_to_east[0].getBBox().xMin(), f"{inst.getName()} in the west region")

    # monitor keep-out and its halo
    centre = die.xMin() + MONITOR_AT * die.dx()
    half = round((MONITOR_UM / 2 + MONITOR_HALO_UM) * dbu)
    left, right, bottom, top = round(centre) - half, round(centre) + half, die.yMax() - 2 * half, die.yMax()
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()
            and blockage.getBBox().xMin() <= left + 1 and blockage.getBBox().xMax() >= right - 1
            and blockage.getBBox().yMin() <= bottom + 1 and blockage.getBBox().yMax() >= top]
    check.expect(bool(hard), f"a hard placement blockage covers the monitor and its halo ({um(block, left):.1f} to {um(block, right):.1f} um)")
    covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().xMin() <= left + 1 and obstruction.getBBox().xMax() >= right - 1
               and obstruction.getBBox().yMin() <= bottom + 1 and obstruction.getBBox().yMax() >= top}
    missing = sorted({f"M{number}" for number in range(1, 8)} - covered)
    check.expect(not missing, f"routing blockages over the monitor on M1 to M7 (missing {', '.join(missing) or 'none'})")
    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), left, bottom, right, top)]
    check.expect(not inside, f"no instance inside the monitor keep-out ({len(inside)} found)")
    return sites, (left, right)


# threshold flavours

def check_slvt(check, block):
    cells = standard_cells(block)
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / len(cells) if cells else 1.0
    check.expect(bool(cells) and share <= SLVT_SHARE,
                 f"SLVT {100 * share:.1f}% of {len(cells)} cells (at most {100 * SLVT_SHARE:.0f}%)")


# scan chains

def passes_through(master):
    name = master.getName()
    if name.startswith(("BUF", "HB")):
        return True
    return name.startswith(("INV", "CKINV"))


def chain_stops(net):
    stops = []
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out") and bterm.getIoType() == "OUTPUT":
                stops.append(bterm)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and inst.getMaster().getName().startswith("SDF"):
                stops.append(iterm)
            elif pin == "A" and iterm.isInputSignal() and passes_through(inst.getMaster()):
                output = inst.findITerm("Y")
                frontier.append(output.getNet() if output else None)
            elif pin.startswith("scan_in") and inst.getMaster().isBlock():
                stops.append(iterm)
    return stops


def trace_chain(port):
    flops = []
    net = port.getNet()
    seen = set()
    while True:
        stops = chain_stops(net)
        if len(stops) != 1:
            return flops, f"{len(stops)} chain elements after {flops[-1].getName() if flops else port.getName()}"
        stop = stops[0]
        if isinstance(stop, odb.dbBTerm):
            return flops, stop.getName()
        inst = stop.getInst()
        if inst.getMaster().isBlock():
            return flops, f"{inst.getName()}/{stop.getMTerm().getName()}"
        if inst.getName() in seen:
            return flops, f"a loop at {inst.getName()}"
        seen.add(inst.getName())
        flops.append(inst)
        output = inst.findITerm("QN")
        net = output.getNet() if output else None


def clock_root(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(100):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        iterm = driver.findITerm("CLK") or driver.findITerm("A")
    return None


def check_chains(check, block, level):
    flops = [inst for inst in standard_cells(block)
             if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} plain{': ' + ', '.join(plain[:3]) if plain else ''})")

    ports = {int(match.group(1)): bterm for bterm in block.getBTerms()
             for match in [re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())] if match}
    expected = CHAINS[level]
    check.expect(sorted(ports) == list(range(expected)), f"{len(ports)} scan inputs (expected {expected})")
    on_chains = 0
    for number, port in sorted(ports.items()):
        chain, end = trace_chain(port)
        on_chains += len(chain)
        if level == "quinag_encap" and number < 16:
            pipe, inner = divmod(number, 4)
            site = block.findInst(f"u_pipe{pipe}")
            back = site.findITerm(f"scan_out[{inner}]") if site else None
            stops = chain_stops(back.getNet()) if back and back.getNet() else []
            returned = [stop.getName() for stop in stops if isinstance(stop, odb.dbBTerm)]
            check.expect(not chain and end == f"u_pipe{pipe}/scan_in[{inner}]" and returned == [f"scan_out[{number}]"],
                         f"chain {number} passes through u_pipe{pipe} chain {inner} (enters at {end}, leaves to {', '.join(returned) or 'nothing'})")
            continue
        roots = {clock_root(flop) for flop in chain}
        clock = "axi_clk" if level == "quinag_encap" and number == 23 else "core_clk"
        check.expect(end == f"scan_out[{number}]" and 0 < len(chain) <= CHAIN_FLOPS and roots == {clock},
                     f"chain {number}: {len(chain)} flops on {', '.join(sorted(map(str, roots))) or 'no clock'}, ends at {end}")
    check.expect(on_chains == len(flops) and flops, f"{on_chains} of {len(flops)} flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("placed")
    parser.add_argument("--floorplan")
    parser.add_argument("--settings")
    parser.add_argument("--stage", choices=("pins", "global", "detailed"), default="detailed")
    arguments = parser.parse_args()
    settings = Path(arguments.settings or f"flow/{arguments.level}.mk")

    check = Check()
    block = load(arguments.placed)
    check.expect(block is not None, f"{arguments.placed} holds a design")
    if block is None:
        print("FLOORPLAN CHECK FAIL")
        return 1
    check.expect(block.getName() == arguments.level, f"the design is {arguments.level} ({block.getName()})")

    placed = arguments.stage != "pins"
    if placed:
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        check.expect(not unplaced and block.getInsts(), f"every instance placed ({len(unplaced)} unplaced)")
    else:
        unplaced = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and not inst.isPlaced()]
        check.expect(not unplaced and block.getInsts(), f"every macro placed ({len(unplaced)} unplaced)")
        print("note  standard cells are not placed and chains not stitched at the pins stage, so neither is judged")
    check_layers(check, block, arguments.level, settings)
    check_outline(check, block, arguments.level)
    places = pin_places(block)
    if arguments.level == "encap_pipe":
        check_start_utilization(check, load(arguments.floorplan) if arguments.floorplan else None)
        check_partition_pins(check, places)
        check_partition_macros(check, block, arguments.stage == "detailed")
    else:
        sites, keep_out = check_top_floorplan(check, block)
        check_top_pins(check, block, places, sites, keep_out)
    check_slvt(check, block)
    if placed:
        check_chains(check, block, arguments.level)

    print(f"{len(check.failures)} failed")
    print("FLOORPLAN CHECK " + ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
