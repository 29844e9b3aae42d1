#!/usr/bin/env python3
# Register lists of the power-off bench

import argparse
import re
import sys

SLICES = 8
SWITCHED = range(4, 8)
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*$")
NETLIST_CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def fail(text):
    print(f"always_on: {text}", file=sys.stderr)
    sys.exit(1)


class Register:
    def __init__(self, path, width):
        self.path = path
        self.width = width


def macro_array(cell_type):
    # The level-two macro runs on the project's own model, the others on the kit's.
    return "memory" if cell_type == "fakeram7_64x256" else "mem"


def slice_of(path):
    match = re.match(r"u_slice(\d+)\.", path)
    return int(match.group(1)) if match else None


# Check that a dotted source name is a plain hierarchical path
def hierarchical(name):
    for part in name.split("."):
        if not NAME.match(part):
            fail(f"cannot name {name!r} in SystemVerilog")
    return name


# Read the register record and flat netlist of a quick synthesis of the RTL
def read_rtl(record_path, netlist_path):
    widths = {}
    with open(record_path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            source = line.split("\t")[0]
            variable = TRAILING_INDEX.sub("", source)
            widths[variable] = widths.get(variable, 0) + 1
    registers = [Register(hierarchical(variable), width) for variable, width in widths.items()]

    with open(netlist_path) as stream:
        text = stream.read()
    macros = [(hierarchical(instance.strip().lstrip("\\")), cell_type)
              for cell_type, instance in NETLIST_CELL.findall(text) if cell_type.startswith("fakeram")]

    if not registers or not macros:
        fail(f"{record_path} and {netlist_path} gave {len(registers)} registers and {len(macros)} macros")
    return sorted(registers, key=lambda item: item.path), sorted(macros)


# Read flops and macros of a netlist module
def read_netlist(path, module_name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^module\s+" + re.escape(module_name) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        fail(f"{path} holds no module {module_name}")
    body = match.group(1)

    registers = []
    macros = []
    for cell in NETLIST_CELL.finditer(body):
        cell_type, instance = cell.group(1), cell.group(2)
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        if instance.startswith("\\"):
            instance = instance.rstrip() + " "
        connections = body[cell.end():body.find(");", cell.end())]
        if re.match(r"(DFF|SDF|DHL|DLL)", cell_type):
            pin = "QN" if ".QN(" in connections else "Q"
            if f".{pin}(" not in connections:
                fail(f"{module_name} flop {instance} has no output")
            registers.append(Register(f"{instance}.{pin}", 1))
        elif cell_type.startswith("fakeram"):
            macros.append((instance, cell_type))
    return registers, macros


def unknown_test(reference, register):
    if register.width == 1:
        return f"$isunknown({reference})"
    return f"$isunknown({register.width}'({{>>{{{reference}}}}}))"


def unknown_value(register):
    return "'x" if register.width == 1 else "'{default: 'x}"


def quoted(path):
    return '"' + path.replace("\\", "\\\\") + '"'


# Write the include file
def write(output, source, always_on, switched, macros):
    lines = [f"// Always-on and switched state of {source}, written by tests/fourstate/always_on.py", ""]
    lines.append(f"localparam int ALWAYS_ON_REGISTERS = {len(always_on)};")
    lines.append(f"localparam int SWITCHED_REGISTERS = {len(switched)};")
    lines.append("")

    lines.append("function automatic int always_on_differences(bit report);")
    lines.append("  int count = 0;")
    for register in always_on:
        lines.append(f"  if (dut.{register.path} !== twin.{register.path}) "
                     f"count += difference({quoted(register.path)}, report);")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    lines.append("function automatic int always_on_unknowns(bit report);")
    lines.append("  int count = 0;")
    for register in always_on:
        lines.append(f"  if ({unknown_test('dut.' + register.path, register)}) "
                     f"count += unknown({quoted(register.path)}, report);")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    lines.append("function automatic int always_on_memory_differences(bit report);")
    lines.append("  int count = 0;")
    for path, cell_type in macros:
        if slice_of(path) in SWITCHED:
            continue
        array = f"{path}.{macro_array(cell_type)}"
        lines.append(f"  if (dut.{array} !== twin.{array}) count += difference({quoted(array)}, report);")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    lines.append("task automatic switched_state_off();")
    for register in switched:
        lines.append(f"  force dut.{register.path} = {unknown_value(register)};")
    for path, cell_type in macros:
        if slice_of(path) in SWITCHED:
            lines.append(f"  force dut.{path}.{macro_array(cell_type)} = '{{default: 'x}};")
            lines.append(f"  force dut.{path}.rd_out = 'x;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic switched_state_on();")
    for register in switched:
        lines.append(f"  release dut.{register.path};")
    for path, cell_type in macros:
        if slice_of(path) in SWITCHED:
            lines.append(f"  release dut.{path}.{macro_array(cell_type)};")
            lines.append(f"  release dut.{path}.rd_out;")
    lines.append("endtask")

    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"always_on: {len(always_on)} always-on registers, {len(switched)} switched registers, "
          f"{len(macros)} macros, written to {output}")


def main():
    parser = argparse.ArgumentParser(description="List the registers that the power-off bench compares and forces.")
    parser.add_argument("--record", help="register record of the synthesized RTL")
    parser.add_argument("--netlist", help="flat netlist of the synthesized RTL")
    parser.add_argument("--top", help="top netlist")
    parser.add_argument("--slice", help="slice netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Sort RTL state by slice
    if arguments.record and arguments.netlist:
        registers, macros = read_rtl(arguments.record, arguments.netlist)
        always_on = [item for item in registers if slice_of(item.path) not in SWITCHED]
        switched = [item for item in registers if slice_of(item.path) in SWITCHED]
        source = "the RTL"
    elif arguments.top and arguments.slice:
        top_registers, top_macros = read_netlist(arguments.top, "mahseer")
        slice_registers, slice_macros = read_netlist(arguments.slice, "mahseer_slice")
        if top_macros or not slice_registers or len(slice_macros) != 12:
            fail(f"netlists gave {len(top_macros)} top macros, {len(slice_registers)} slice flops "
                 f"and {len(slice_macros)} slice macros")
        always_on = list(top_registers)
        for number in range(4):
            always_on += [Register(f"u_slice{number}.{item.path}", 1) for item in slice_registers]
        # Only the ports and macros of the east slices go unknown on a netlist. Sending their flops
        # to X through the cells' timing notifiers slowed the run more than a hundredfold.
        switched = []
        macros = [(f"u_slice{number}.{path}", cell_type)
                  for number in range(SLICES) for path, cell_type in slice_macros]
        source = f"{arguments.top} and {arguments.slice}"
    else:
        parser.error("give --record and --netlist, or --top and --slice")

    if not always_on:
        fail("no always-on register found")
    write(arguments.output, source, always_on, switched, macros)


if __name__ == "__main__":
    main()
