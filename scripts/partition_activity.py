#!/usr/bin/env python3
# ============================================================================
# partition_activity.py : pin activity of a partition netlist from net SAIF
# ============================================================================
import argparse
import re
import sys

TIMES = ("T0", "T1", "TZ", "TX", "TB", "TC")


def fail(message):
    print(f"partition_activity: FAIL ({message})")
    sys.exit(1)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{what} {path} is missing ({error.strerror})")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def escaped(name):
    return re.sub(r"([^\w])", r"\\\1", name)


# The reader looks instances up by the raw name, in which the database keeps
# brackets escaped and every other character plain.
def instance_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Net records of the bench instance
# ----------------------------------------------------------------------------
# Verilator writes one scope for each module and named block, so nets of the
# flat netlist sit directly under the instance and a cell's own ports, where
# kept, one scope below.
def saif_nets(text, scope):
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration:
        fail("no DURATION in the simulator's SAIF")
    path = []
    opened = []
    nets = {}
    words = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            head = words[index + 1] if index + 1 < len(words) else ""
            if head == "INSTANCE":
                path.append(plain(words[index + 2]))
                opened.append("INSTANCE")
                index += 3
                continue
            if opened and opened[-1] == "NET" and head not in ("(", ")"):
                values = {}
                index += 2
                while words[index] == "(":
                    values[words[index + 1]] = int(words[index + 2])
                    index += 4
                if path == scope:
                    nets[plain(head)] = values
                index += 1
                continue
            opened.append(head)
            index += 2 if head not in ("(", ")") else 1
            continue
        if word == ")":
            if opened and opened.pop() == "INSTANCE":
                path.pop()
        index += 1
    if not nets:
        fail(f"no net of {'/'.join(scope)} in the simulator's SAIF")
    return int(duration.group(1)), nets


def lookup(nets, name):
    if name in nets:
        return nets[name]
    bit = re.fullmatch(r"(.+)\[0\]", name)
    if bit and bit.group(1) in nets:
        return nets[bit.group(1)]
    return None


# ----------------------------------------------------------------------------
# Pin connections of the netlist
# ----------------------------------------------------------------------------
def connections(text, module):
    body = re.search(r"^module\s+" + module + r"\b.*?^endmodule", text, re.M | re.S)
    if not body:
        fail(f"no module {module} in the netlist")
    body = body.group(0)
    widths = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            widths[plain(name)] = (int(msb), int(lsb)) if msb else None
    instances = []
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, pins in cell.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pairs = []
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [plain(part) for part in re.split(r",\s*", net.strip("{} \n"))]
                for index, part in enumerate(parts):
                    pairs.append((f"{pin}[{len(parts) - 1 - index}]", part))
            else:
                pairs.append((pin, plain(net)))
        instances.append((plain(name), pairs))
    return widths, instances


def constant(net):
    found = re.fullmatch(r"1'b([01])", net)
    return found.group(1) if found else None


# ----------------------------------------------------------------------------
# Pin SAIF
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    duration, nets = saif_nets(read(args.saif, "simulator SAIF"), scope)
    widths, instances = connections(read(args.netlist, "netlist"), args.module)

    def record(name, values):
        return f"({escaped(name)} " + " ".join(f"({key} {values.get(key, 0)})" for key in TIMES) + ")"

    held = {"0": {"T0": duration, "TC": 0}, "1": {"T1": duration, "TC": 0}}
    lines = []
    ports = 0
    for port, width in sorted(widths.items()):
        bits = [port] if width is None else [f"{port}[{i}]" for i in range(min(width), max(width) + 1)]
        for bit in bits:
            values = lookup(nets, bit)
            if values is not None:
                lines.append("   " + record(bit, values))
                ports += 1
    pins = 0
    missing = 0
    blocks = []
    for name, pairs in instances:
        records = []
        for pin, net in pairs:
            values = held.get(constant(net)) if constant(net) else lookup(nets, net)
            if values is None:
                missing += 1
                continue
            records.append("     " + record(pin, values))
        if records:
            pins += len(records)
            blocks.append(f"   (INSTANCE {instance_name(name)}\n    (NET\n" + "\n".join(records) + "\n    )\n   )")

    with open(args.out, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                     f"(TIMESCALE 1ps)\n(DURATION {duration})\n (INSTANCE {escaped(args.module)}\n"
                     "  (NET\n" + "\n".join(lines) + "\n  )\n" + "\n".join(blocks) + "\n )\n)\n")
    print(f"activity: {ports} ports and {pins} cell pins from {len(nets)} nets over {duration} ps, "
          f"{missing} pins on nets the simulation did not keep")


if __name__ == "__main__":
    try:
        main()
    except (IndexError, KeyError, ValueError) as error:
        fail(f"crashed: {type(error).__name__}: {error}")
