#!/usr/bin/env python3
"""Scan shift bench"""

import argparse
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
CELL_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
MACRO_NAME = re.compile(r"^fakeram7?_(\d+)x(\d+)$")


class NetlistError(Exception):
    pass


def fail(message):
    sys.stdout.flush()
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


# Netlist reading

def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            result.append(("name", value))
        elif kind not in ("space", "comment"):
            result.append((kind, value))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Reader:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source

    def peek(self):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.source}: ends inside a statement")
        return self.items[self.index][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, read {value!r}")
        self.index += 1
        return value

    def done(self):
        return self.index >= len(self.items)


def read_range(reader):
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def read_expression(reader, module):
    if reader.peek() == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take() == "}":
                return bits
    name = reader.take()
    if name[0].isdigit():
        raise NetlistError(f"{reader.source}: constant {name} on a pin")
    if reader.peek() == "[":
        reader.take("[")
        index = reader.take()
        reader.take("]")
        return [f"{name}[{index}]"]
    return module.bits(name)


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    reader = Reader(tokens(text, path), path)
    modules = {}
    while not reader.done():
        reader.take("module")
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            name = reader.take()
            if name != ",":
                module.ports.append(name)
        reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                bus = read_range(reader) if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if bus:
                        module.ranges[name] = bus
                    if word != "wire":
                        module.directions[name] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                raise NetlistError(f"{path}: assign statements are not read")
            else:
                instance = Instance(word, reader.take())
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    instance.pins[pin] = [] if reader.peek() == ")" else read_expression(reader, module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
        reader.take("endmodule")
        modules[module.name] = module
    return modules


# Cell models

def split_blocks(text):
    blocks = {}
    for match in re.finditer(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", text, re.S | re.M):
        blocks.setdefault((match.group(1), match.group(2)), match.group(0))
    return blocks


def read_kit(kit):
    folder = pathlib.Path(kit) / "verilog" / "stdcell"
    modules = {}
    primitives = {}
    for name in KIT_MODELS:
        path = folder / name
        if not path.is_file():
            fail(f"no cell models {path}")
        for (kind, block_name), block in split_blocks(path.read_text()).items():
            if kind == "module":
                modules.setdefault(block_name, block)
            else:
                primitives.setdefault(block_name, block)
    return modules, primitives


def model_outputs(block):
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]*);", block, re.M):
        outputs.update(name.strip() for name in match.group(1).split(","))
    return outputs


def macro_shape(cell):
    match = MACRO_NAME.match(cell)
    if not match:
        return None
    depth, width = int(match.group(1)), int(match.group(2))
    return depth, width, max(1, (depth - 1).bit_length())


def macro_stub(cell):
    depth, width, address = macro_shape(cell)
    return (f"module {cell} (\n"
            f"  output [{width - 1}:0] rd_out,\n"
            f"  input [{address - 1}:0] addr_in,\n"
            f"  input we_in,\n"
            f"  input [{width - 1}:0] wd_in,\n"
            f"  input clk,\n"
            f"  input ce_in\n"
            f");\n"
            f"  assign rd_out = 'x;\n"
            f"endmodule\n")


class Library:
    """Pin directions of every cell, block and macro in use"""

    def __init__(self, kit, modules):
        self.kit_modules, self.primitives = read_kit(kit)
        self.modules = modules
        self.outputs = {}
        self.models = {}
        self.stubs = {}

    def output_pins(self, cell):
        if cell in self.outputs:
            return self.outputs[cell]
        if cell in self.modules:
            module = self.modules[cell]
            outputs = {name for name, way in module.directions.items() if way == "output"}
        elif macro_shape(cell):
            outputs = {"rd_out"}
            self.stubs[cell] = macro_stub(cell)
        else:
            match = CELL_SUFFIX.match(cell)
            base = match.group(1) + "R" if match else cell
            if base not in self.kit_modules:
                raise NetlistError(f"no model of cell {cell}")
            block = self.kit_modules[base]
            if base != cell:
                block = re.sub(rf"\bmodule\s+{base}\b", f"module {cell}", block, count=1)
            self.models[cell] = block
            outputs = model_outputs(block)
        self.outputs[cell] = outputs
        return outputs

    def write(self, path):
        used = set()
        for block in self.models.values():
            used.update(re.findall(r"^\s*(altos_\w+)\b", block, re.M))
        lines = ["// Cell models and macro stubs for the scan shift, written by scripts/scan_shift.py",
                 "`timescale 1ns/10ps", ""]
        for name in sorted(used):
            lines.append(self.primitives[name])
            lines.append("")
        lines.append("`celldefine")
        for name in sorted(self.models):
            lines.append(self.models[name])
            lines.append("")
        lines.append("`endcelldefine")
        for name in sorted(self.stubs):
            lines.append(self.stubs[name])
        pathlib.Path(path).write_text("\n".join(lines) + "\n")


# Chain tracing

def cell_kind(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith("SDF"):
        return "scan flop"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("AND2"):
        return "gate"
    if base.startswith("ICG"):
        return "clock gate"
    return "other"


class View:
    """Drivers and loads of every net of one module"""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.output_ports = set()
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.drivers[bit] = ("port", bit)
                elif module.directions.get(port) == "output":
                    self.output_ports.add(bit)
        for instance in module.instances:
            outputs = library.output_pins(instance.cell)
            block = library.modules.get(instance.cell)
            shape = macro_shape(instance.cell)
            for pin, nets in instance.pins.items():
                if not nets:
                    continue
                if shape and len(nets) != {"rd_out": shape[1], "wd_in": shape[1], "addr_in": shape[2]}.get(pin, 1):
                    raise NetlistError(f"{instance.name}: pin {pin} of {instance.cell} has {len(nets)} nets")
                names = block.bits(pin) if block else ([pin] if len(nets) == 1 else
                                                     [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)])
                if len(names) != len(nets):
                    raise NetlistError(f"{instance.name}: pin {pin} has {len(nets)} nets for {len(names)} bits")
                for name, net in zip(names, nets):
                    if pin in outputs:
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def scan_flops(self):
        return [i for i in self.module.instances if cell_kind(i.cell) == "scan flop"]

    def clock_root(self, net):
        inverted = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}", inverted
            instance, _pin = driver
            if instance == "port":
                return net, inverted
            kind = cell_kind(instance.cell)
            if kind == "buffer":
                net = instance.pins["A"][0]
            elif kind == "inverter":
                net = instance.pins["A"][0]
                inverted ^= 1
            elif kind == "clock gate":
                net = instance.pins["CLK"][0]
            else:
                return f"{instance.cell} {instance.name}", inverted
        return f"loop at {net}", inverted


def scan_loads(view, net, parity, gates, chains_of_block, depth=0):
    """Every scan input that a net reaches through buffers, inverters and gates"""
    found = []
    if net in view.output_ports and net.split("[")[0] == SCAN_OUT:
        found.append(("port", net, parity, gates))
    if depth > 24:
        return found
    for instance, pin in view.loads.get(net, []):
        kind = cell_kind(instance.cell)
        block = chains_of_block.get(instance.cell)
        if block is not None:
            if pin in block:
                found.append(("block", (instance, pin), parity, gates))
        elif kind == "scan flop":
            if pin == "SI":
                found.append(("flop", instance, parity, gates))
        elif kind in ("buffer", "inverter", "gate") and pin != "Y":
            output = instance.pins.get("Y", [None])[0]
            if output is None:
                continue
            flip = 1 if kind == "inverter" else 0
            more = gates
            if kind == "gate":
                side = [nets[0] for name, nets in instance.pins.items() if name not in (pin, "Y") and nets]
                more = gates + [(instance.name, side[0] if side else "unconnected", parity)]
            found.extend(scan_loads(view, output, parity ^ flip, more, chains_of_block, depth + 1))
    return found


def describe(kind, item):
    if kind == "flop":
        return f"flop {item.name}"
    if kind == "block":
        return f"pin {item[0].name}/{item[1]}"
    return f"port {item}"


def trace_module(view, chains_of_block):
    """Follow every scan_in bit of a module to a scan_out bit"""
    module = view.module
    chains = {}
    problems = []
    on_chain = {}
    blocks_used = {}
    for start in module.bits(SCAN_IN):
        index = int(re.search(r"\[(\d+)\]$", start).group(1)) if "[" in start else 0
        net = start
        parity = 0
        flops = 0
        own = 0
        clocks = set()
        passes = []
        clamp = None
        first = last = None
        while True:
            reached = scan_loads(view, net, parity, [], chains_of_block)
            if len(reached) != 1:
                where = ", ".join(describe(kind, item) for kind, item, _p, _g in reached) or "nothing"
                problems.append(f"chain {index}: net {net} after {flops} flops reaches {where}")
                break
            kind, item, parity, gates = reached[0]
            if gates:
                if clamp is not None or kind != "port":
                    problems.append(f"chain {index}: gate {gates[0][0]} lies inside the chain")
                    break
                clamp = {"gate": gates[0][0], "enable": gates[0][1], "parity": gates[0][2]}
            if kind == "port":
                if flops == 0:
                    problems.append(f"chain {index}: reaches {item} through no flop")
                    break
                chains[index] = {
                    "chain": index, "length": flops, "own": own, "inverted": parity,
                    "output": item, "clocks": sorted(clocks), "passes": passes,
                    "first": first, "last": last, "clamp": clamp,
                }
                if clamp is not None:
                    clamp["value"] = parity ^ clamp.pop("parity")
                break
            if kind == "flop":
                if item.name in on_chain:
                    problems.append(f"chain {index}: {item.name} is already on chain {on_chain[item.name]}")
                    break
                on_chain[item.name] = index
                root, inverted = view.clock_root(item.pins["CLK"][0])
                clocks.add((root, inverted))
                flops += 1
                own += 1
                parity ^= 1
                first = first or item.name
                last = item.name
                net = item.pins["QN"][0] if item.pins.get("QN") else None
                if net is None:
                    problems.append(f"chain {index}: {item.name} has no QN net")
                    break
            else:
                instance, pin = item
                inner = chains_of_block[instance.cell][pin]
                key = (instance.name, pin)
                if key in blocks_used:
                    problems.append(f"chain {index}: {instance.name}/{pin} is already on chain {blocks_used[key]}")
                    break
                blocks_used[key] = index
                for root in inner["clocks"]:
                    name, inverted = root
                    outer = instance.pins.get(name)
                    if outer:
                        outer_root, outer_inverted = view.clock_root(outer[0])
                        clocks.add((outer_root, inverted ^ outer_inverted))
                    else:
                        clocks.add((f"{instance.name}/{name}", inverted))
                flops += inner["length"]
                parity ^= inner["inverted"]
                first = first or f"{instance.name}/{inner['first']}"
                last = f"{instance.name}/{inner['last']}"
                output_bit = inner["output"]
                block_module = view.library.modules[instance.cell]
                names = block_module.bits(output_bit.split("[")[0])
                nets = instance.pins.get(output_bit.split("[")[0], [])
                if output_bit not in names or len(nets) != len(names):
                    problems.append(f"chain {index}: {instance.name}/{output_bit} is not connected")
                    break
                net = nets[names.index(output_bit)]
                passes.append({"block": instance.name, "input": pin, "output": output_bit, "net": net})
    return chains, problems, on_chain, blocks_used


def read_stitch_log(path):
    if not pathlib.Path(path).is_file():
        fail(f"no stitch log {path}")
    counts = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.search(r"chain (\d+)(?: on \S+)?: (\d+) flops", line)
        if match:
            counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        fail(f"{path} reports no chains")
    return counts


def trace(modules, library, top, stitch_logs):
    """Trace blocks first, then the top, and check each against its stitch log"""
    for name in stitch_logs:
        if name not in modules:
            fail(f"stitch log given for {name}, which is not read")
    traced = {}
    problems = []
    order = [name for name in modules if name != top] + [top]
    for name in order:
        view = View(modules[name], library)
        chains, found, on_chain, blocks_used = trace_module(view, {
            block: {f"{SCAN_IN}[{c['chain']}]": c for c in traced[block].values()}
            for block in traced
        })
        problems.extend(f"{name} {problem}" for problem in found)
        flops = view.scan_flops()
        missing = [i.name for i in flops if i.name not in on_chain]
        print(f"scan shift: {name}: {len(chains)} chains, {len(on_chain)} of {len(flops)} scan flops on them")
        if missing:
            problems.append(f"{name}: {len(missing)} scan flops on no chain, such as {missing[0]}")
        for instance in view.module.instances:
            if instance.cell in traced:
                for chain in traced[instance.cell].values():
                    if (instance.name, f"{SCAN_IN}[{chain['chain']}]") not in blocks_used:
                        problems.append(f"{name}: chain {chain['chain']} of {instance.name} is on no chain")
        for chain in chains.values():
            if len(chain["clocks"]) != 1 or chain["clocks"][0][1] != 0:
                problems.append(f"{name} chain {chain['chain']}: clocks {chain['clocks']}")
        if name in stitch_logs:
            counts = read_stitch_log(stitch_logs[name])
            for index, count in sorted(counts.items()):
                if index not in chains:
                    problems.append(f"{name} chain {index}: not traced, {count} flops stitched")
                elif chains[index]["own"] != count:
                    problems.append(f"{name} chain {index}: {chains[index]['own']} flops traced, {count} stitched")
        traced[name] = chains
    return traced[top], problems


# Testbench

def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def write_bench(path, module, chains, settings, clocks, power_good, switched, margin, period):
    count = len(chains)
    length = [chains[k]["length"] for k in range(count)]
    cycles = max(length) + margin
    inverted = [chains[k]["inverted"] for k in range(count)]
    clamped = [1 if chains[k]["clamp"] else 0 for k in range(count)]
    clamp_value = [chains[k]["clamp"]["value"] if clamped[k] else 0 for k in range(count)]
    half = period / 2

    def array(values):
        return "'{" + ", ".join(str(v) for v in values) + "}"

    lines = [
        "// Scan shift bench, written by scripts/scan_shift.py",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = {array(length)};",
        f"  localparam bit INVERTED [CHAINS] = {array(inverted)};",
        f"  localparam bit CLAMPED [CHAINS] = {array(clamped)};",
        f"  localparam bit CLAMP_VALUE [CHAINS] = {array(clamp_value)};",
        "",
    ]
    for port in module.ports:
        high_low = module.ranges.get(port)
        width = f" [{high_low[0]}:{high_low[1]}]" if high_low else ""
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind}{width} {port};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines += ["  );", ""]

    lines += [
        "  bit pattern [CHAINS][CYCLES];",
        "  int failures;",
        "",
        "  // Draw a pseudo-random bit for a chain",
        "  function automatic bit draw(inout bit [31:0] state);",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state[0];",
        "  endfunction",
        "",
        "  // Pulse every chain clock",
        "  task automatic pulse();",
        "    #1;",
    ]
    lines += [f"    {clock} = 1;" for clock in clocks]
    lines.append(f"    #{half};")
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines += [
        "  endtask",
        "",
        "  // Shift one pattern through every chain",
        "  task automatic shift(input bit power_good, input bit [31:0] seed);",
        "    int compared [CHAINS];",
        "    int wrong [CHAINS];",
        "    bit [31:0] state [CHAINS];",
        "    bit clamp_only;",
        "    logic expected;",
        "",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      state[k] = seed ^ (32'h9e3779b9 * (k + 1));",
        "      compared[k] = 0;",
        "      wrong[k] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        pattern[k][cycle] = draw(state[k]);",
        "        scan_in[k] = (CLAMPED[k] && !power_good) ? 1'bx : pattern[k][cycle];",
        "      end",
        f"      #{half - 1};",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        clamp_only = CLAMPED[k] && !power_good;",
        "        if (!clamp_only && cycle < LENGTH[k]) begin",
        "          continue;",
        "        end",
        "        expected = clamp_only ? CLAMP_VALUE[k] : pattern[k][cycle - LENGTH[k]] ^ INVERTED[k];",
        "        compared[k]++;",
        "        if (scan_out[k] !== expected) begin",
        "          wrong[k]++;",
        "          if (wrong[k] <= 3) begin",
        "            $display(\"scan shift: chain %0d, cycle %0d: scan_out %b, expected %b\",",
        "                     k, cycle, scan_out[k], expected);",
        "          end",
        "        end",
        "      end",
        "      pulse();",
        "    end",
        "",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      if (wrong[k] > 0 || compared[k] == 0) begin",
        "        failures++;",
        "      end",
        "      $display(\"scan shift: chain %0d, %0d flops%s, %s: %0d of %0d bits wrong, %s\",",
        "               k, LENGTH[k], INVERTED[k] ? \", inverted\" : \"\",",
        "               (CLAMPED[k] && !power_good) ? \"clamped\" : \"flushed\", wrong[k], compared[k],",
        "               (wrong[k] > 0 || compared[k] == 0) ? \"FAIL\" : \"pass\");",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    failures = 0;",
    ]
    for port in module.ports:
        if module.directions[port] != "input" or port == SCAN_IN:
            continue
        value = settings.get(port, "0")
        lines.append(f"    {port} = '{value};" if value in ("0", "1") else f"    {port} = {value};")
    lines += [
        "    #" + str(period) + ";",
        "",
    ]
    phases = [1, 0] if power_good else [1]
    for phase in phases:
        if power_good:
            lines.append(f"    {power_good} = {phase};")
        if power_good and phase == 0:
            lines.append("    // Take the switched blocks' scan outputs to unknown, as with their supply off")
            for k in sorted(chains):
                for passed in chains[k]["passes"]:
                    if passed["block"] in switched:
                        lines.append(f"    force dut.{verilog_name(passed['net'])} = 1'bx;")
        label = f"{power_good} {phase}" if power_good else "one pass"
        lines += [
            f"    $display(\"scan shift: {label}, %0d cycles of {period} ns\", CYCLES);",
            f"    shift({phase}, 32'h{0x5ca11ab1 + phase:08x});",
        ]
    lines += [
        "",
        "    if (failures > 0) begin",
        "      $display(\"SCAN SHIFT FAIL: %0d chain results wrong\", failures);",
        "      $error(\"scan shift failed\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# Commands

def prepare(arguments):
    output = pathlib.Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    modules = {}
    for path in arguments.netlist:
        print(f"scan shift: reading {path}")
        try:
            modules.update(read_netlist(path))
        except NetlistError as error:
            fail(str(error))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    library = Library(arguments.kit, modules)
    stitch_logs = dict(item.split("=", 1) for item in arguments.stitch_log)
    switched = set(arguments.switched.split(",")) if arguments.switched else set()

    # Trace the chains, or take them from a reference
    try:
        chains, problems = trace(modules, library, arguments.top, stitch_logs)
    except NetlistError as error:
        fail(str(error))
    if arguments.expect:
        reference = json.loads(pathlib.Path(arguments.expect).read_text())
        print(f"scan shift: chains taken from {arguments.expect}, {len(problems)} trace problems left aside")
        chains = {int(k): v for k, v in reference.items()}
    else:
        for chain in chains.values():
            through = {passed["block"] for passed in chain["passes"]}
            if bool(through & switched) != bool(chain["clamp"]):
                problems.append(f"chain {chain['chain']}: passes {sorted(through) or 'no block'} "
                                f"and {'a clamp' if chain['clamp'] else 'no clamp'}")
        if problems:
            for problem in problems[:20]:
                print(f"scan shift: {problem}")
            fail(f"{len(problems)} problems in the chains of {arguments.top}")
        (output / "chains.json").write_text(json.dumps(chains, indent=1, sort_keys=True) + "\n")

    # Report the chains
    if sorted(chains) != list(range(len(chains))):
        fail(f"chains {sorted(chains)} are not numbered from 0 without a gap")
    table = ["chain  flops  inverted  clock    output          clamp"]
    for index in sorted(chains):
        chain = chains[index]
        clamp = chain["clamp"]
        clamp_text = f"{clamp['gate'].lstrip(chr(92))} at {clamp['value']}" if clamp else "-"
        table.append(f"{index:5d}  {chain['length']:5d}  {'yes' if chain['inverted'] else 'no':8s}  "
                     f"{chain['clocks'][0][0]:7s}  {chain['output']:14s}  {clamp_text}")
    (output / "chains.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))

    # Check the pins that the bench drives
    top = modules[arguments.top]
    inputs = {bit for port in top.ports if top.directions[port] == "input" for bit in top.bits(port)}
    clocks = sorted({chain["clocks"][0][0] for chain in chains.values()})
    settings = dict(item.split("=", 1) for item in arguments.set)
    for name in clocks + list(settings) + ([arguments.power_good] if arguments.power_good else []):
        if name not in inputs:
            fail(f"{name} is not an input of {arguments.top}")

    # Write the bench, models and file list
    write_bench(output / "scan_shift_tb.sv", top, chains, settings, clocks,
                arguments.power_good, switched, arguments.margin, arguments.period)
    library.write(output / "cells.v")
    files = [str(output / "cells.v")] + [str(pathlib.Path(p)) for p in arguments.netlist]
    files.append(str(output / "scan_shift_tb.sv"))
    (output / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan shift: bench {output / 'scan_shift_tb.sv'}, {len(library.models)} cell models, "
          f"{len(library.stubs)} macro stubs")


def break_chain(arguments):
    """Copy a netlist with one scan input moved onto the net before its neighbour"""
    chains = json.loads(pathlib.Path(arguments.chains).read_text())
    chain = chains[str(arguments.chain)]
    modules = read_netlist(arguments.netlist)
    module = next(iter(modules.values()))
    library = Library(arguments.kit, modules)
    view = View(module, library)

    # Walk the chain to its middle
    net = f"{SCAN_IN}[{arguments.chain}]"
    previous_input = None
    steps = []
    while len(steps) < chain["length"] // 2 + 1:
        reached = scan_loads(view, net, 0, [], {})
        flops = [item for kind, item, _p, _g in reached if kind == "flop"]
        if len(flops) != 1:
            fail(f"chain {arguments.chain} cannot be walked at net {net}")
        flop = flops[0]
        steps.append((flop, flop.pins["SI"][0]))
        net = flop.pins["QN"][0]
    skipped, skipped_input = steps[-2]
    victim, victim_input = steps[-1]

    # Move the scan input in the text
    text = pathlib.Path(arguments.netlist).read_text()
    name = re.escape(victim.name if not victim.name.startswith("\\") else victim.name + " ")
    pattern = re.compile(rf"({name}\s*\((?:(?!\);).)*?\.SI\()({re.escape(verilog_name(victim_input))})(\s*\))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + verilog_name(skipped_input) + m.group(3), text, count=1)
    if count != 1:
        fail(f"the scan input of {victim.name} was not found in the text")
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(text)
    print(f"scan shift: chain {arguments.chain} broken in {arguments.out}: SI of {victim.name} "
          f"moved from {victim_input} to {skipped_input}, so {skipped.name} is skipped")


def main():
    parser = argparse.ArgumentParser(description="scan shift bench")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--stitch-log", action="append", default=[])
    command.add_argument("--set", action="append", default=[])
    command.add_argument("--power-good")
    command.add_argument("--switched")
    command.add_argument("--expect")
    command.add_argument("--margin", type=int, default=128)
    command.add_argument("--period", type=float, default=10.0)

    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        break_chain(arguments)


if __name__ == "__main__":
    main()
