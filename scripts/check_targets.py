#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database bindings exist only inside OpenROAD.
    sys.exit(subprocess.call(["openroad", "-python", "-exit", "-no_splash", *sys.argv]))

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

# TARGETS
# Placed cells of each level, clock trees and hold buffers not counted in
PLANNED_CELLS = {"iw_pipe": 30300, "ironwork_pa": 52400}
PIPE_COPIES = 2

# Every target is an upper bound, and --limit can only lower it.
LIMITS = {
    "slvt_share": 0.28,
    # The planned sizes are stated as "about", so each level and the total get
    # the margin that sign-off allows a synthesized netlist over its planned size.
    "cells_ratio": 1.5,
    "hold_share": 0.03,
    "utilization": min(target["placed_utilization"] for target in check_floorplan.TARGETS.values()),
    # Each level's port budgets count from its own mean clock arrival, so the
    # levels' means and the registers at the pipe ports are held to sign-off's
    # port register window for ASAP7 (5% of the period, at least 30 ps).
    "clock_share": 0.05,
    # The clock trees, from each level's tree report (late arrival, slow
    # corner, placed database with its tree).
    "pipe_mean_ps": 400.0,
    "pipe_spread_ps": 100.0,
    "top_spread_ps": 150.0,
    "gated_free_ps": 50.0,
}
CLOCK_LEAST_PS = 30.0

rows = []


def report(target, figure, limit, passed):
    rows.append((target, figure, limit, "PASS" if passed else "FAIL"))


# CELLS
def is_cell(inst):
    return inst.getMaster().getType() not in ("BLOCK", "CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


def count_cells(block):
    flavours = collections.Counter()
    for inst in block.getInsts():
        if is_cell(inst):
            flavours[inst.getMaster().getName().rsplit("_", 1)[-1]] += 1
    return flavours


# Names given by the clock tree stages, the SRAM clock buffers, the top's
# balancing buffers and cloned clock gates, and by hold repair
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|sramclkbuf|delaybuf|treebal)|_icg_\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")


def sort_cells(block):
    kinds = collections.Counter()
    for inst in block.getInsts():
        if not is_cell(inst):
            continue
        # A tree buffer is named after the net it drives, which can carry the
        # hierarchy (clkbuf_leaf_3_u_match/gated_clk), so every part is tried.
        parts = inst.getName().split("/")
        if any(CLOCK_TREE.search(part) for part in parts):
            kinds["clock tree"] += 1
        elif HOLD_BUFFER.match(parts[-1]):
            kinds["hold"] += 1
        else:
            kinds["placed"] += 1
    return kinds


# CLOCK ARRIVAL
def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    return figures


def check_clocks(paths, share):
    if not paths:
        report("clk insertion across levels", "no flat timing summary", "", False)
        report("pipe port registers' clk arrival", "no flat timing summary", "", False)
        return
    levels = []
    ports = []
    for path in paths:
        if not os.path.exists(path):
            report("flat timing summary", f"{path} is missing", "", False)
            continue
        figures = read_summary(path)
        run = f"{figures['mode']} {figures['corner']}"
        bar = max(share * float(figures["period_ps"]), CLOCK_LEAST_PS)
        insertion = ", ".join(f"{key[len('insertion_'):-len('_ps')]} {float(value):.0f}"
                              for key, value in figures.items() if key.startswith("insertion_"))
        levels.append((float(figures["level_offset_ps"]), bar, run, insertion))
        ports.append((float(figures["port_offset_ps"]), bar, run, int(figures["port_registers"]),
                      float(figures["flop_skew_ps"])))
    if levels:
        offset, bar, run, insertion = max(levels, key=lambda level: level[0] - level[1])
        report("clk insertion across levels",
               f"means {offset:.1f} ps apart ({run}: {insertion} ps)", f"at most {bar:.1f} ps", offset <= bar)
    if ports:
        offset, bar, run, count, skew = max(ports, key=lambda port: port[0] - port[1])
        report("pipe port registers' clk arrival",
               f"{offset:.1f} ps from the mean ({run}, {count} registers, flop skew {skew:.1f} ps)",
               f"at most {bar:.1f} ps", offset <= bar)


def check_trees(folders, limits):
    spread_limits = {"iw_pipe": limits["pipe_spread_ps"], "ironwork_pa": limits["top_spread_ps"]}
    for level, folder in folders.items():
        path = os.path.join(folder, "reports", "tree.txt")
        if not os.path.exists(path):
            report(f"clock tree of {level}", f"{path} is missing", "", False)
            continue
        figures = {key: float(value) for key, value in read_summary(path).items()}
        spread = figures["max_ps"] - figures["min_ps"]
        report(f"register clock spread of {level}",
               f"{spread:.1f} ps ({figures['min_ps']:.1f} to {figures['max_ps']:.1f}, "
               f"{int(figures['registers']):,} registers)",
               f"at most {spread_limits[level]:.0f} ps", spread <= spread_limits[level])
        if "gated_mean_ps" in figures and "free_mean_ps" in figures:
            apart = abs(figures["gated_mean_ps"] - figures["free_mean_ps"])
            report(f"gated and free registers of {level}",
                   f"means {apart:.1f} ps apart (gated {figures['gated_mean_ps']:.1f}, "
                   f"free {figures['free_mean_ps']:.1f})",
                   f"at most {limits['gated_free_ps']:.0f} ps", apart <= limits["gated_free_ps"])
        if level == "iw_pipe":
            report("mean register clock arrival of iw_pipe", f"{figures['mean_ps']:.1f} ps",
                   f"at most {limits['pipe_mean_ps']:.0f} ps", figures["mean_ps"] <= limits["pipe_mean_ps"])


def main():
    parser = argparse.ArgumentParser(description="Hold both levels to the targets that sign-off does not measure.")
    parser.add_argument("--pipe", default="build/iw_pipe", help="build folder of iw_pipe")
    parser.add_argument("--top", default="build/ironwork_pa", help="build folder of ironwork_pa")
    parser.add_argument("--stage", default="final", help="database checked beside floorplan.odb (final or place)")
    parser.add_argument("--flat", action="append", default=[], metavar="FILE",
                        help="summary of a flat timing run (scripts/flat_timing.tcl)")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help=f"a lower bound for one of {', '.join(LIMITS)}")
    args = parser.parse_args()

    limits = dict(LIMITS)
    for item in args.limit:
        name, _, value = item.partition("=")
        if name not in limits or float(value) > LIMITS[name]:
            parser.error(f"--limit {item} names no target or loosens it")
        limits[name] = float(value)

    databases = {}
    for level, folder in (("iw_pipe", args.pipe), ("ironwork_pa", args.top)):
        for stage in ("floorplan", args.stage):
            path = os.path.join(folder, f"{stage}.odb")
            if not os.path.exists(path):
                print(f"FAIL {path} is missing")
                return 1
            databases[level, stage] = check_floorplan.load(path)
    pipe = databases["iw_pipe", args.stage][1]
    top = databases["ironwork_pa", args.stage][1]

    # Vt share
    pipe_cells = count_cells(pipe)
    top_cells = count_cells(top)
    total = PIPE_COPIES * sum(pipe_cells.values()) + sum(top_cells.values())
    slvt = PIPE_COPIES * pipe_cells["SL"] + top_cells["SL"]
    pipe_share = pipe_cells["SL"] / max(sum(pipe_cells.values()), 1)
    top_share = top_cells["SL"] / max(sum(top_cells.values()), 1)
    report("SLVT share of cells", f"{slvt / total:.1%} (pipe {pipe_share:.1%} twice, top {top_share:.1%})",
           f"at most {limits['slvt_share']:.0%}", slvt / total <= limits["slvt_share"])

    # Cell count
    kinds = {"iw_pipe": sort_cells(pipe), "ironwork_pa": sort_cells(top)}
    for level, counts in kinds.items():
        ratio = counts["placed"] / PLANNED_CELLS[level]
        report(f"placed cells of {level}",
               f"{counts['placed']:,}, {ratio:.3f} times {PLANNED_CELLS[level]:,} "
               f"(clock tree {counts['clock tree']:,} and hold {counts['hold']:,} apart)",
               f"at most {limits['cells_ratio']:.2f} times", ratio <= limits["cells_ratio"])
    placed = PIPE_COPIES * kinds["iw_pipe"]["placed"] + kinds["ironwork_pa"]["placed"]
    planned = PIPE_COPIES * PLANNED_CELLS["iw_pipe"] + PLANNED_CELLS["ironwork_pa"]
    ratio = placed / planned
    report("placed cells over both levels",
           f"{placed:,} (pipe twice), {ratio:.3f} times {planned:,}; {total:,} with trees and hold",
           f"at most {limits['cells_ratio']:.2f} times", ratio <= limits["cells_ratio"])
    for level, counts in kinds.items():
        share = counts["hold"] / max(counts["placed"], 1)
        report(f"hold buffers of {level}", f"{counts['hold']:,}, {share:.1%} of its placed cells",
               f"at most {limits['hold_share']:.0%}", share <= limits["hold_share"])

    # Utilization
    inside = {}
    for level in ("iw_pipe", "ironwork_pa"):
        targets = check_floorplan.TARGETS[level]
        low, high = targets["utilization"]
        ceiling = min(targets["placed_utilization"], limits["utilization"])
        start = check_floorplan.floorplan_utilization(databases[level, "floorplan"][1], inside.get("floorplan", {}))
        now = check_floorplan.floorplan_utilization(databases[level, args.stage][1], inside.get(args.stage, {}))
        report(f"utilization of {level}", f"{start:.1%} at floorplan, {now:.1%} at {args.stage}",
               f"{low:.0%} to {high:.0%}, then at most {ceiling:.0%}", low <= start <= high and now <= ceiling)
        if level == "iw_pipe":
            inside = {stage: {"iw_pipe": check_floorplan.contents_area(databases[level, stage][1])}
                      for stage in ("floorplan", args.stage)}

    # Clock trees
    check_trees({"iw_pipe": args.pipe, "ironwork_pa": args.top}, limits)

    # Clock arrival
    check_clocks(args.flat, limits["clock_share"])

    # Pins
    for level in ("iw_pipe", "ironwork_pa"):
        database, block = databases[level, args.stage]
        layer_order = {layer.getName(): layer.getRoutingLevel() for layer in database.getTech().getLayers()
                       if layer.getType() == "ROUTING"}
        check_floorplan.failures.clear()
        check_floorplan.check_pins(block, check_floorplan.TARGETS[level], layer_order)
        faults = list(check_floorplan.failures)
        report(f"pin sides and order of {level}", f"{len(faults)} faults" + (f", such as {faults[0]}" if faults else ""),
               "none", not faults)

    for target, figure, limit, verdict in rows:
        print(f"{verdict}  {target:<34} {figure:<70} {limit}")
    missed = [row for row in rows if row[3] == "FAIL"]
    print(f"targets at {args.stage}: {len(rows) - len(missed)} met, {len(missed)} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
