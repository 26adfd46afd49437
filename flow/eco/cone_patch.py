#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : fan-in cones of changed registers, as Tcl
# ============================================================================
"""Usage: cone_patch.py OLD_NETLIST NEW_NETLIST CHANGED_LIST OUT_TCL

Reads the synthesized netlists of the frozen design and of the patched RTL.
Writes the cells of the new netlist that feed each register that is new or
listed in CHANGED_LIST, down to registers, clock gates, macros and ports,
and the boundary nets by which those cells join the layout."""

import re
import sys

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER_PREFIXES = ("DFF", "SDF", "DLL", "DHL", "ICG")


def base_name(name):
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = PORT.match(line)
            if match and current is None:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = CELL.match(line)
            if match and not line.strip().startswith((".", "module", "input", "output", "wire")):
                current = {"master": match.group(1), "pins": {}}
                cells[match.group(2)] = current
                continue
            if current is not None:
                match = PIN.match(line)
                if match:
                    if match.group(2).strip():
                        current["pins"][match.group(1)] = net_name(match.group(2))
                    continue
                if line.strip() == ");":
                    current = None
    return cells, ports


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def is_macro(master):
    return "_ASAP7_" not in master


def output_pins(cell):
    if is_macro(cell["master"]):
        return set()
    return {pin for pin in cell["pins"] if pin in OUTPUT_PINS}


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def main():
    old_path, new_path, changed_path, out_path = sys.argv[1:5]
    old_cells, _ = read_netlist(old_path)
    new_cells, ports = read_netlist(new_path)
    changed = [line.split("#")[0].strip() for line in open(changed_path)]
    changed = [name for name in changed if name]

    # The register's cell tag may differ between the two syntheses, so the
    # layout's names come from the frozen netlist.
    old_names = {base_name(n): net_name(n) for n, c in old_cells.items()
                 if is_register(c["master"]) or is_macro(c["master"])}
    old_registers = {n for n, c in old_cells.items() if is_register(c["master"])}
    old_registers = {base_name(n) for n in old_registers}
    new_registers = {base_name(n): n for n, c in new_cells.items() if is_register(c["master"])}
    gone = old_registers - set(new_registers)
    if gone:
        sys.exit(f"cone_patch: registers of the frozen design are gone: {sorted(gone)[:10]}")

    added = sorted(set(new_registers) - old_registers)
    listed = []
    for pattern in changed:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = [name for name in new_registers if regex.match(name)]
        if not matches:
            sys.exit(f"cone_patch: {pattern} matches no register")
        listed.extend(matches)
    listed = sorted(set(listed) - set(added))

    # Driver of each net of the new netlist
    drivers = {}
    for name, cell in new_cells.items():
        for pin in output_pins(cell):
            drivers[cell["pins"][pin]] = (name, pin)

    # Walk back from the data inputs of the listed and new registers
    copied = set()
    boundary = {}
    stack = []
    targets = []
    # A changed register keeps its clock and resets, and takes a new D only.
    for register in listed + added:
        cell = new_cells[new_registers[register]]
        is_new = register in added
        register = net_name(new_registers[register]) if is_new else old_names[register]
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS or not is_new and pin != "D":
                continue
            if pin == "CLK":
                boundary.setdefault(net, ("clock", net))
                continue
            targets.append((register, pin, net))
            stack.append(net)
    while stack:
        net = stack.pop()
        if net in boundary or net in drivers and drivers[net][0] in copied:
            continue
        if net in ports:
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"cone_patch: net {net} has no driver")
        name, pin = drivers[net]
        cell = new_cells[name]
        if is_register(cell["master"]) or is_macro(cell["master"]):
            boundary[net] = ("register", old_names.get(base_name(name), net_name(name)), pin)
            continue
        copied.add(name)
        for input_pin, input_net in cell["pins"].items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)

    # New registers are built as cells too, under their base names
    with open(out_path, "w") as out:
        out.write("# Generated by flow/eco/cone_patch.py from the synthesized netlists.\n")
        out.write(f"# {len(copied)} cone cells, {len(added)} new registers, "
                  f"{len(listed)} changed registers, {len(boundary)} boundary nets\n")
        out.write("set eco_registers_new {\n")
        for register in added:
            cell = new_cells[new_registers[register]]
            out.write(f"  {{{{{net_name(new_registers[register])}}} {cell['master']} {{{pins_text(cell)}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers_changed {\n")
        for register in listed:
            out.write(f"  {{{old_names[register]}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for register, pin, net in sorted(targets):
            out.write(f"  {{{{{register}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(copied):
            cell = new_cells[name]
            out.write(f"  {{{{{net_name(name)}}} {cell['master']} {{{pins_text(cell)}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, where in sorted(boundary.items()):
            out.write(f"  {{{{{net}}} {' '.join('{' + part + '}' for part in where)}}}\n")
        out.write("}\n")
    print(f"cone_patch: {len(copied)} cone cells, {len(added)} new registers, "
          f"{len(listed)} changed registers, {len(boundary)} boundary nets")


def pins_text(cell):
    return " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))


if __name__ == "__main__":
    main()
