#!/usr/bin/env python3
# ============================================================================
# partition_gatesim.py : sources of the tile bench over a partition netlist
# ============================================================================
import argparse
import json
import re
import sys

import partition_params

PARTITIONS = ("router_port", "router_switch")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial",
            "begin", "end", "if", "else", "case", "endcase", "for", "generate", "endgenerate",
            "localparam", "parameter", "integer", "genvar", "function", "task", "return"}
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "H", "L", "GCLK"}


def fail(message):
    print(f"partition_gatesim: FAIL ({message})")
    sys.exit(1)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{what} {path} is missing ({error.strerror})")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def modules_in(text):
    return re.findall(r"^\s*module\s+(\w+)", strip_comments(text), re.M)


# ----------------------------------------------------------------------------
# Tile copy
# ----------------------------------------------------------------------------
# The netlist replaces the partition's RTL only while the tile gives its
# partitions no parameter and one NUM_VCS default holds in all three.
def tile_copy(args):
    default = partition_params.check_tile(args.tile, args.rtl, on_fail=fail)
    with open(args.out, "w") as handle:
        handle.write(read(args.tile, "tile RTL"))
    print(f"tile copy: NUM_VCS default {default} in router_tile and both partitions; "
          "partitions instantiated without parameters")


# ----------------------------------------------------------------------------
# RTL files the tile still needs
# ----------------------------------------------------------------------------
def instances_of(text, known):
    found = set()
    for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\\?[\w\[\]]+\s*\(", strip_comments(text), re.M | re.S):
        if match.group(1) in known:
            found.add(match.group(1))
    return found


def file_list(args):
    design = json.loads(read(args.design, "design list"))
    texts = {path: read(path, "RTL file") for path in design["files"]}
    netlist = read(args.netlist, "netlist")
    netlist_modules = set(modules_in(netlist))
    if args.level not in netlist_modules:
        fail(f"netlist {args.netlist} has no module {args.level}")

    defined = {}
    for path, text in texts.items():
        for module in modules_in(text):
            defined.setdefault(module, []).append(path)
    known = set(defined) | netlist_modules
    children = {}
    for path, text in texts.items():
        for module in modules_in(text):
            children[module] = instances_of(text, known)

    # Modules reached from the tile, the partition taken from the netlist
    reached = set()
    pending = [design["top"]]
    while pending:
        module = pending.pop()
        if module in reached:
            continue
        reached.add(module)
        if module != args.level:
            pending.extend(children.get(module, ()))

    kept = []
    dropped = []
    for path in design["files"]:
        modules = [module for module in modules_in(texts[path]) if module != args.level]
        if any(module in reached for module in modules):
            kept.append(path)
        else:
            dropped.append(path)

    for module in sorted(reached - {args.level}):
        owners = [path for path in defined.get(module, []) if path in kept]
        if len(owners) != 1:
            fail(f"module {module} defined in {len(owners)} kept RTL files")
        if module in netlist_modules:
            fail(f"module {module} is defined in both the netlist and {owners[0]}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(args.tile_copy if path == args.tile else path for path in kept) + "\n")
    print(f"RTL: {len(kept)} files kept, dropped {' '.join(dropped)}")


# ----------------------------------------------------------------------------
# Cell models from the Liberty models and the own file
# ----------------------------------------------------------------------------
def module_blocks(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S)}


def cell_models(args):
    netlist = strip_comments(read(args.netlist, "netlist"))
    netlist_modules = set(modules_in(netlist))
    macros = set()
    for path in args.macro:
        macros |= set(modules_in(read(path, "macro model")))
    used = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", netlist, re.M):
        name = match.group(1)
        if name not in KEYWORDS and name not in netlist_modules and name not in macros:
            used.add(name)

    own_text = read(args.own, "own cell models")
    own = set(re.findall(r"^`\w+\((\w+)\)", own_text, re.M)) | set(modules_in(own_text))
    generated = module_blocks(read(args.liberty_models, "Liberty models"))

    # A cell is taken only when every output has a driver, since the reader
    # drops outputs that carry no function.
    models = []
    missing = []
    for cell in sorted(used - own):
        block = generated.get(cell)
        if block is None:
            missing.append(cell)
            continue
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", block, re.M)
        undriven = [pin for pin in outputs if not re.search(r"^\s*assign\s+" + pin + r"\s*=", block, re.M)]
        if not outputs or undriven:
            missing.append(f"{cell}({','.join(undriven) or 'no output'})")
            continue
        models.append(block)
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(models) + "\n")
    print(f"cells: {len(used)} in the netlist, {len(models)} from Liberty, "
          f"{len(used & own)} from {args.own}")


# ----------------------------------------------------------------------------
# Bad-case edit of a netlist copy
# ----------------------------------------------------------------------------
# One edit a line: "invert NET" puts an inverter behind the driver of NET.
def edit_netlist(args):
    netlist = read(args.netlist, "netlist")
    lines = [line.split() for line in read(args.edit, "edit").splitlines()
             if line.strip() and not line.lstrip().startswith("#")]
    added = []
    for number, words in enumerate(lines):
        if len(words) != 2 or words[0] != "invert":
            fail(f"edit line '{' '.join(words)}' in {args.edit} is not 'invert NET'")
        net = words[1]
        cut = f"partition_gatesim_cut_{number}"
        pattern = re.compile(r"\.(" + "|".join(OUTPUT_PINS) + r")\s*\(\s*" + re.escape(net) + r"\s*\)")
        drivers = pattern.findall(netlist)
        assigns = re.compile(r"^(\s*assign\s+)" + re.escape(net) + r"(\s*=)", re.M)
        if len(drivers) + len(assigns.findall(netlist)) != 1:
            fail(f"net {net} has {len(drivers)} cell drivers and {len(assigns.findall(netlist))} assigns "
                 f"in {args.netlist}, expected one driver")
        netlist = pattern.sub(lambda match: f".{match.group(1)}({cut})", netlist)
        netlist = assigns.sub(lambda match: f"{match.group(1)}{cut}{match.group(2)}", netlist)
        added.append(f" wire {cut};\n INVx1_ASAP7_75t_R partition_gatesim_invert_{number} "
                     f"(.A({cut}), .Y({net}));\n")
    top = re.search(r"^endmodule\b", netlist, re.M)
    netlist = netlist[:top.start()] + "".join(added) + netlist[top.start():]
    with open(args.out, "w") as handle:
        handle.write(netlist)
    print(f"edit: {len(added)} nets inverted from {args.edit}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("tile")
    command.add_argument("--tile", default="rtl/router_tile.v")
    command.add_argument("--rtl", default="rtl")
    command.add_argument("--out", required=True)
    command.set_defaults(run=tile_copy)

    command = commands.add_parser("files")
    command.add_argument("--design", default="signoff/designs/router_tile.json")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--tile", default="rtl/router_tile.v")
    command.add_argument("--tile-copy", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=file_list)

    command = commands.add_parser("cells")
    command.add_argument("--netlist", required=True)
    command.add_argument("--macro", action="append", default=[])
    command.add_argument("--own", required=True)
    command.add_argument("--liberty-models", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=cell_models)

    command = commands.add_parser("edit")
    command.add_argument("--netlist", required=True)
    command.add_argument("--edit", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=edit_netlist)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
