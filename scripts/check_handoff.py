#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

TOP = "ironwork_pa"
BLOCK = "iw_pipe"
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
SHIFT_PERIOD_PS = 10000.0
SUMMARY_KEYS = ["design", "mode", "corner", "period_ps", "setup_worst_ps", "setup_total_ps", "setup_violations",
                "hold_worst_ps", "hold_total_ps", "hold_violations"]
STA_TIMEOUT_S = 900

passed = []
failures = []


def check(condition, message):
    (passed if condition else failures).append(message)
    return condition


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


# ITEMS
def expected_items(eco_dir):
    items = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{BLOCK}.v", f"{TOP}.spef", f"{BLOCK}.spef",
             "SHA256SUMS", "timing/summary.txt"]
    items += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    items += [f"{TOP}_{mode}.sdc" for mode in MODES]
    items += [f"timing/{mode}_{corner}.{kind}" for mode in MODES for corner in CORNERS for kind in ("rpt", "txt")]
    if eco_dir:
        scripts = sorted(glob.glob(os.path.join(eco_dir, "*.tcl")) + glob.glob(os.path.join(eco_dir, "*.changes")))
        check(scripts, f"{eco_dir} holds ECO scripts to hand over")
        items += [os.path.join("eco", os.path.basename(path)) for path in scripts]
    return items


def check_items(folder, eco_dir):
    present = True
    for item in expected_items(eco_dir):
        path = os.path.join(folder, item)
        present &= check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{item} is present and not empty")
    return present


# LAYOUT, ABSTRACT, MODELS, PARASITICS
def gds_structure(name):
    # STRNAME record: length, type 0x06, data type 0x06, then the name padded to an even length
    padded = name.encode() + (b"\0" if len(name) % 2 else b"")
    return (len(padded) + 4).to_bytes(2, "big") + b"\x06\x06" + padded


def check_views(folder):
    with open(os.path.join(folder, f"{TOP}.gds"), "rb") as handle:
        stream = handle.read()
    check(stream[:4] == b"\x00\x06\x00\x02", f"{TOP}.gds starts with a GDSII header")
    for name in (TOP, BLOCK):
        check(gds_structure(name) in stream, f"{TOP}.gds holds the structure {name}")

    lef = read_text(os.path.join(folder, f"{TOP}.lef"))
    check(re.search(rf"^MACRO {TOP}\s*$", lef, re.M), f"{TOP}.lef defines the macro {TOP}")

    for corner in CORNERS:
        library = read_text(os.path.join(folder, f"{TOP}_{corner}.lib"))
        check(re.search(rf"^library \({TOP}_{corner}\)", library, re.M)
              and re.search(rf"^\s*cell \(\"?{TOP}\"?\)", library, re.M),
              f"{TOP}_{corner}.lib is the {corner} model of {TOP}")

    for design in (TOP, BLOCK):
        with open(os.path.join(folder, f"{design}.spef"), errors="replace") as handle:
            header = handle.read(4096)
        check(re.search(rf'^\*DESIGN "{design}"', header, re.M), f"{design}.spef is the parasitics of {design}")


# NETLISTS
def physical_masters():
    masters = set()
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
    for path in glob.glob(pattern):
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                if words[1:3] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]) or words[1:2] == ["ENDCAP"]:
                    masters.add(macro)
                macro = None
    return masters


def check_netlists(folder):
    physical = physical_masters()
    if not check(physical, "the ASAP7 cell LEFs name filler, decap and tap cells ($FLOW_HOME)"):
        return
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\S+)\s*\(")
    for design in (TOP, BLOCK):
        text = read_text(os.path.join(folder, f"{design}.v"))
        check(re.search(rf"^module {design}\s*\(", text, re.M), f"{design}.v defines the module {design}")
        found = {}
        for line in text.splitlines():
            match = instance.match(line)
            if match and match.group(1) in physical:
                found[match.group(1)] = found.get(match.group(1), 0) + 1
        listed = ", ".join(f"{count} {master}" for master, count in sorted(found.items())[:4])
        check(not found, f"{design}.v has no filler, decap or tap cell" + (f" (has {listed})" if found else ""))


# CONSTRAINTS
# A path in an SDC starts with a slash, a tilde or a dot, or comes from the
# environment. Hierarchical names never start with a slash.
OUTSIDE = re.compile(r"(?:^|[\s{\"\[])(?:/|~|\.\.?/)|\$(?:::)?env|\[\s*file\s")
SOURCE = re.compile(r"(?:^|[;\[]\s*)(?:source|read_sdc|include)\b")

STA_READ = """
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]] 0]
  }
}
foreach lib [lsort [glob $platform/lib/NLDM/fake*.lib]] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
puts $log
if {$status} {
  puts "Error: $message"
}
foreach clock [get_clocks *] {
  puts "clock [get_full_name $clock] [get_property $clock period]"
}
puts "read_sdc done"
"""


def read_in_sta(folder, sdc):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(STA_READ)
    environment = dict(os.environ, DESIGN=TOP, SDC=sdc,
                       NETLISTS=f"{os.path.join(folder, TOP + '.v')} {os.path.join(folder, BLOCK + '.v')}")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name], env=environment,
                             capture_output=True, text=True, timeout=STA_TIMEOUT_S)
        return run.returncode, run.stdout + run.stderr
    except FileNotFoundError:
        return None, "sta is not installed"
    except subprocess.TimeoutExpired:
        return None, f"sta did not finish within {STA_TIMEOUT_S} s"
    finally:
        os.unlink(script.name)


def check_constraints(folder, period):
    for mode in MODES:
        name = f"{TOP}_{mode}.sdc"
        sdc = os.path.join(folder, name)
        lines = read_text(sdc).splitlines()
        commands = [(number, line) for number, line in enumerate(lines, 1) if not line.lstrip().startswith("#")]
        sourced = [number for number, line in commands if SOURCE.search(line)]
        check(not sourced, f"{name} sources or reads no other file" + (f" (line {sourced[0]})" if sourced else ""))
        outside = [number for number, line in commands if OUTSIDE.search(line)]
        check(not outside, f"{name} names no file path or environment variable" + (f" (line {outside[0]})" if outside else ""))

        status, log = read_in_sta(folder, sdc)
        complaints = re.findall(r"^(?:Warning|Error|ERROR).*", log, re.M)
        complaints = [line for line in complaints if "Warning 1212" not in line]
        clean = status == 0 and "read_sdc done" in log and not complaints
        reason = complaints[0] if complaints else (log.strip().splitlines() or ["no output"])[-1]
        check(clean, f"{name} reads alone in sta on the handed-over netlists" + ("" if clean else f" ({reason})"))

        clocks = dict(re.findall(r"^clock (\S+) (\S+)$", log, re.M))
        wanted = period if mode == "func" else SHIFT_PERIOD_PS
        right = "clk" in clocks and abs(float(clocks["clk"]) - wanted) < 0.01
        check(right, f"{name} has clk at {wanted:g} ps" + ("" if right else f" (reads {clocks.get('clk', 'no clk')})"))


# TIMING REPORTS
def check_reports(folder, period):
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "timing", f"{mode}_{corner}.txt")
            figures = {}
            unparsed = []
            for line in read_text(path).splitlines():
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = words[1]
                elif line.strip():
                    unparsed.append(line)
            complete = all(key in figures for key in SUMMARY_KEYS) and not unparsed
            if not check(complete, f"timing/{mode}_{corner}.txt has every figure and no other line"):
                continue
            wanted = period if mode == "func" else SHIFT_PERIOD_PS
            check(figures["design"] == TOP and figures["mode"] == mode and figures["corner"] == corner
                  and abs(float(figures["period_ps"]) - wanted) < 0.01,
                  f"timing/{mode}_{corner}.txt times {TOP} in {mode} at {corner} with clk at {wanted:g} ps")
            report = read_text(os.path.join(folder, "timing", f"{mode}_{corner}.rpt"))
            check("Path Type: max" in report and "Path Type: min" in report,
                  f"timing/{mode}_{corner}.rpt holds the worst setup and hold paths")

    table = read_text(os.path.join(folder, "timing", "summary.txt")).splitlines()
    check(len(table) == 1 + len(MODES) * len(CORNERS), "timing/summary.txt has a row for each mode and corner")


def main():
    parser = argparse.ArgumentParser(description="Checks one revision's hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("--period", type=float, required=True, help="clk period of the revision (ps)")
    parser.add_argument("--eco", help="the repository's ECO folder, whose scripts the revision carries")
    options = parser.parse_args()

    if check(os.path.isdir(options.folder), f"{options.folder} exists"):
        if check_items(options.folder, options.eco):
            check_views(options.folder)
            check_netlists(options.folder)
            check_constraints(options.folder, options.period)
            check_reports(options.folder, options.period)
        else:
            failures.append("the contents were not checked, since items are missing")

    for message in failures:
        print(f"FAIL {message}")
    print(f"handoff {options.folder}: {len(passed)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
