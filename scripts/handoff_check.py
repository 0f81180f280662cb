#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : files and sections of one hand-off folder
# ============================================================================
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("slow", "typical", "fast")
MODES = {"func": 0, "shift": 1}


class CheckError(Exception):
    pass


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Sections of each view
# ----------------------------------------------------------------------------
def check_gds(path, level):
    with open(path, "rb") as handle:
        data = handle.read()
    problems = []
    if not data.startswith(b"\x00\x06\x00\x02"):
        problems.append(f"{path}: no GDS header record")
    end = data.rfind(b"\x00\x04\x04\x00")
    if end < 0 or data[end + 4:].strip(b"\x00"):
        problems.append(f"{path}: no end of library record")
    if level.encode() not in data:
        problems.append(f"{path}: no structure named {level}")
    return problems


def check_lef(path, level):
    text = read_text(path)
    problems = []
    if not re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M):
        problems.append(f"{path}: no MACRO {level}")
    if not re.search(r"^\s*PIN \S+", text, re.M):
        problems.append(f"{path}: no PIN")
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        problems.append(f"{path}: no OBS")
    if not re.search(rf"^END {re.escape(level)}\s*$", text, re.M):
        problems.append(f"{path}: no END {level}")
    return problems


# First cell_rise value of each clock-to-output arc, by output pin
def clock_to_output(text):
    arcs = {}
    pin = None
    edge = False
    rise = False
    for line in text.splitlines():
        words = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', words)
        if match:
            pin, edge, rise = match.group(1), False, False
        elif words.startswith("timing()"):
            edge, rise = False, False
        elif words == "timing_type : rising_edge;":
            edge = True
        elif words.startswith("cell_rise("):
            rise = edge
        elif rise and words.startswith("values("):
            number = re.search(r'"\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)', words)
            if number:
                arcs.setdefault(pin, float(number.group(1)))
            rise = False
    return arcs


def check_liberty(path, level, corner):
    text = read_text(path)
    problems = []
    if not re.search(rf"^library \({re.escape(level)}_{corner}\)", text, re.M):
        problems.append(f"{path}: no library {level}_{corner}")
    if not re.search(rf'^\s*cell \("{re.escape(level)}"\)', text, re.M):
        problems.append(f"{path}: no cell {level}")
    pins = len(re.findall(r'^\s*pin\("', text, re.M))
    arcs = len(re.findall(r"^\s*timing\(\)", text, re.M))
    if pins == 0:
        problems.append(f"{path}: no pin")
    if arcs == 0:
        problems.append(f"{path}: no timing arc")
    if not clock_to_output(text):
        problems.append(f"{path}: no clock-to-output arc")
    return problems


def check_netlist(path, level):
    text = read_text(path)
    problems = []
    if not re.search(rf"^module {re.escape(level)}\s*\(", text, re.M):
        problems.append(f"{path}: no module {level}")
    if not re.search(r"^endmodule", text, re.M):
        problems.append(f"{path}: no endmodule")
    return problems


def check_spef(path, level):
    text = read_text(path)
    problems = []
    if not re.search(rf'^\*DESIGN "{re.escape(level)}"', text, re.M):
        problems.append(f"{path}: no *DESIGN {level}")
    if not re.search(r"^\*D_NET ", text, re.M):
        problems.append(f"{path}: no *D_NET")
    return problems


def check_sdc(path, mode):
    text = read_text(path)
    problems = []
    for command in ("create_clock", "set_input_delay", "set_output_delay", "set_load"):
        if not re.search(rf"^{command} ", text, re.M):
            problems.append(f"{path}: no {command}")
    if re.search(r"^\s*source\s|::env", text, re.M):
        problems.append(f"{path}: reads a file or the environment")
    value = MODES[mode]
    if not re.search(rf"^set_case_analysis {value} \[get_ports \{{test_mode\}}\]", text, re.M):
        problems.append(f"{path}: test_mode is not {value}, as {mode} has it")
    return problems


# ----------------------------------------------------------------------------
# SDC read back on the netlist
# ----------------------------------------------------------------------------
# One sta session a mode, at the typical corner. Any error or warning after
# the libraries are read fails the mode.
def read_back(folder, level, mode, block_libs):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = [lib for lib in glob.glob(f"{platform}/asap7sc7p5t_*_TT_nldm_*.lib*")
            if re.search(r"_(AO|INVBUF|OA|SEQ|SIMPLE)_(LVT|RVT|SLVT)_TT_nldm_(211120|220122|220123)\.", lib)]
    libs += [f"{platform}/fakeregfile_64x64.lib", f"{platform}/fakeram7_256x32.lib"] + block_libs
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        script = handle.name
        for lib in libs:
            handle.write(f"read_liberty {{{lib}}}\n")
        handle.write(f"read_verilog {{{folder}/{level}.v}}\nlink_design {level}\n")
        handle.write("puts {read_back: SDC}\n")
        handle.write(f"read_sdc {{{folder}/{level}_{mode}.sdc}}\n")
        handle.write("puts {read_back: DONE}\n")
    run = subprocess.run(["sta", "-no_init", "-exit", script], capture_output=True, text=True)
    os.remove(script)
    output = run.stdout + run.stderr
    problems = []
    if "read_back: SDC" not in output:
        problems.append(f"{level}_{mode}.sdc: netlist not read ({tail(output)})")
        return problems
    after = output.split("read_back: SDC", 1)[1]
    if run.returncode != 0 or "read_back: DONE" not in after:
        problems.append(f"{level}_{mode}.sdc: sta stopped ({tail(after)})")
    for line in after.splitlines():
        if re.search(r"\b(Error|Warning|ERROR|WARNING)\b", line):
            problems.append(f"{level}_{mode}.sdc: {line.strip()}")
    return problems


def tail(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1].strip() if lines else "no output"


# ----------------------------------------------------------------------------
# Folder
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--block-lib", action="append", default=[])
    parser.add_argument("--no-read-back", action="store_true")
    args = parser.parse_args()
    level = args.level
    folder = args.dir
    if not os.path.isdir(folder):
        raise CheckError(f"folder {folder} is missing")

    checks = [(f"{level}.gds", check_gds, (level,)),
              (f"{level}.lef", check_lef, (level,)),
              (f"{level}.v", check_netlist, (level,)),
              ("README.rst", None, ())]
    checks += [(f"{level}_{corner}.lib", check_liberty, (level, corner)) for corner in CORNERS]
    checks += [(f"{level}_{corner}.spef", check_spef, (level,)) for corner in CORNERS]
    checks += [(f"{level}_{mode}.sdc", check_sdc, (mode,)) for mode in MODES]

    problems = []
    for name, check, extra in checks:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{path}: missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{path}: empty")
        elif check:
            problems += check(path, *extra)

    # The fast view's clock-to-output below the slow one's on every output
    slow_path = os.path.join(folder, f"{level}_slow.lib")
    fast_path = os.path.join(folder, f"{level}_fast.lib")
    example = ""
    if os.path.isfile(slow_path) and os.path.isfile(fast_path):
        slow = clock_to_output(read_text(slow_path))
        fast = clock_to_output(read_text(fast_path))
        common = sorted(set(slow) & set(fast))
        for pin in common:
            if fast[pin] >= slow[pin]:
                problems.append(f"{pin}: clock to output {fast[pin]:.1f} ps at fast, "
                                f"not below {slow[pin]:.1f} ps at slow")
        if common:
            pin = common[0]
            example = f", {pin} clock to output {slow[pin]:.1f} ps slow, {fast[pin]:.1f} ps fast"

    if not args.no_read_back:
        for mode in MODES:
            if os.path.isfile(os.path.join(folder, f"{level}_{mode}.sdc")):
                problems += read_back(folder, level, mode, args.block_lib)

    for problem in problems[:40]:
        print(f"FAIL  {problem}")
    if problems:
        print(f"handoff_check {level}: FAIL ({len(problems)} problems in {folder})")
        return 1
    print(f"handoff_check {level}: PASS ({len(checks)} files in {folder}{example})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"handoff_check: FAIL ({error})")
        sys.exit(1)
