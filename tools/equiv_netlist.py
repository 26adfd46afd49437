#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py : netlist copy for the equivalence check
# ============================================================================
"""Usage: equiv_netlist.py NETLIST COPY [--remove-port NAME].. [--names-from SYNTH] [--damage FROM=TO]"""

import argparse
import re
import sys
from pathlib import Path


def remove_port(text, name):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("equiv_netlist: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        sys.exit(f"equiv_netlist: no port {name}")
    ports.remove(name)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # The port stays as a net, so that the cells that drove it keep a load.
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {name};", text, count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: no output declaration of {name}")
    return text


def plain_name(name):
    return re.sub(r"[\[\].$]", "_", name)


def cell_names(path):
    return re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", path.read_text(), re.M)


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def restore_names(text, synthesized, earlier):
    synth_names = cell_names(synthesized)
    originals = {}
    for name in synth_names:
        originals.setdefault(plain_name(name), []).append(name)
    originals = {plain: names[0] for plain, names in originals.items()
                 if len(names) == 1 and names[0] != plain}

    # A layout that an ECO changed keeps the register names of the earlier
    # synthesis, whose cell tags can differ. Those take the name that the
    # later synthesis gives the same register.
    by_base = {}
    for name in synth_names:
        by_base.setdefault(base_name(name), []).append(name)
    for path in earlier:
        for name in cell_names(path):
            later = by_base.get(base_name(name), [])
            if base_name(name) != name and len(later) == 1:
                originals.setdefault(plain_name(name), later[0])

    restored = 0

    def restore(match):
        nonlocal restored
        original = originals.get(match.group(3))
        if original is None:
            return match.group(0)
        restored += 1
        return f"{match.group(1)}{match.group(2)} \\{original} ("

    text = re.sub(r"^(\s*)(\w+)\s+(\w+)\s*\(", restore, text, flags=re.M)
    print(f"equiv_netlist: {restored} instance names restored")
    return text


def damage(text, change):
    old, new = change.split("=")
    instance = re.compile(rf"^(\s*){re.escape(old)}(\s+\S+\s*\()", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"equiv_netlist: no instance of {old}")
    name = match.group(2).strip(" (")
    print(f"equiv_netlist: {name} changed from {old} to {new}")
    return text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--names-from", type=Path)
    parser.add_argument("--names-earlier", type=Path, action="append", default=[])
    parser.add_argument("--damage")
    options = parser.parse_args()

    text = options.netlist.read_text()
    for name in options.remove_port:
        text = remove_port(text, name)

    # Fill, tap and decap cells have no pins and no Liberty model
    text, count = re.subn(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    print(f"equiv_netlist: {count} cells without pins left out")

    # The layout flow writes register names without brackets, dots and dollar
    # signs. Their synthesized names are put back, because the check pairs
    # registers by name.
    if options.names_from:
        text = restore_names(text, options.names_from, options.names_earlier)

    if options.damage:
        text = damage(text, options.damage)

    options.copy.parent.mkdir(parents=True, exist_ok=True)
    options.copy.write_text(text)


if __name__ == "__main__":
    main()
