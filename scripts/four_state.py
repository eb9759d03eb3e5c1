#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import compile_icarus, model_files, netlist_of, simulation_copy, write_wrappers

CLOCK_PERIOD = 1.111
REGISTER_CLOCK_PERIOD = 5.0
RESET_REGISTER_CYCLES = 8
CHECK_CYCLES = 200
START_MODES = {"random": 1, "x": 2}

# Outputs that must stay low while the core reset holds and for two cycles after it
HELD_LOW_AFTER_RESET = ["draw_ready", "rdrsp_ready"]
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def ports_of(path, top):
    """The top module's ports from its declarations, one to a line."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{top}\b", line):
                inside = True
            elif inside and line.strip().startswith("endmodule"):
                break
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    return ports


def control_outputs(ports):
    return sorted(name for name, (direction, _) in ports.items()
                  if direction == "output" and (re.search(r"_(valid|ready)$", name) or name == "reg_ack"))


def testbench(top, ports, controls):
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            start = "1" if name in ("rst_n", "reg_rst_n") else "0"
            declarations.append(f"  reg {range_text}{name} = {start};")
        else:
            declarations.append(f"  wire {range_text}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
    core = [name for name in controls if name != "reg_ack"]
    reset_ends = 2 + RESET_REGISTER_CYCLES * REGISTER_CLOCK_PERIOD + 0.3
    finish = reset_ends + CHECK_CYCLES * CLOCK_PERIOD
    return f"""`timescale 1ns/1ps
module tb;
{chr(10).join(declarations)}
  integer start_mode = 0;
  integer seed = 0;
  reg running = 0;
  integer out;

  {top} dut (
    {connections}
  );

  // CLOCKS
  always begin
    wait (running);
    #{CLOCK_PERIOD / 2:.4f} clk = ~clk;
  end

  always begin
    wait (running);
    #{REGISTER_CLOCK_PERIOD / 2:.4f} reg_clk = ~reg_clk;
  end

  // SAMPLES
  always @(negedge clk) begin
    if (running) $fdisplay(out, "clk %0d %0d %b", $realtime * 1000, rst_n, {{{", ".join(core)}}});
  end

  always @(negedge reg_clk) begin
    if (running) $fdisplay(out, "reg_clk %0d %0d %b", $realtime * 1000, reg_rst_n, reg_ack);
  end

  // RESET
  initial begin
    if (!$value$plusargs("start=%d", start_mode)) start_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    out = $fopen("samples.txt", "w");
    #2;
    rst_n = 0;
    reg_rst_n = 0;
    running = 1;
    #{reset_ends - 2:.4f};
    rst_n = 1;
    reg_rst_n = 1;
    $fdisplay(out, "release %0d", $realtime * 1000);
    #{finish - reset_ends:.4f};
    $fclose(out);
    $finish;
  end
endmodule
"""


def judge(samples, controls):
    """Failures found in the samples, each with its first time and count, and when each
    control output last became known."""
    core = [name for name in controls if name != "reg_ack"]
    release = None
    failures = {}
    known_from = {}
    core_after = 0
    last_core = None

    def fail(message, stamp):
        first, count = failures.get(message, (stamp, 0))
        failures[message] = (first, count + 1)

    for line in samples:
        fields = line.split()
        if fields[0] == "release":
            release = int(fields[1])
            continue
        domain, stamp, value = fields[0], int(fields[1]), fields[3]
        names = core if domain == "clk" else ["reg_ack"]
        for name, bit in zip(names, value):
            if bit in "01":
                known_from.setdefault(name, stamp)
            else:
                known_from.pop(name, None)
            if release is None:
                continue
            if bit not in "01":
                fail(f"{name} is {bit} after the reset's release", stamp)
            elif bit == "1" and (name.endswith("_valid") or name == "reg_ack"):
                fail(f"{name} is 1 with no traffic offered", stamp)
        if domain == "clk" and release is not None:
            core_after += 1
            last_core = dict(zip(names, value))
            if core_after <= 2:
                for name in HELD_LOW_AFTER_RESET:
                    if last_core.get(name) == "1":
                        fail(f"{name} is 1 within two clk cycles of the release", stamp)
    if release is None or last_core is None:
        fail("the simulation did not reach the reset's release", 0)
    elif last_core.get("draw_ready") != "1":
        fail(f"draw_ready is {last_core.get('draw_ready')} at the end, so the block never left reset", 0)
    return release, failures, known_from


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the synthesized top with the pipe linked in.")
    parser.add_argument("netlist", help="the top's netlist, or a database to write it from")
    parser.add_argument("--pipe", required=True, help="the pipe's netlist or database")
    parser.add_argument("--start", choices=["random", "x", "both"], default="both",
                        help="start value of every register: random from the seed, or X")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="work folder (default build/four_state)")
    args = parser.parse_args()

    work = os.path.abspath(args.work or os.path.join("build", "four_state"))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # BUILD
    top_netlist = netlist_of(args.netlist, work, "ironwork_pa")
    pipe_netlist = netlist_of(args.pipe, work, "iw_pipe")
    cells = set()
    registers = {}
    for path, level in ((top_netlist, "ironwork_pa"), (pipe_netlist, "iw_pipe")):
        copy = os.path.join(work, f"{level}_sim.v")
        registers[level], used = simulation_copy(path, copy)
        cells |= used
    write_wrappers(cells, os.path.join(work, "registers.v"))

    ports = ports_of(top_netlist, "ironwork_pa")
    controls = control_outputs(ports)
    if not controls:
        raise SystemExit(f"{top_netlist}: no control outputs found")
    with open(os.path.join(work, "tb.v"), "w") as handle:
        handle.write(testbench("ironwork_pa", ports, controls))
    sources = [os.path.join(work, name) for name in ("tb.v", "registers.v", "ironwork_pa_sim.v", "iw_pipe_sim.v")]
    compile_icarus(sources + model_files(), "tb", os.path.join(work, "four_state.vvp"),
                   os.path.join(work, "iverilog.log"))
    print(f"{registers['ironwork_pa']} registers at the top and {registers['iw_pipe']} in each pipe; "
          f"compile {time.time() - started:.0f} s")
    print(f"control outputs: {', '.join(controls)}")

    # RUNS
    modes = ["random", "x"] if args.start == "both" else [args.start]
    failed = False
    for mode in modes:
        begun = time.time()
        run = os.path.join(work, mode)
        os.makedirs(run, exist_ok=True)
        with open(os.path.join(run, "vvp.log"), "w") as handle:
            subprocess.run(["vvp", "-n", os.path.join(work, "four_state.vvp"),
                            f"+start={START_MODES[mode]}", f"+seed={args.seed}"],
                           cwd=run, stdout=handle, stderr=subprocess.STDOUT, check=True)
        with open(os.path.join(run, "samples.txt")) as handle:
            samples = [line for line in handle if line.strip()]
        release, failures, known_from = judge(samples, controls)

        label = f"start {mode}" + (f", seed {args.seed}" if mode == "random" else "")
        print(f"{label}: reset released at {release / 1000 if release else 0:.3f} ns, "
              f"checked for {CHECK_CYCLES} clk cycles; {time.time() - begun:.0f} s")
        for name in controls:
            stamp = known_from.get(name)
            print(f"  {name:12s} known from {stamp / 1000:.3f} ns" if stamp is not None else f"  {name:12s} never known")
        for message, (first, count) in failures.items():
            print(f"  FAIL {message}: first at {first / 1000:.3f} ns, {count} samples")
        failed = failed or bool(failures)

    print("FOUR STATE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
