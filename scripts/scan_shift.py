#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain flush of a level's final netlist
# ============================================================================
import argparse
import os
import random
import re
import subprocess
import sys

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVORS = ["R", "L", "SL"]
SPARE_CYCLES = 200


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


# ----------------------------------------------------------------------------
# Structural netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            fail(f"{path}: cannot read '{gap.strip()[:40]}'")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        fail(f"{path}: cannot read '{text[position:].strip()[:40]}'")
    return result


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, wanted=None):
        token = self.peek()
        if token is None or (wanted is not None and token != wanted):
            fail(f"{self.path}: expected '{wanted}' and found '{token}' at token {self.index}")
        self.index += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def netref(self):
        token = self.take()
        if re.match(r"\d+'", token):
            return ("const", token)
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return ("net", f"{name}[{bit}]")
        return ("ident", name)

    def expression(self):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            parts = [self.netref()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.netref())
            self.take("}")
            return parts
        return [self.netref()]

    def modules(self):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(plain(self.take()))
            self.take("(")
            while self.peek() != ")":
                module.ports.append(plain(self.take()))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            result[module.name] = module
        return result

    def statement(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            bits = self.range()
            while True:
                name = plain(self.take())
                if keyword != "wire":
                    module.direction[name] = keyword
                if bits:
                    module.width[name] = bits
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            left = self.netref()
            self.take("=")
            right = self.netref()
            self.take(";")
            module.aliases.append((left, right))
        else:
            cell = plain(keyword)
            if self.peek() == "#":
                fail(f"{self.path}: parameterised instance of {cell}")
            name = plain(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = plain(self.take())
                self.take("(")
                pins[pin] = self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"netlist {path} is missing")
        for name, module in Reader(tokens_of(path), path).modules().items():
            modules[name] = module
    return modules


def model_ports(paths):
    """Direction and width of every model's pins, by module name."""
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*([(;].*?)\bendmodule", text, re.S):
            directions = {}
            widths = {}
            parts = re.split(r"\b(input|output|inout)\b", match.group(2))
            for keyword, chunk in zip(parts[1::2], parts[2::2]):
                chunk = re.split(r"[;)]", chunk)[0]
                bits = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", chunk)
                chunk = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", chunk)
                for name in chunk.split(","):
                    name = name.strip()
                    if name:
                        directions[name] = keyword
                        if bits:
                            widths[name] = (int(bits.group(1)), int(bits.group(2)))
            ports[match.group(1)] = (directions, widths)
    return ports


# ----------------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, module, modules, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        self.loads = {}
        self.driver = {}
        self.port_of = {}
        self.modules = modules

        for left, right in module.aliases:
            if left[0] == "const" or right[0] == "const":
                continue
            self.union(self.bits(left)[0], self.bits(right)[0])
        for port in module.ports:
            for bit in self.expand(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

        for cell, name, pins in module.instances:
            if cell in modules:
                directions = {pin: modules[cell].direction.get(pin) for pin in modules[cell].direction}
                widths = modules[cell].width
            elif cell in cells:
                directions, widths = cells[cell]
            else:
                fail(f"{module.name}: no model of cell {cell} ({name})")
            for pin, parts in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{module.name}: {cell} {name} has no pin {pin}")
                nets = []
                for part in parts:
                    nets.extend(self.bits(part))
                if pin in widths:
                    msb, lsb = widths[pin]
                    step = -1 if msb >= lsb else 1
                    indices = list(range(msb, lsb + step, step))
                    if len(indices) != len(nets):
                        fail(f"{module.name}: {name}.{pin} has {len(nets)} bits for {len(indices)}")
                    pin_bits = [f"{pin}[{i}]" for i in indices]
                elif len(nets) > 1:
                    fail(f"{module.name}: {name}.{pin} takes one bit and is given {len(nets)}")
                else:
                    pin_bits = [pin]
                for pin_bit, net in zip(pin_bits, nets):
                    if net is None:
                        continue
                    net = self.find(net)
                    if direction == "output":
                        self.driver[net] = (name, cell, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, cell, pin_bit))
        self.instances = {name: (cell, pins) for cell, name, pins in module.instances}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def expand(self, name):
        if name in self.module.width:
            msb, lsb = self.module.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def bits(self, part):
        kind, value = part
        if kind == "const":
            return [None]
        if kind == "ident":
            return self.expand(value)
        return [value]

    def pin_net(self, instance, pin_bit):
        cell, pins = self.instances[instance]
        base = pin_bit.split("[")[0]
        nets = []
        for part in pins.get(base, []):
            nets.extend(self.bits(part))
        if base != pin_bit:
            msb, lsb = self.modules[cell].width[base] if cell in self.modules else self.cells[cell][1][base]
            step = -1 if msb >= lsb else 1
            indices = list(range(msb, lsb + step, step))
            nets = [nets[indices.index(int(pin_bit.split("[")[1][:-1]))]]
        if not nets or nets[0] is None:
            return None
        return self.find(nets[0])


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


# ----------------------------------------------------------------------------
# Chain trace through the netlist
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.graphs = {}
        self.inside = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.cells)
        return self.graphs[name]

    def next_stops(self, graph, net):
        """Scan inputs, scan ports and partition scan inputs that the net reaches through buffers."""
        stops = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in graph.port_of.get(net, []):
                if graph.module.direction.get(port.split("[")[0]) == "output" and port.startswith("scan_out"):
                    stops.append(("port", port, inverted))
            for instance, cell, pin in graph.loads.get(net, []):
                if is_scan_flop(cell) and pin == "SI":
                    stops.append(("flop", instance, inverted))
                elif cell in self.modules and pin.startswith("scan_in"):
                    stops.append(("block", (instance, cell, pin), inverted))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = graph.pin_net(instance, "Y")
                    if output is not None:
                        todo.append((output, inverted ^ int(is_inverter(cell))))
        return stops

    def chain(self, module_name, port):
        """Flops, inversions and end port of the chain from a module's scan input."""
        key = (module_name, port)
        if key in self.inside:
            return self.inside[key]
        graph = self.graph(module_name)
        net = graph.find(port)
        length = 0
        inverted = 0
        flops = []
        visited = set()
        while True:
            stops = self.next_stops(graph, net)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {value}" for kind, value, _ in stops) or "nothing"
                fail(f"{module_name}: the chain from {port} reaches {found} after {length} flip-flops")
            kind, value, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                result = (length, inverted, value, flops)
                self.inside[key] = result
                return result
            if kind == "flop":
                if value in visited:
                    fail(f"{module_name}: the chain from {port} loops at {value}")
                visited.add(value)
                flops.append(value)
                length += 1
                inverted ^= 1
                net = graph.pin_net(value, "QN")
            else:
                instance, cell, pin = value
                inner_length, inner_inverted, end, inner_flops = self.chain(cell, pin)
                length += inner_length
                inverted ^= inner_inverted
                flops.extend(f"{instance}/{flop}" for flop in inner_flops)
                net = graph.pin_net(instance, end)
            if net is None:
                fail(f"{module_name}: the chain from {port} ends unconnected after {length} flip-flops")

    def clock_root(self, module_name, net, depth=0):
        graph = self.graph(module_name)
        for _ in range(256):
            ports = [p for p in graph.port_of.get(net, []) if graph.module.direction.get(p.split("[")[0]) == "input"]
            if ports:
                return ports[0]
            if net not in graph.driver:
                return None
            instance, cell, pin = graph.driver[net]
            if is_buffer(cell) or is_inverter(cell):
                net = graph.pin_net(instance, "A")
            elif cell.startswith("ICG"):
                net = graph.pin_net(instance, "CLK")
            else:
                return None
            if net is None:
                return None
        return None

    def flops_and_clocks(self, module_name):
        """Every scan flop below the module, and the module ports that clock them."""
        graph = self.graph(module_name)
        flops = []
        clocks = set()
        for instance, (cell, pins) in graph.instances.items():
            if is_scan_flop(cell):
                flops.append(instance)
                root = self.clock_root(module_name, graph.pin_net(instance, "CLK"))
                if root is None:
                    fail(f"{module_name}: {instance} has a clock from no input port")
                clocks.add(root)
            elif cell in self.modules:
                inner_flops, inner_clocks = self.flops_and_clocks(cell)
                flops.extend(f"{instance}/{flop}" for flop in inner_flops)
                for clock in inner_clocks:
                    net = graph.pin_net(instance, clock)
                    root = self.clock_root(module_name, net) if net is not None else None
                    if root is None:
                        fail(f"{module_name}: {instance}/{clock} has a clock from no input port")
                    clocks.add(root)
        return flops, clocks


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def write_models(kit, work):
    """Flavor copies of the kit's models, with a clock-to-output delay on every register."""
    paths = []
    for flavor in FLAVORS:
        for name in KIT_MODELS:
            source = os.path.join(kit, name)
            if not os.path.isfile(source):
                fail(f"cell model {source} is missing")
            text = open(source).read()
            if flavor != "R":
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
            # A zero-delay clock tree or clock gate can clock a register
            # after its neighbour has changed, so every register output
            # waits 50 ps.
            if "SEQ" in name:
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.05) (\1, \2);", text)
            path = os.path.join(work, f"{flavor}_{name}")
            with open(path, "w") as out:
                out.write(text)
            paths.append(path)
    return paths


def write_bench(work, top, chains, clocks, cycles, patterns):
    width = len(chains)
    inputs = [(p, top.width.get(p)) for p in top.ports if top.direction.get(p) == "input"]
    outputs = [(p, top.width.get(p)) for p in top.ports if top.direction.get(p) == "output"]
    for needed in ("scan_en", "test_mode", "scan_in"):
        if needed not in top.direction:
            fail(f"{top.name} has no port {needed}")

    lines = ["`timescale 1ns/10ps", "module scan_bench;"]
    for name, bits in inputs + outputs:
        kind = "reg" if (name, bits) in inputs else "wire"
        size = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"    {kind} {size}\\{name} ;")
    connections = ",\n        ".join(f".\\{name} (\\{name} )" for name, _ in inputs + outputs)
    lines.append(f"    {top.name} dut (\n        {connections});")
    lines.append(f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("    integer cycle;")
    lines.append("    integer log;")
    lines.append("    initial begin")
    for name, bits in inputs:
        value = 1 if name in ("scan_en", "test_mode") else 0
        lines.append(f"        \\{name} = {value};")
    lines.append(f"        $readmemb(\"{os.path.abspath(patterns)}\", pattern);")
    lines.append(f"        log = $fopen(\"{os.path.abspath(os.path.join(work, 'scan_out.txt'))}\");")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("            #1;")
    for bit, port in enumerate(chains):
        lines.append(f"            {port} = pattern[cycle][{bit}];")
    lines.append("            #3;")
    samples = ", ".join(f"{port.replace('scan_in', 'scan_out')}" for port in reversed(chains))
    lines.append(f"            $fdisplay(log, \"%b\", {{{samples}}});")
    lines.append("            #1;")
    for clock in clocks:
        lines.append(f"            {clock} = 1;")
    lines.append("            #5;")
    for clock in clocks:
        lines.append(f"            {clock} = 0;")
    lines.append("        end")
    lines.append("        $fclose(log);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_bench.v")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def run(command, timeout, log):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")


def measured(stream, sent, limit):
    """Shift length and inversion at which the chain's output repeats its input."""
    for length in range(1, limit):
        for inverted in (0, 1):
            if all(stream[k] == str(int(sent[k - length]) ^ inverted) for k in range(length, len(stream))):
                return length, inverted
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift of a level's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    os.makedirs(args.work, exist_ok=True)
    for stale in ("scan_out.txt", "scan.vvp"):
        if os.path.exists(os.path.join(args.work, stale)):
            os.remove(os.path.join(args.work, stale))

    # Netlist trace
    models = write_models(kit, args.work)
    for model in args.model:
        if not os.path.isfile(model):
            fail(f"model {model} is missing")
    cells = model_ports(models + args.model)
    modules = read_netlists(args.netlist)

    # Cells with no model and no pins anywhere (taps, fill) get empty ones
    physical = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in cells and cell not in modules:
                physical[cell] = physical.get(cell, True) and not pins
    stubs = os.path.join(args.work, "physical_cells.v")
    with open(stubs, "w") as out:
        for cell, empty in sorted(physical.items()):
            if empty:
                out.write(f"module {cell};\nendmodule\n")
                cells[cell] = ({}, {})
    models.append(stubs)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    tracer = Tracer(modules, cells)
    graph = tracer.graph(args.top)
    if "scan_in" not in top.width or "scan_out" not in top.width:
        fail(f"{args.top} has no scan_in and scan_out buses")
    chains = [bit for bit in reversed(graph.expand("scan_in"))]
    expected = {}
    chained = set()
    for port in chains:
        length, inverted, end, flops = tracer.chain(args.top, port)
        if end != port.replace("scan_in", "scan_out"):
            fail(f"{args.top}: the chain from {port} ends at {end}")
        expected[port] = (length, inverted)
        chained.update(flops)
    all_flops, clocks = tracer.flops_and_clocks(args.top)
    unchained = len(set(all_flops) - chained)
    print(f"{args.top}: {len(chains)} chains hold {len(chained)} of {len(all_flops)} scan flip-flops, clocks {' '.join(sorted(clocks))}")

    # Patterns
    longest = max(length for length, _ in expected.values())
    cycles = longest + SPARE_CYCLES
    generator = random.Random(7)
    sent = {port: [generator.randint(0, 1) for _ in range(cycles)] for port in chains}
    patterns = os.path.join(args.work, "scan_in.txt")
    with open(patterns, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(sent[port][cycle]) for port in reversed(chains)) + "\n")

    # Icarus run
    bench = write_bench(args.work, top, chains, sorted(clocks), cycles, patterns)
    image = os.path.join(args.work, "scan.vvp")
    run(["iverilog", "-g2005", "-o", image, "-s", "scan_bench", bench] + args.netlist + args.model + models,
        args.timeout, os.path.join(args.work, "iverilog.log"))
    run(["vvp", "-n", image], args.timeout, os.path.join(args.work, "vvp.log"))
    output = os.path.join(args.work, "scan_out.txt")
    if not os.path.isfile(output):
        fail("the simulation wrote no scan_out.txt")
    rows = [line.strip() for line in open(output) if line.strip()]
    if len(rows) != cycles or any(len(row) != len(chains) for row in rows):
        fail(f"scan_out.txt has {len(rows)} rows for {cycles} cycles")

    # Comparison
    failures = 0
    for bit, port in enumerate(chains):
        stream = [row[len(chains) - 1 - bit].lower() for row in rows]
        length, inverted = expected[port]
        found = measured(stream, sent[port], cycles - SPARE_CYCLES // 2)
        good = found == (length, inverted) and 0 < length <= args.max_length
        if found is None:
            result = "output never follows the pattern"
        else:
            result = f"shifts {found[0]} cycles{', inverted' if found[1] else ''}"
        mark = "ok  " if good else "FAIL"
        print(f"{mark} chain {port.split('[')[1][:-1]:>2}: {length} flip-flops{', inverting' if inverted else ''}, {result}")
        failures += not good
    if unchained:
        print(f"FAIL {unchained} scan flip-flops are on no chain")
        failures += 1

    if failures:
        print(f"scan_shift {args.top}: FAIL ({failures} of {len(chains)} chains)")
        return 1
    print(f"scan_shift {args.top}: PASS ({len(chains)} chains, longest {longest} flip-flops)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        print(f"scan_shift: FAIL (internal error: {error!r})")
        sys.exit(1)
