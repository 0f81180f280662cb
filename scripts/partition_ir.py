#!/usr/bin/env python3
# ============================================================================
# partition_ir.py : static drop of a partition at its workload power
# ============================================================================
import argparse
import glob
import gzip
import os
import re
import sys
import time

# The helper module is imported from the repository, where no cache is kept
sys.dont_write_bytecode = True
from partition_power import CheckError, SCRIPTS, fail, load_settings, run_step


def supply_volts(flow_home):
    """Nominal voltage of the kit's typical libraries."""
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_*.lib*")))
    if not paths:
        fail(f"no typical ASAP7 Liberty under {flow_home}/platforms/asap7/lib/NLDM")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt") as handle:
        found = re.search(r"nom_voltage\s*:\s*([\d.]+)", handle.read(20000))
    if not found:
        fail(f"no nom_voltage in {paths[0]}")
    return float(found.group(1))


# ----------------------------------------------------------------------------
# Drop reports of the power grid analysis
# ----------------------------------------------------------------------------
def parse_reports(text, log):
    supplies = re.findall(r"^SUPPLY (\S+) (POWER|GROUND) (\d+)$", text, re.M)
    if not supplies:
        fail(f"no supply net in {log}")
    reports = {}
    for block in re.findall(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S):
        fields = dict((key.strip(), value.strip()) for key, value in re.findall(r"^([^:\n]+):(.*)$", block, re.M))
        try:
            net = fields["Net"]
            total_w = float(fields["Total power"].split()[0])
            drop_v = float(fields["Worstcase IR drop"].split()[0])
        except (KeyError, ValueError, IndexError):
            fail(f"an IR report in {log} is not read")
        reports[net] = (total_w, drop_v)
    design = re.search(r"^DESIGN (\S+)$", text, re.M)
    if not design:
        fail(f"no design power in {log}")
    macros = [(name, master, float(liberty_w), float(total_w)) for name, master, liberty_w, total_w in
              re.findall(r"^MACRO (\S+) (\S+) (\S+) (\S+)$", text, re.M)]
    return supplies, reports, float(design.group(1)), macros


# The report rounds to three digits, so the drop is taken from the voltage
# of every node instead.
def worst_node(path, kind, volts):
    if not os.path.isfile(path):
        fail(f"voltage file {path} is missing")
    worst = None
    rows = 0
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:1] != ["Instance"] or header[-1] != "Voltage":
            fail(f"voltage file {path} has header '{','.join(header)}'")
        for line in handle:
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                voltage = float(fields[5])
            except (IndexError, ValueError):
                fail(f"line '{line.strip()}' of {path} not read")
            drop = volts - voltage if kind == "POWER" else voltage
            rows += 1
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0].replace("\\", ""), fields[3], fields[4])
    if worst is None:
        fail(f"voltage file {path} has no node")
    return worst, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--saif", required=True, help="pin SAIF written by partition_power.py")
    parser.add_argument("--sdc", action="append")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tool-timeout", type=int, default=1800)
    args = parser.parse_args()
    label = f"ir {args.level}"
    started = time.time()
    try:
        args.config = args.config or f"signoff/{args.level}.toml"
        args.sdc = args.sdc or [f"constraints/{args.level}.sdc"]
        settings = load_settings(args.config)
        if "ir_drop_pct" not in settings["limits"]:
            fail(f"no ir_drop_pct under [limits] of {args.config} or its includes")
        limit_pct = float(settings["limits"]["ir_drop_pct"])
        macro_mw = settings["power"].get("macro_mw", {})
        for path, what in ((args.odb, "database"), (args.spef, "parasitics"), (args.saif, "activity")):
            if not os.path.isfile(path):
                fail(f"{what} {path} is missing")
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        volts = supply_volts(flow_home)
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        for stale in glob.glob(os.path.join(work, "*.voltage.csv")):
            os.remove(stale)

        environment = dict(os.environ)
        environment.update({"FLOW_HOME": flow_home, "ODB": os.path.abspath(args.odb),
                            "SPEF": os.path.abspath(args.spef), "SAIF": os.path.abspath(args.saif),
                            "SCOPE": args.level, "SDC": " ".join(args.sdc), "SUPPLY_V": str(volts),
                            "MACRO_MW": " ".join(f"{master} {value}" for master, value in macro_mw.items()),
                            "WORK": work})
        log = os.path.join(work, "ir.log")
        status, text = run_step(["openroad", "-no_init", "-exit", "-threads", "1",
                                 os.path.join(SCRIPTS, "partition_ir.tcl")], log, args.tool_timeout, environment)
        errors = re.findall(r"^(?:Error|\[ERROR [^\]]+\]).*$", text, re.M)
        if status != 0 or errors:
            fail(f"openroad exited with {status}{': ' + errors[0] if errors else ''} (log {log})")
        if "RESULT done" not in text:
            fail(f"openroad ended early (log {log})")
        supplies, reports, design_w, macros = parse_reports(text, log)

        # Checks
        problems = []
        expected_w = design_w + sum(total - liberty for _, _, liberty, total in macros)
        results = []
        kinds = {kind for _, kind, _ in supplies}
        if kinds != {"POWER", "GROUND"}:
            problems.append(f"supply nets {' '.join(name for name, _, _ in supplies)} lack a power or a ground")
        worst_pct = 0.0
        for name, kind, pins in supplies:
            if int(pins) == 0:
                problems.append(f"{name} has no pin to feed it")
            if name not in reports:
                fail(f"no IR report for {name} in {log}")
            total_w, report_v = reports[name]
            (drop_v, instance, x, y), rows = worst_node(os.path.join(work, f"{name}.voltage.csv"), kind, volts)
            if abs(drop_v - report_v) > max(0.01 * report_v, 1e-5):
                problems.append(f"{name} worst node {drop_v * 1e3:.3f} mV, report {report_v * 1e3:.3f} mV")
            if abs(total_w - expected_w) > 0.01 * expected_w:
                problems.append(f"{name} analysed at {total_w * 1e3:.2f} mW, the workload gives "
                                f"{expected_w * 1e3:.2f} mW")
            drop_pct = 100.0 * drop_v / volts
            worst_pct = max(worst_pct, drop_pct)
            if drop_pct > limit_pct:
                problems.append(f"{name} {drop_pct:.3f}% over {limit_pct:g}%")
            results.append(f"{name} {drop_v * 1e3:.2f} mV ({drop_pct:.3f}%) at {instance} ({x}, {y} um)")
        figures = (f"{', '.join(results)} of {volts:g} V at {expected_w * 1e3:.2f} mW, limit {limit_pct:g}%, "
                   f"fed at the partition's own supply pins; {time.time() - started:.0f} s")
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
