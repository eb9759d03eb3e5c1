#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Chain index: (clock port, pipe instance it runs through)
CHAINS = {
    "iw_pipe": {index: ("clk", None) for index in range(6)},
    "ironwork_pa": {
        **{index: ("clk", "u_pipe0") for index in range(0, 6)},
        **{index: ("clk", "u_pipe1") for index in range(6, 12)},
        **{index: ("clk", None) for index in range(12, 15)},
        15: ("reg_clk", None),
    },
}
CLOCKS = {"iw_pipe": ["clk"], "ironwork_pa": ["clk", "reg_clk"]}

# Register cells of the netlists and their pins, in the order of their models
REGISTER_PINS = {
    "SDFH": ["QN", "D", "SE", "SI", "CLK"],
    "DFFHQN": ["QN", "D", "CLK"],
    "DFFASRHQN": ["QN", "D", "RESETN", "SETN", "CLK"],
}
CELL_LINE = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)(?=\s)")
REGISTER_CELL = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN)x[0-9]+$")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")


# NETLIST READER
# Reads the flat netlist that OpenROAD's write_verilog gives.
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)"
                   r"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\S)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None or number is not None:
            yield ("number", constant or number)
        elif symbol is not None:
            yield ("symbol", symbol)


def statements_of(text):
    statement = []
    for token in tokens_of(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_expression(tokens, position):
    """Returns the bits of a net expression, most significant first, and the position after it."""
    kind, value = tokens[position]
    if (kind, value) == ("symbol", "{"):
        bits = []
        position += 1
        while tokens[position] != ("symbol", "}"):
            if tokens[position] == ("symbol", ","):
                position += 1
                continue
            part, position = net_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    if kind == "number":
        return [value], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == ("symbol", "["):
        index = tokens[position + 2][1]
        return [f"{value}[{index}]"], position + 4
    return [value], position + 1


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in statements_of(text):
        if statement[0] == ("id", "endmodule"):
            module = None
            statement = statement[1:]
        if statement and statement[0] == ("id", "module"):
            module = Module(statement[1][1])
            modules[module.name] = module
            statement = statement[statement.index(("symbol", ")")) + 1:]
        if not statement:
            continue
        word = statement[0][1]
        if word in ("input", "output", "inout"):
            width = None
            names = statement[1:]
            if names[0] == ("symbol", "["):
                width = (int(names[1][1]), int(names[3][1]))
                names = names[5:]
            for name_kind, name in names:
                if name_kind == "id":
                    module.ports[name] = (word, width)
        elif word == "wire":
            continue
        elif word == "assign":
            equals = statement.index(("symbol", "="))
            left, _ = net_expression(statement, 1)
            right, _ = net_expression(statement, equals + 1)
            module.assigns.extend(zip(left, right))
        else:
            master = word
            name = statement[1][1]
            connections = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] != ("symbol", "."):
                    position += 1
                    continue
                pin = statement[position + 1][1]
                if statement[position + 3] == ("symbol", ")"):
                    position += 4
                    continue
                bits, position = net_expression(statement, position + 3)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            module.instances[name] = (master, connections)
    return modules


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# CHAIN TRACE
class Chains:
    """Follows every scan chain of one flat module from scan_in to scan_out."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in module.instances.items():
            for pin, net in connections.items():
                if pin in ("A", "SI") or pin.startswith("scan_in["):
                    self.loads.setdefault(net, []).append((name, pin))
                if pin in ("Y", "GCLK", "QN", "Q"):
                    self.drivers[net] = (name, pin)
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append((None, left))
            self.drivers[left] = (None, right)

    def next_element(self, net):
        """The scan element after a net, through buffers, inverters and assigns, with the inversions on the way."""
        found = []
        visited = set()
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net.startswith("scan_out[") and self.module.ports.get(net.split("[")[0], ("",))[0] == "output":
                found.append(("port", int(net[9:-1]), inversions))
            for name, pin in self.loads.get(net, []):
                if name is None:
                    pending.append((pin, inversions))
                    continue
                master, connections = self.module.instances[name]
                cell = base_cell(master)
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, int(pin[8:-1])), inversions))
                elif re.match(r"(BUF|HB)", cell) and pin == "A" and "Y" in connections:
                    pending.append((connections["Y"], inversions))
                elif cell.startswith("INV") and pin == "A" and "Y" in connections:
                    pending.append((connections["Y"], inversions + 1))
        return found

    def clock_root(self, net):
        """The port behind a clock net, through clock gates, buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.module.ports.get(net, ("",))[0] == "input":
                return net
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                if pin is None:
                    return None
                net = pin
                continue
            master, connections = self.module.instances[name]
            cell = base_cell(master)
            if cell.startswith("ICG"):
                net = connections.get("CLK")
            elif re.match(r"(BUF|HB|INV)", cell):
                net = connections.get("A")
            else:
                return None
        return None

    def trace(self, index):
        """Length, inversion count, clocks, pipe instances and any fault of one chain."""
        result = {"length": 0, "inversions": 0, "clocks": set(), "through": [], "flops": [], "fault": None}
        for port, direction in (("scan_in", "input"), ("scan_out", "output")):
            declared, width = self.module.ports.get(port, (None, None))
            if declared != direction or width is None or not min(width) <= index <= max(width):
                result["fault"] = f"no port {port}[{index}]"
                return result
        on_chain = set()
        net = f"scan_in[{index}]"
        while True:
            found = self.next_element(net)
            if not found:
                result["fault"] = f"ends on net {net} without reaching scan_out[{index}]"
                return result
            if len(found) > 1:
                result["fault"] = f"forks after net {net}: {[entry[:2] for entry in found][:3]}"
                return result
            kind, item, inversions = found[0]
            result["inversions"] += inversions
            if kind == "port":
                if item != index:
                    result["fault"] = f"ends at scan_out[{item}]"
                return result
            if kind == "flop":
                if item in on_chain:
                    result["fault"] = f"loops back to {item}"
                    return result
                master, connections = self.module.instances[item]
                on_chain.add(item)
                result["flops"].append(item)
                result["length"] += 1
                result["inversions"] += 1
                result["clocks"].add(self.clock_root(connections.get("CLK")))
                net = connections.get("QN")
            else:
                name, local = item
                master, connections = self.module.instances[name]
                inner = self.blocks[master].get(local)
                if inner is None:
                    result["fault"] = f"enters {name} at scan_in[{local}], which holds no chain"
                    return result
                if inner["fault"]:
                    result["fault"] = f"{name} chain {local} {inner['fault']}"
                    return result
                result["length"] += inner["length"]
                result["inversions"] += inner["inversions"]
                result["clocks"].add(self.clock_root(connections.get("clk")))
                result["through"].append(f"{name}/{local}")
                net = connections.get(f"scan_out[{local}]")
            if net is None:
                result["fault"] = "a scan flop's output is unconnected"
                return result


# SIMULATION COPY
def register_wrapper(cell, pins):
    """A register model with a delay on its output and a start value that the testbench may set."""
    ports = ", ".join(["output QN"] + [f"input {pin}" for pin in pins[1:]])
    renamed = {"QN": "state", "CLK": "clock"}
    connections = ", ".join(f".{pin}({renamed.get(pin, pin)})" for pin in pins)
    return f"""module iw_sim_{cell} ({ports});
  wire state;
  wire clock;
  {cell}_ASAP7_75t_R model ({connections});
  assign clock = CLK;

  // With zero-delay models a register behind a clock gate would take its
  // neighbour's new value, so every register output is delayed by 10 ps.
  assign #0.01 QN = state;

  // The start value is loaded by forcing the model's own D and clock nets
  // for one pulse, because a sequential primitive's state cannot be set
  // directly. The clock net is the wrapper's own, so that the pulse reaches
  // no other cell.
  reg [4095:0] path;
  reg [31:0] hash;
  reg value;
  initial begin
    #0.5;
    if (tb.start_mode != 0) begin
      $sformat(path, "%m");
      hash = 32'h811c9dc5 ^ tb.seed;
      while (path[7:0] != 0) begin
        hash = (hash ^ path[7:0]) * 32'h01000193;
        path = path >> 8;
      end
      value = tb.start_mode == 1 ? hash[31] : 1'bx;
      force model.int_fwire_d = value;
      force clock = 1'b0;
      #0.2 force clock = 1'b1;
      #0.2 release clock;
      release model.int_fwire_d;
    end
  end
endmodule
"""


def simulation_copy(source, destination):
    """Writes a netlist for Icarus, with every register in its wrapper. The platform has
    Verilog models for the RVT cells only, which serve the LVT and SLVT cells of the same name.
    Returns the number of registers and the register cells used."""
    registers = 0
    cells = set()
    with open(source) as reader, open(destination, "w") as writer:
        writer.write("`timescale 1ns/1ps\n")
        for line in reader:
            match = CELL_LINE.match(line)
            if match:
                indent, cell = match.groups()
                rest = line[match.end():]
                if REGISTER_CELL.match(cell):
                    line = f"{indent}iw_sim_{cell}{rest}"
                    registers += 1
                    cells.add(cell)
                elif SEQUENTIAL_CELL.match(cell):
                    raise SystemExit(f"{source}: no simulation wrapper for {cell}")
                else:
                    line = f"{indent}{cell}_ASAP7_75t_R{rest}"
            writer.write(line)
    return registers, cells


def write_wrappers(cells, path):
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for cell in sorted(cells):
            family = REGISTER_CELL.match(cell).group(1)
            handle.write(register_wrapper(cell, REGISTER_PINS[family]))


def model_files():
    """ASAP7's own cell models, read in place, and the project's SRAM models."""
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(cells, "empty.v"))
    files += sorted(glob.glob(os.path.join(ROOT, "macros", "models", "*.sv")))
    return files


def netlist_of(path, work, name):
    """A database is written out as Verilog first."""
    if not path.endswith(".odb"):
        return path
    script = os.path.join(work, f"write_{name}.tcl")
    netlist = os.path.join(work, f"{name}.v")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {netlist}\n")
    subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)
    return netlist


def compile_icarus(sources, top, output, log):
    command = ["iverilog", "-g2012", "-s", top, "-o", output] + sources
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"iverilog failed, see {log}")


def port_declarations(module, driven):
    """Testbench declarations for every port, and the instance's connections."""
    lines = []
    for port, (direction, width) in sorted(module.ports.items()):
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = driven.get(port, "0")
            lines.append(f"  reg {range_text}{port} = {value};")
        else:
            lines.append(f"  wire {range_text}{port};")
    connections = ",\n    ".join(f".{port}({port})" for port in sorted(module.ports))
    return "\n".join(lines), connections


# PATTERN
# Each chain gets a walking one, then 0011 four times, then 16 random bits,
# staggered by one cycle a chain so that two swapped chains differ.
def patterns(chains, longest):
    flush = longest + 4
    body = []
    for index in chains:
        generator = random.Random(index)
        bits = [1] + [0] * 7 + [0, 0, 1, 1] * 4 + [generator.randint(0, 1) for _ in range(16)]
        body.append((index, bits))
    total = flush + len(chains) + len(body[0][1]) + longest + 4
    sequence = {index: [0] * total for index in chains}
    for offset, (index, bits) in enumerate(body):
        start = flush + offset
        sequence[index][start:start + len(bits)] = bits
    return flush, total, sequence


def testbench(module, level, width, total):
    driven = {"scan_en": "1", "test_mode": "1", "rst_n": "1", "reg_rst_n": "1"}
    declarations, connections = port_declarations(module, driven)
    clock_edges = "\n".join(f"      {clock} = {{value}};" for clock in CLOCKS[level])
    return f"""`timescale 1ns/1ps
module tb;
{declarations}
  integer start_mode = 0;
  integer seed = 0;
  reg [{width - 1}:0] pattern [0:{total - 1}];
  integer cycle;
  integer out;

  {module.name} dut (
    {connections}
  );

  initial begin
    $readmemh("pattern.hex", pattern);
    out = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #1 $fdisplay(out, "%b", scan_out);
      #4;
{clock_edges.format(value="1")}
      #5;
{clock_edges.format(value="0")}
    end
    $fclose(out);
    $finish;
  end
endmodule
"""


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlist", help="the level's netlist, or a database to write it from")
    parser.add_argument("--pipe", help="the pipe's netlist or database, for the top")
    parser.add_argument("--work", help="work folder (default build/scan_shift/LEVEL)")
    args = parser.parse_args()

    work = os.path.abspath(args.work or os.path.join("build", "scan_shift", args.level))
    os.makedirs(work, exist_ok=True)
    started = time.time()
    failures = []

    # NETLISTS AND CHAINS
    netlists = [(netlist_of(args.netlist, work, args.level), args.level)]
    if args.level == "ironwork_pa":
        if not args.pipe:
            raise SystemExit("the top needs --pipe, the pipe's netlist")
        netlists.insert(0, (netlist_of(args.pipe, work, "iw_pipe"), "iw_pipe"))

    blocks = {}
    for path, level in netlists:
        module = read_netlist(path)[level]
        chains = Chains(module, blocks)
        traced = {index: chains.trace(index) for index in CHAINS[level]}
        scan_flops = [name for name, (master, _) in module.instances.items() if base_cell(master).startswith("SDFH")]
        on_chain = {name for result in traced.values() for name in result["flops"]}
        left_out = [name for name in scan_flops if name not in on_chain]
        if left_out:
            failures.append(f"{level}: {len(left_out)} scan flops on no chain, such as {left_out[:3]}")
        blocks[level] = traced
    top = module
    declared, bus = top.ports.get("scan_in", (None, None))
    if declared != "input" or bus is None:
        print(f"FAIL {args.level} has no scan_in bus\nSCAN SHIFT FAIL")
        return 1
    width = max(bus) + 1
    for index in range(width):
        if index not in CHAINS[args.level]:
            failures.append(f"chain {index}: not in the specification's chains")

    # SIMULATION
    longest = max([result["length"] for result in traced.values()] + [1])
    flush, total, sequence = patterns(sorted(traced), longest)
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        for cycle in range(total):
            word = sum(sequence[index][cycle] << index for index in sequence if index < width)
            handle.write(f"{word:x}\n")

    sources = []
    cells = set()
    for path, level in netlists:
        copy = os.path.join(work, f"{level}_sim.v")
        _, used = simulation_copy(path, copy)
        cells |= used
        sources.append(copy)
    write_wrappers(cells, os.path.join(work, "registers.v"))
    with open(os.path.join(work, "tb.v"), "w") as handle:
        handle.write(testbench(top, args.level, width, total))
    sources = [os.path.join(work, "tb.v"), os.path.join(work, "registers.v")] + sources + model_files()
    compile_icarus(sources, "tb", os.path.join(work, "scan.vvp"), os.path.join(work, "iverilog.log"))
    compiled = time.time()
    with open(os.path.join(work, "vvp.log"), "w") as handle:
        subprocess.run(["vvp", "-n", os.path.join(work, "scan.vvp")], cwd=work, check=True,
                       stdout=handle, stderr=subprocess.STDOUT)
    simulated = time.time()

    with open(os.path.join(work, "scan_out.txt")) as handle:
        observed = [line.strip() for line in handle]
    if len(observed) != total:
        failures.append(f"simulation wrote {len(observed)} of {total} cycles")
        observed += ["x" * width] * (total - len(observed))

    # CHECK
    for index in sorted(CHAINS[args.level]):
        clock, through = CHAINS[args.level][index]
        result = traced[index]
        problems = []
        if result["fault"]:
            problems.append(result["fault"])
        if result["length"] == 0:
            problems.append("holds no flop")
        if result["clocks"] != {clock}:
            problems.append(f"runs on {sorted(map(str, result['clocks']))}, not {clock}")
        if through and not any(step.startswith(through + "/") for step in result["through"]):
            problems.append(f"does not run through {through}")

        length = result["length"]
        inverted = result["inversions"] % 2
        bits = [line[width - 1 - index] if len(line) == width and index < width else "x" for line in observed]
        start = flush + sorted(traced).index(index)
        arrival = None
        mismatches = 0
        for cycle in range(flush, total):
            expected = str(sequence[index][cycle - length] ^ inverted)
            if bits[cycle] != expected:
                mismatches += 1
        for cycle in range(flush + 1, total):
            if bits[cycle] != bits[flush]:
                arrival = cycle - start
                break
        if bits[flush] not in "01":
            problems.append(f"scan_out is {bits[flush]} after the flush")
        if arrival is None:
            problems.append("pattern never arrived")
        elif arrival != length:
            problems.append(f"pattern arrived after {arrival} cycles, not {length}")
        if mismatches:
            problems.append(f"{mismatches} of {total - flush} bits differ from the pattern")
        if problems:
            failures.append(f"chain {index}: " + "; ".join(problems))

        route = "+".join(result["through"]) or "-"
        print(f"chain {index:2d}  {'/'.join(sorted(map(str, result['clocks']))) or '-':8s} {route:12s}"
              f" {length:5d} flops  {'inverted' if inverted else 'direct  '}"
              f"  arrived after {arrival if arrival is not None else 'never'}"
              f"  {'FAIL' if problems else 'ok'}")

    print(f"{len(traced)} chains, {sum(result['length'] for result in traced.values())} flops, "
          f"{total} shift cycles; compile {compiled - started:.0f} s, simulation {simulated - compiled:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
