#!/usr/bin/env python3
# ============================================================================
# skew.py : clock skew across the tile's levels, flat
# ============================================================================
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
import flat_timing
from flat_timing import CheckError, fail


def main():
    parser = argparse.ArgumentParser(description="Clock arrival spread over every register of one clock")
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--clock", default="fabric_clk")
    parser.add_argument("--corner", action="append")
    parser.add_argument("--limit", type=float, default=100.0, help="ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # The main mode, at every corner
    mode, sdc, variables, _ = flat_timing.read_modes(args.config, None)[0]
    corners = args.corner or list(flat_timing.KIT_CORNERS)
    levels = flat_timing.read_levels(args.level)
    copies = flat_timing.expected_copies(levels)
    os.environ["CLOCK"] = args.clock
    results = flat_timing.run_sessions(args.jobs, args.work, os.path.join(flat_timing.SCRIPTS, "skew.tcl"),
                                       levels, [(mode, sdc, variables, corners)], args.timeout)

    failures = []
    for (mode, corner), (output, error) in results.items():
        if error:
            failures.append(f"{corner} {error}")
            print(f"FAIL {corner}: {error}")
            continue
        text, loaded = output
        if loaded != copies:
            failures.append(f"{corner} read parasitics for {loaded} of {copies} partition copies")
        found = re.search(r"^RESULT skew registers (\d+) unreached (\d+) earliest (\S+) (\S+) latest (\S+) (\S+)$",
                          text, re.M)
        if not found:
            failures.append(f"{corner} has no skew result")
            continue
        registers, unreached = int(found.group(1)), int(found.group(2))
        earliest, latest = float(found.group(3)), float(found.group(5))
        skew = latest - earliest
        good = skew <= args.limit and unreached == 0
        print(f"{'ok  ' if good else 'FAIL'} {corner}: {args.clock} at {registers} registers, "
              f"{earliest:.1f} ps ({found.group(4)}) to {latest:.1f} ps ({found.group(6)}), "
              f"skew {skew:.1f} ps{f', {unreached} unreached' if unreached else ''}")
        macros = re.search(r"^RESULT macros (\d+) earliest (\S+) \S+ latest (\S+) \S+$", text, re.M)
        if macros and int(macros.group(1)):
            print(f"     {corner}: {macros.group(1)} SRAM clock pins, not judged, from {float(macros.group(2)):.1f} "
                  f"to {float(macros.group(3)):.1f} ps")
        if not good:
            failures.append(f"{corner} skew {skew:.1f} ps" + (f", {unreached} registers unreached" if unreached else ""))

    if failures:
        print(f"skew: FAIL ({'; '.join(failures)}; at most {args.limit:g} ps)")
        return 1
    print(f"skew: PASS ({args.clock} within {args.limit:g} ps at {len(results)} corners)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"skew: FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        print(f"skew: FAIL (internal error: {error!r})")
        sys.exit(1)
