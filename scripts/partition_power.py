#!/usr/bin/env python3
# ============================================================================
# partition_power.py : workload power of a partition from the tile bench
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ANNOTATED_PINS_PCT = 95.0
PERIOD_TOLERANCE_PCT = 1.0
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


# ----------------------------------------------------------------------------
# Settings of the partition
# ----------------------------------------------------------------------------
def load_settings(config):
    """Merged [limits], [power] and clocks of a configuration and its includes."""
    merged = {"limits": {}, "power": {}, "clocks": [], "design": None}
    pending = [config]
    while pending:
        path = pending.pop()
        if not os.path.isfile(path):
            fail(f"configuration {path} is missing")
        try:
            with open(path, "rb") as handle:
                settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not read: {error}")
        includes = settings.get("include", [])
        pending.extend([includes] if isinstance(includes, str) else includes)
        merged["limits"].update(settings.get("limits", {}))
        for key, value in settings.get("power", {}).items():
            if isinstance(value, dict):
                merged["power"].setdefault(key, {}).update(value)
            else:
                merged["power"][key] = value
        merged["clocks"].extend(settings.get("timing", {}).get("clock", []))
        merged["design"] = settings.get("design", merged["design"])
    return merged


def func_period_ns(settings, clock):
    for entry in settings["clocks"]:
        if clock in entry.get("name", []) and "func" in entry.get("modes", []):
            return float(entry["period_ns"])
    fail(f"no func period for {clock} in the configuration's [[timing.clock]]")


def read_design(path):
    if not path or not os.path.isfile(path):
        fail(f"design list {path} is missing")
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("instance"):
        fail(f"{path} names no bench instance")
    workloads = [entry for entry in bench.get("plusargs", []) if "workload" in entry]
    workload = workloads[0] if workloads else (bench.get("plusargs") or [None])[0]
    if not workload:
        fail(f"{path} lists no bench run")
    return design, bench["instance"], workload


# ----------------------------------------------------------------------------
# Tool steps
# ----------------------------------------------------------------------------
def run_step(command, log, timeout, environment=None):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    return result.returncode, open(log, errors="replace").read()


def activity(args, instance, workload, period_ns, work):
    """Pin SAIF of the partition's final netlist under the tile bench."""
    net_saif = os.path.join(work, "nets.saif")
    if os.path.exists(net_saif):
        os.remove(net_saif)
    test = workload.replace("+test=", "", 1)
    command = [os.path.join(SCRIPTS, "partition_gatesim.sh"), "--level", args.level, "--odb", args.odb,
               "--test", f"{test} +period_ns={period_ns:g}", "--no-ones", "--saif", net_saif,
               "--work", os.path.join(work, "sim")]
    log = os.path.join(work, "simulation.log")
    status, text = run_step(command, log, args.sim_timeout)
    last = text.strip().splitlines()[-1] if text.strip() else ""
    if status != 0 or ": PASS (" not in last:
        fail(f"workload on the final netlist: {last or 'no output'} (log {log})")
    print(last)

    pin_saif = os.path.join(work, "activity.saif")
    command = [sys.executable, os.path.join(SCRIPTS, "partition_activity.py"),
               "--netlist", os.path.join(work, "sim", "final.v"), "--module", args.level,
               "--saif", net_saif, "--scope", "partition_activity/bench/" + instance.replace(".", "/"),
               "--out", pin_saif]
    status, text = run_step(command, os.path.join(work, "activity.log"), 600)
    if status != 0:
        fail(text.strip().splitlines()[-1] if text.strip() else "partition_activity.py gave no output")
    print(text.strip())
    return pin_saif


def openroad(args, saif, work, extra=None):
    environment = dict(os.environ)
    environment.update({"ODB": os.path.abspath(args.odb), "SPEF": os.path.abspath(args.spef),
                        "SAIF": saif, "SCOPE": args.level, "SDC": " ".join(args.sdc)})
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update(extra or {})
    log = os.path.join(work, "power.log")
    status, text = run_step(["openroad", "-no_init", "-exit", "-threads", "1",
                             os.path.join(SCRIPTS, "partition_power.tcl")], log, args.tool_timeout, environment)
    errors = re.findall(r"^(?:Error|\[ERROR [^\]]+\]).*$", text, re.M)
    if status != 0 or errors:
        fail(f"openroad exited with {status}{': ' + errors[0] if errors else ''} (log {log})")
    if "RESULT done" not in text:
        fail(f"openroad ended early (log {log})")
    return text, log


# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
def parse_report(text, log):
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation counts in {log}")
    clocks = {name: float(period) for name, period in re.findall(r"^CLOCK (\S+) (\S+)$", text, re.M)}
    groups = {}
    for name, *values in re.findall(r"^GROUP (\w+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        groups[name] = [float(value) for value in values]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"no power of {', '.join(missing)} in {log}")
    macros = [(name, master, float(total)) for name, master, total in
              re.findall(r"^MACRO (\S+) (\S+) (\S+)$", text, re.M)]
    for line in re.findall(r"^(?:CLOCK|GROUP|MACRO) .*$", text, re.M):
        if not re.match(r"^(CLOCK \S+ \S+|GROUP \w+( \S+){4}|MACRO \S+ \S+ \S+)$", line):
            fail(f"line '{line}' not read in {log}")
    return int(annotated.group(1)), int(unannotated.group(1)), clocks, groups, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", action="append")
    parser.add_argument("--saif", help="pin SAIF of an earlier run, instead of simulating")
    parser.add_argument("--clock", default="fabric_clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim-timeout", type=int, default=5400)
    parser.add_argument("--tool-timeout", type=int, default=1800)
    args = parser.parse_args()
    label = f"power {args.level}"
    started = time.time()
    try:
        args.config = args.config or f"signoff/{args.level}.toml"
        args.sdc = args.sdc or [f"constraints/{args.level}.sdc"]
        settings = load_settings(args.config)
        _, instance, workload = read_design(settings["design"])
        period_ns = func_period_ns(settings, args.clock)
        macro_mw = settings["power"].get("macro_mw", {})
        for path, what in ((args.odb, "database"), (args.spef, "parasitics")):
            if not os.path.isfile(path):
                fail(f"{what} {path} is missing")
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)

        saif = os.path.abspath(args.saif) if args.saif else activity(args, instance, workload, period_ns, work)
        if not os.path.isfile(saif):
            fail(f"activity {saif} is missing")
        text, log = openroad(args, saif, work)
        annotated, unannotated, clocks, groups, macros = parse_report(text, log)

        # Checks
        problems = []
        pins = annotated + unannotated
        share = 100.0 * annotated / pins if pins else 0.0
        if share < ANNOTATED_PINS_PCT:
            problems.append(f"{share:.1f}% of pins annotated, at least {ANNOTATED_PINS_PCT:g}%")
        if args.clock not in clocks:
            fail(f"no clock {args.clock} in {log}")
        sdc_period_ns = clocks[args.clock] * 1e9 if clocks[args.clock] < 1e-3 else clocks[args.clock] / 1000.0
        if abs(sdc_period_ns - period_ns) > period_ns * PERIOD_TOLERANCE_PCT / 100.0:
            problems.append(f"SDC period {sdc_period_ns:.3f} ns against {period_ns:.3f} ns")
        counted = {}
        for _, master, _ in macros:
            counted[master] = counted.get(master, 0) + 1
        unpriced = sorted(master for master in counted if master not in macro_mw)
        if unpriced:
            problems.append(f"no macro_mw for {' '.join(unpriced)}")
        added_mw = sum(count * float(macro_mw.get(master, 0.0)) for master, count in counted.items())
        liberty_macro_mw = sum(total for _, _, total in macros) * 1000.0
        if abs(liberty_macro_mw - groups["macro"][3] * 1000.0) > 0.01:
            problems.append(f"macro instances give {liberty_macro_mw:.3f} mW, the macro group "
                            f"{groups['macro'][3] * 1000.0:.3f} mW")

        total_mw = groups["total"][3] * 1000.0 + added_mw
        cells_mw = (groups["total"][3] - groups["macro"][3]) * 1000.0
        macro_text = ", ".join(f"{count} {master}" for master, count in sorted(counted.items()))
        with open(os.path.join(work, "power.txt"), "w") as handle:
            handle.write(f"power_mw {total_mw:.3f}\ncells_mw {cells_mw:.3f}\n"
                         f"macro_liberty_mw {liberty_macro_mw:.3f}\nmacro_added_mw {added_mw:.3f}\n")
            for group in GROUPS:
                handle.write(f"{group}_mw {groups[group][3] * 1000.0:.3f}\n")
        figures = (f"{total_mw:.2f} mW: cells {cells_mw:.2f} mW, macros {liberty_macro_mw:.2f} mW from Liberty "
                   f"+ {added_mw:.2f} mW macro_mw ({macro_text}); {annotated} of {pins} pins annotated "
                   f"({share:.1f}%); {args.clock} {sdc_period_ns:.3f} ns; {time.time() - started:.0f} s")
        if problems:
            print(f"{label}: FAIL ({'; '.join(problems)}; {figures})")
            return 1
        print(f"{label}: PASS ({figures})")
        return 0
    except CheckError as error:
        print(f"{label}: FAIL ({error})")
        return 1
    except Exception as error:
        print(f"{label}: FAIL (crashed: {type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
