#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold across the tile's levels
# ============================================================================
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
KIT_CORNERS = ("slow", "fast", "typical")


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_modes(config, wanted_corners):
    if not os.path.isfile(config):
        fail(f"configuration {config} is missing")
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    modes = settings.get("mode", [])
    if not modes:
        fail(f"{config} has no [[mode]] entry")
    result = []
    for mode in modes:
        if "name" not in mode or not mode.get("sdc"):
            fail(f"{config}: a [[mode]] entry lacks its name or sdc")
        sdc = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
        corners = wanted_corners or mode.get("corners") or ["slow", "fast"]
        for corner in corners:
            if corner not in KIT_CORNERS:
                fail(f"corner {corner} is not one of {', '.join(KIT_CORNERS)}")
        variables = {str(k): str(v) for k, v in mode.get("vars", {}).items()}
        result.append((mode["name"], sdc, variables, corners))
    return result


def read_levels(pairs):
    """(module, folder) of each level, the top first."""
    levels = []
    for pair in pairs:
        if "=" not in pair:
            fail(f"--level {pair} is not MODULE=FOLDER")
        module, folder = pair.split("=", 1)
        netlist = os.path.join(folder, "layout", "final.v")
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} is missing")
        levels.append((module, folder))
    return levels


# Sign-off names its parasitics by the kit's corner (SS, FF, TT) since
# version 1.6, and by the corner's name before
SPEF_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}


def spef_path(folder, corner):
    for name in (SPEF_NAMES.get(corner, corner), corner):
        path = os.path.join(folder, "parasitics", f"{name}.spef")
        if os.path.isfile(path):
            return path
    return os.path.join(folder, "parasitics", f"{SPEF_NAMES.get(corner, corner)}.spef")


def session_environment(levels, mode, sdc, variables, corner, report):
    top, top_folder = levels[0]
    spef = lambda folder: spef_path(folder, corner)
    for _, folder in levels:
        if not os.path.isfile(spef(folder)):
            fail(f"parasitics {spef(folder)} are missing")
    for path in sdc:
        if not os.path.isfile(path):
            fail(f"constraints {path} are missing")
    environment = dict(os.environ)
    environment.update({
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "TOP": top,
        "NETLISTS": " ".join(os.path.join(folder, "layout", "final.v") for _, folder in reversed(levels)),
        "TOP_SPEF": spef(top_folder),
        "BLOCK_SPEFS": " ".join(f"{module} {spef(folder)}" for module, folder in levels[1:]),
        "MODE": mode,
        "MODE_VARS": " ".join(f"{k} {v}" for k, v in variables.items()),
        "SDC": " ".join(sdc),
        "CORNER": corner,
        "REPORT": report,
    })
    return environment


# ----------------------------------------------------------------------------
# One OpenSTA session
# ----------------------------------------------------------------------------
def run_session(script, environment, log, timeout):
    command = ["sta", "-no_init", "-no_splash", "-exit", script]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s (log {log})"
    except OSError as error:
        return None, f"sta cannot run: {error}"
    text = open(log).read()
    if result.returncode != 0:
        return None, f"sta exited with {result.returncode} (log {log})"
    if re.search(r"^Error", text, re.M):
        return None, f"sta reported an error (log {log})"
    if "RESULT done" not in text:
        return None, f"sta ended early (log {log})"
    copies = re.search(r"^LOADED partition copies with parasitics: (\d+)", text, re.M)
    return (text, int(copies.group(1)) if copies else -1), None


def run_sessions(jobs, work, script, levels, modes, timeout):
    """Output of each session, by (mode, corner)."""
    os.makedirs(work, exist_ok=True)
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for mode, sdc, variables, corners in modes:
            for corner in corners:
                stem = os.path.join(work, f"{mode}_{corner}")
                for stale in (stem + ".log", stem + ".rpt"):
                    if os.path.exists(stale):
                        os.remove(stale)
                environment = session_environment(levels, mode, sdc, variables, corner, stem + ".rpt")
                tasks[(mode, corner)] = pool.submit(run_session, script, environment, stem + ".log", timeout)
        return {key: task.result() for key, task in tasks.items()}


def expected_copies(levels):
    """Partition instances in the top netlist."""
    top, folder = levels[0]
    text = open(os.path.join(folder, "layout", "final.v")).read()
    return sum(len(re.findall(rf"^\s*{re.escape(module)}\s+\S+\s*\(", text, re.M)) for module, _ in levels[1:])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the levels")
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--corner", action="append")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    modes = read_modes(args.config, args.corner)
    levels = read_levels(args.level)
    copies = expected_copies(levels)
    results = run_sessions(args.jobs, args.work, os.path.join(SCRIPTS, "flat_timing.tcl"),
                           levels, modes, args.timeout)

    failures = []
    print(f"{'mode':<7}{'corner':<8}{'check':<7}{'WNS ps':>10}{'TNS ps':>14}{'violations':>12}")
    for (mode, corner), (output, error) in results.items():
        if error:
            failures.append(f"{mode}/{corner} {error}")
            print(f"{mode:<7}{corner:<8}FAIL   {error}")
            continue
        text, loaded = output
        if loaded != copies:
            failures.append(f"{mode}/{corner} read parasitics for {loaded} of {copies} partition copies")
        for check in ("setup", "hold"):
            found = re.search(rf"^RESULT {check} wns (\S+) tns (\S+) violations (\d+)", text, re.M)
            if not found:
                failures.append(f"{mode}/{corner} has no {check} result")
                continue
            try:
                worst, total, count = float(found.group(1)), float(found.group(2)), int(found.group(3))
            except ValueError:
                failures.append(f"{mode}/{corner} {check} result cannot be read: {found.group(0)}")
                continue
            print(f"{mode:<7}{corner:<8}{check:<7}{worst:>10.1f}{total:>14.1f}{count:>12d}")
            if worst < 0 or count > 0:
                failures.append(f"{mode}/{corner} {check} WNS {worst:.1f} ps")

    if failures:
        print("flat_timing: FAIL (" + "; ".join(failures) + ")")
        return 1
    print(f"flat_timing: PASS ({len(results)} sessions, {copies} partition copies)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"flat_timing: FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        print(f"flat_timing: FAIL (internal error: {error!r})")
        sys.exit(1)
