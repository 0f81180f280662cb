#!/usr/bin/env python3
# ============================================================================
# partition_params.py : partitions instantiated without parameters
# ============================================================================
"""Holds the tile's partition instances to no parameter override, as
hardened blocks, with NUM_VCS of the tile and of each partition taken from
the macro ROUTER_NUM_VCS and one default for it in all three files."""
import argparse
import re
import sys

PARTITIONS = ("router_port", "router_switch")


def fail(message):
    print(f"partition_params: FAIL ({message})")
    sys.exit(1)


def read(path, what, on_fail=fail):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        on_fail(f"cannot read {what} {path}: {error}")
    return ""


def num_vcs_default(text, where, on_fail=fail):
    """NUM_VCS default of one file: a number, or ROUTER_NUM_VCS with the
    default that the file's own guard gives it."""
    found = re.search(r"\bparameter\s+NUM_VCS\s*=\s*(\d+|`ROUTER_NUM_VCS)\b", text)
    if not found:
        on_fail(f"no default for NUM_VCS in {where}")
        return None
    if found.group(1) != "`ROUTER_NUM_VCS":
        return int(found.group(1))
    guard = re.search(r"`ifndef\s+ROUTER_NUM_VCS\s*\n\s*`define\s+ROUTER_NUM_VCS\s+(\d+)\s*\n\s*`endif",
                      text[:found.start()])
    if not guard:
        on_fail(f"{where} takes NUM_VCS from ROUTER_NUM_VCS without a default for it ahead of the module")
        return None
    return int(guard.group(1))


def check_tile(tile_path, rtl, on_fail=fail):
    """Checks the defaults and the five instances; returns the default."""
    tile = read(tile_path, "tile RTL", on_fail)
    tile_default = num_vcs_default(tile, tile_path, on_fail)
    for master in PARTITIONS:
        path = f"{rtl}/{master}.v"
        master_default = num_vcs_default(read(path, "partition RTL", on_fail), path, on_fail)
        if master_default != tile_default:
            on_fail(f"router_tile NUM_VCS default {tile_default} differs from {master}'s {master_default}")

    instances = 0
    for master in PARTITIONS:
        for found in re.finditer(r"\b" + master + r"\s*(#\s*\((.*?)\))?\s*(\w+)\s*\(", tile, re.S):
            instances += 1
            if found.group(1):
                overrides = re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", found.group(2))
                on_fail(f"{master} {found.group(3)} overrides {overrides or found.group(2).strip()}; "
                        "a hardened block takes no parameter")
    if instances != 5:
        on_fail(f"{instances} partition instances in {tile_path}, expected 5")
    return tile_default


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="rtl/router_tile.v")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()
    default = check_tile(args.tile, args.rtl)
    print(f"partition_params: PASS (5 partition instances without parameters; "
          f"NUM_VCS defaults to {default} in the tile and both partitions)")


if __name__ == "__main__":
    main()
