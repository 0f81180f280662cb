#!/usr/bin/env python3
# ============================================================================
# partition_params.py : tile passes only NUM_VCS to its partitions
# ============================================================================
"""Holds the tile's partition instances to one parameter override,
NUM_VCS passed through from the tile, with equal defaults in the tile and
in each partition, so that the partitions tested through the tile bench run
at their own defaults."""
import argparse
import re
import sys

PARTITIONS = ("router_port", "router_switch")


def fail(message):
    print(f"partition_params: FAIL ({message})")
    sys.exit(1)


def default_of(text, name, where):
    found = re.search(r"\bparameter\s+" + name + r"\s*=\s*(\d+)", text)
    if not found:
        fail(f"no default for {name} in {where}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="rtl/router_tile.v")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    try:
        tile = open(args.tile).read()
    except OSError as error:
        fail(f"cannot read {args.tile}: {error}")
    tile_default = default_of(tile, "NUM_VCS", args.tile)

    instances = 0
    for master in PARTITIONS:
        try:
            text = open(f"{args.rtl}/{master}.v").read()
        except OSError as error:
            fail(f"cannot read {master}.v: {error}")
        if default_of(text, "NUM_VCS", f"{master}.v") != tile_default:
            fail(f"{master} defaults to another NUM_VCS than the tile's {tile_default}")

        for found in re.finditer(r"\b" + master + r"\s*(#\s*\((.*?)\))?\s*(\w+)\s*\(", tile, re.S):
            instances += 1
            overrides = re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", found.group(2) or "")
            if overrides != [("NUM_VCS", "NUM_VCS")]:
                fail(f"{master} {found.group(3)} overrides {overrides or 'nothing'}; "
                     "expected NUM_VCS passed through alone")

    if instances != 5:
        fail(f"{instances} partition instances in {args.tile}, expected 5")
    print(f"partition_params: PASS (5 partition instances take NUM_VCS from the tile, defaults {tile_default})")


if __name__ == "__main__":
    main()
