#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database bindings exist only inside OpenROAD.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", "-no_splash", *sys.argv]))

# TARGETS
TARGETS = {
    "iw_pipe": {
        "utilization": (0.45, 0.55),
        "placed_utilization": 0.80,
        # M6 since run r07, whose global route overflowed on M2 to M5
        "signal_layer": "M6",
        "supply_pin_layers": {"M6"},
        "strap_layers": {"M1", "M2", "M5", "M6"},
        "south": ["evt_", "cfg_", "lane_", "rec_", "in_"],
        "other_side": ("east", ["clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]),
        "chains": {"clk": [0, 1, 2, 3, 4, 5]},
        "block_chains": {},
    },
    "ironwork_pa": {
        # frozen at RTL freeze
        "outline": (361.692, 179.820),
        "utilization": (0.45, 0.51),
        "placed_utilization": 0.80,
        "signal_layer": "M7",
        "supply_pin_layers": set(),
        "strap_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "south": ["draw_", "rdreq_", "rdrsp_", "wave_", "tri_", "credit_"],
        "other_side": ("north", ["clk", "rst_n", "reg_", "scan_en", "test_mode", "scan_in", "scan_out"]),
        "chains": {"clk": [12, 13, 14], "reg_clk": [15]},
        "block_chains": {"u_pipe0": list(range(0, 6)), "u_pipe1": list(range(6, 12))},
    },
}
HALO_UM = 2.0
FLUSH_UM = 1.0
BALANCE = 0.10

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().isBlock()


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


# UTILIZATION
# Standard cells, taps and macros over the core; at the top a pipe counts with its own contents.
# Fillers and decaps of a finished level take no room from the logic.
def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def contents_area(block):
    return sum(box_area(inst.getBBox()) for inst in block.getInsts() if not is_fill(inst))


def floorplan_utilization(block, blocks_inside):
    area = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if is_fill(inst):
            continue
        if is_macro(inst) and name in blocks_inside:
            area += blocks_inside[name]
        else:
            area += box_area(inst.getBBox())
    return area / box_area(block.getCoreArea())


# KEEP-OUTS
def check_keepouts(block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    margin = int(HALO_UM * block.getDbUnitsPerMicron())
    for macro in macros:
        halo = macro.getHalo()
        if not check(halo is not None, f"{macro.getName()} has no halo"):
            continue
        check(min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= margin,
              f"{macro.getName()} halo is under {HALO_UM} um")
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros:
            box = macro.getBBox()
            inside = (cell.xMin() < box.xMax() + margin and box.xMin() - margin < cell.xMax()
                      and cell.yMin() < box.yMax() + margin and box.yMin() - margin < cell.yMax())
            if inside:
                failures.append(f"{inst.getName()} lies in the keep-out of {macro.getName()}")
                return
    for macro in macros:
        box = macro.getBBox()
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
              and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
              f"{macro.getName()} lies outside the core")


# MACROS
# Each SRAM touches a core edge and its pin edge (west in R0, east in MY) has room in front.
def check_srams(block):
    core = block.getCoreArea()
    flush = FLUSH_UM * block.getDbUnitsPerMicron()
    room = 2 * HALO_UM * block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    for macro in macros:
        name = macro.getName()
        if not macro.getMaster().getName().startswith("fake"):
            continue
        box = macro.getBBox()
        orient = macro.getOrient()
        if not check(orient in ("R0", "MY"), f"{name} is in {orient}, not R0 or MY"):
            continue
        gaps = (box.xMin() - core.xMin(), core.xMax() - box.xMax(),
                box.yMin() - core.yMin(), core.yMax() - box.yMax())
        check(min(gaps) <= flush, f"{name} is not flush with a core edge")
        if orient == "R0":
            front = (box.xMin() - room, box.yMin(), box.xMin(), box.yMax())
        else:
            front = (box.xMax(), box.yMin(), box.xMax() + room, box.yMax())
        check(core.xMin() <= front[0] and front[2] <= core.xMax(), f"{name} faces its pins to the core edge")
        for other in macros:
            other_box = other.getBBox()
            if other is not macro and (front[0] < other_box.xMax() and other_box.xMin() < front[2]
                                       and front[1] < other_box.yMax() and other_box.yMin() < front[3]):
                failures.append(f"{name} faces its pins to {other.getName()}")


def check_pipes(block):
    pipes = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "iw_pipe"}
    if not check(set(pipes) == {"u_pipe0", "u_pipe1"}, f"pipes found: {sorted(pipes)}"):
        return
    west, east = pipes["u_pipe0"], pipes["u_pipe1"]
    check(west.getOrient() == "R0", "u_pipe0 is not in R0")
    check(east.getOrient() == "MY", "u_pipe1 is not in MY")
    check(west.getBBox().xMax() < east.getBBox().xMin(), "u_pipe0 is not west of u_pipe1")
    core = block.getCoreArea()
    for pipe in (west, east):
        box = pipe.getBBox()
        check(core.yMax() - box.yMax() <= FLUSH_UM * block.getDbUnitsPerMicron(),
              f"{pipe.getName()} is not at the north edge")


# PINS
def pin_place(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            sides = {"south": y - die.yMin(), "north": die.yMax() - y,
                     "west": x - die.xMin(), "east": die.xMax() - x}
            return min(sides, key=sides.get), x, y, box.getTechLayer().getName()
    return None, 0, 0, None


def bus_order(names):
    def key(name):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            return (2, match.group(1), int(match.group(2)))
        if name.endswith("_valid"):
            return (0, name, 0)
        if name.endswith("_ready"):
            return (1, name, 0)
        return (2, name, 0)
    return sorted(names, key=key)


def check_pins(block, targets, layer_order):
    signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    places = {bterm.getName(): pin_place(block, bterm) for bterm in signal_bterms}
    top_layer = layer_order[targets["signal_layer"]]
    for name, (side, _, _, layer) in places.items():
        if not check(side is not None, f"pin {name} is not placed"):
            continue
        check(layer_order.get(layer, 99) <= top_layer, f"pin {name} is on {layer}, above {targets['signal_layer']}")

    south = []
    for prefix in targets["south"]:
        members = bus_order([name for name in places if name.startswith(prefix)])
        check(members, f"no pins for bus {prefix}")
        south.extend(members)
    for name in south:
        check(places[name][0] == "south", f"pin {name} is not on the south edge")
    xs = [places[name][1] for name in south]
    check(all(a < b for a, b in zip(xs, xs[1:])), "south pins are not in bus order west to east")

    side, prefixes = targets["other_side"]
    for name in places:
        if any(name.startswith(prefix) for prefix in prefixes):
            check(places[name][0] == side, f"pin {name} is not on the {side} edge")
    unassigned = [name for name in places if name not in south
                  and not any(name.startswith(prefix) for prefix in prefixes)]
    check(not unassigned, f"pins with no assigned side: {unassigned[:5]}")


# LAYERS
def check_layers(block, targets, layer_order):
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if check(net is not None, f"no supply net {net_name}"):
            check(bool(net.getBTerms()) == bool(targets["supply_pin_layers"]),
                  f"{net_name} pins do not match the level's supply pin layers")
    maximum = block.getMaxRoutingLayer()
    limit = layer_order[targets["signal_layer"]]
    check(maximum == limit, f"routing layers end at level {maximum}, not {targets['signal_layer']}")
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName()
                    check(layer in targets["supply_pin_layers"], f"supply pin {bterm.getName()} on {layer}")
        for swire in net.getSWires():
            for wire in swire.getWires():
                # Via stacks leave short landing pads on the layers between
                if wire.isVia() or max(wire.getDX(), wire.getDY()) < 2 * block.getDbUnitsPerMicron():
                    continue
                layer = wire.getTechLayer().getName()
                if layer not in targets["strap_layers"]:
                    failures.append(f"{net.getName()} strap on {layer}")
                    break


# SCAN
def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def port_root(iterm):
    net = iterm.getNet()
    while net is not None:
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None or not re.match(r"BUF", driver.getInst().getMaster().getName()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


def next_on_chain(net):
    """Follows a scan net forward through buffers to a scan input, block or port."""
    pending = [net]
    while pending:
        net = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                return ("port", bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                return ("flop", inst)
            if is_macro(inst) and pin.startswith("scan_in"):
                return ("block", (inst, pin))
            if re.match(r"BUF", inst.getMaster().getName()):
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    pending.append(out)
    return (None, None)


def check_scan(block, targets):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQ")]
    check(not plain, f"{len(plain)} flops left without scan, such as {plain[:3]}")
    roots = {}
    for inst in block.getInsts():
        clock = inst.findITerm("CLK")
        if clock is not None and inst.getMaster().isSequential():
            roots[inst.getName()] = clock_root(clock)

    for inst in scan_flops:
        check(port_root(inst.findITerm("SE")) == "scan_en", f"{inst.getName()} SE is not scan_en")
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            check(port_root(inst.findITerm("SE")) == "scan_en", f"clock gate {inst.getName()} SE is not scan_en")

    on_chain = set()
    for clock, indices in targets["chains"].items():
        lengths = []
        for index in indices:
            bterm = block.findBTerm(f"scan_in[{index}]")
            if not check(bterm is not None, f"no port scan_in[{index}]"):
                continue
            kind, item = next_on_chain(bterm.getNet())
            chain = []
            while kind == "flop" and item.getName() not in on_chain:
                on_chain.add(item.getName())
                chain.append(item)
                kind, item = next_on_chain(item.findITerm("QN").getNet())
            if not check(kind == "port" and item == f"scan_out[{index}]",
                         f"chain {index} does not end at scan_out[{index}] ({kind} {item})"):
                continue
            if not check(chain, f"chain {index} holds no flop"):
                continue
            clocks = {roots.get(inst.getName()) for inst in chain}
            check(clocks == {clock}, f"chain {index} runs on {sorted(map(str, clocks))}, not {clock}")
            last = chain[-1]
            driver = next((term for term in last.findITerm("D").getNet().getITerms() if term.isOutputSignal()), None)
            if driver is not None:
                source = driver.getInst().getName()
                check(source not in roots or roots[source] == clock,
                      f"chain {index} ends on the first stage of a synchronizer ({last.getName()})")
            lengths.append(len(chain))
        if lengths:
            check(max(lengths) - min(lengths) <= BALANCE * max(lengths) + 1,
                  f"{clock} chains are unbalanced: {lengths}")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    check(not missing, f"{len(missing)} scan flops on no chain, such as {missing[:3]}")

    for name, indices in targets["block_chains"].items():
        inst = block.findInst(name)
        if not check(inst is not None, f"no instance {name}"):
            continue
        for local, index in enumerate(indices):
            kind, item = next_on_chain(block.findBTerm(f"scan_in[{index}]").getNet())
            check(kind == "block" and item[0].getName() == name and item[1] == f"scan_in[{local}]",
                  f"scan_in[{index}] does not enter {name}/scan_in[{local}]")
            kind, item = next_on_chain(inst.findITerm(f"scan_out[{local}]").getNet())
            check(kind == "port" and item == f"scan_out[{index}]",
                  f"{name}/scan_out[{local}] does not reach scan_out[{index}]")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("build", help="folder with floorplan.odb and place.odb")
    parser.add_argument("--block", action="append", default=[], metavar="DIR",
                        help="build folder of a hardened block placed in this level")
    args = parser.parse_args()
    targets = TARGETS[args.level]

    inside = {}
    inside_placed = {}
    for folder in args.block:
        _, block = load(os.path.join(folder, "floorplan.odb"))
        inside[block.getName()] = contents_area(block)
        _, block = load(os.path.join(folder, "place.odb"))
        inside_placed[block.getName()] = contents_area(block)

    _, floorplan = load(os.path.join(args.build, "floorplan.odb"))
    utilization = floorplan_utilization(floorplan, inside)
    low, high = targets["utilization"]
    check(low <= utilization <= high, f"floorplan utilization {utilization:.1%} is outside {low:.0%} to {high:.0%}")

    database, block = load(os.path.join(args.build, "place.odb"))
    layer_order = {layer.getName(): layer.getRoutingLevel() for layer in database.getTech().getLayers()
                   if layer.getType() == "ROUTING"}
    placed = floorplan_utilization(block, inside_placed)
    check(placed <= targets["placed_utilization"], f"placed utilization {placed:.1%} leaves no room for the ECO")

    if "outline" in targets:
        for stage, level in (("floorplan", floorplan), ("placed", block)):
            die = level.getDieArea()
            size = (microns(level, die.dx()), microns(level, die.dy()))
            frozen = tuple(round(side * level.getDbUnitsPerMicron()) for side in targets["outline"])
            check(die.xMin() == 0 and die.yMin() == 0 and (die.dx(), die.dy()) == frozen,
                  f"{stage} outline is {size[0]:.3f} x {size[1]:.3f} um, not the frozen "
                  f"{targets['outline'][0]:.3f} x {targets['outline'][1]:.3f} um")

    check_keepouts(block)
    check_srams(block)
    if args.level == "ironwork_pa":
        check_pipes(block)
    check_pins(block, targets, layer_order)
    check_layers(block, targets, layer_order)
    check_scan(block, targets)

    print(f"{args.level}: floorplan utilization {utilization:.1%}, placed {placed:.1%}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
