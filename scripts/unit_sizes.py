#!/usr/bin/env python3
# Standard cells and registers per unit of a synthesized netlist, as a table for doc/spec.rst
#
#   python3 scripts/unit_sizes.py build/eddy_dfs/1_synth.v

import argparse
import collections
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

# Units in the order of the specification's size table, with the planned cells
# and the instance paths that they own. The last unit takes everything else.
UNITS = [
    ("operand register file", 16000, ["u_engine.u_operand_rf."]),
    ("complex multiplier and subtract", 7000, ["u_engine.u_cmul."]),
    ("lag lanes (3)", 12000, ["u_engine.g_lane["]),
    ("envelope unit", 6000, ["u_envelope."]),
    ("energy accumulators", 2500, ["u_engine.u_energy."]),
    ("SRAM control, pin registers and their hold cells", 4500, ["u_tone_buffer.", "u_channel_store."]),
    ("mapper", 1000, ["u_mapper."]),
    ("streams, symbol control, registers and crossings", 2500, [""]),
]

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")


def unit_of(path):
    best = None
    for index, (_, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            if path.startswith(prefix) and (best is None or len(prefix) > best[0]):
                best = (len(prefix), index)
    return best[1]


# Pin directions from Liberty

def pin_directions():
    directions = collections.defaultdict(dict)
    files = glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    files.append(os.path.join(LIB_DIR, "fakeram_256x128.lib"))
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        pin = None
        with opener(name, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


# Register owners from the RTL
# A flop's name is often a net of an upper level (lag_sums, u_engine.read_data),
# so we read the owner from the RTL. read_slang names each register cell after
# the variable that it drives, with its full instance path.

def register_owners():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = " ".join(os.path.join(ROOT, name) for name in design["files"])
    libraries = [os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
                 os.path.join(LIB_DIR, "fakeram_256x128.lib")]
    with tempfile.TemporaryDirectory() as folder:
        result = os.path.join(folder, "rtl.json")
        # Memories are mapped to flops as in synthesis, so that their words get the same names.
        script = "; ".join(
            [f"read_liberty -lib -overwrite {lib}" for lib in libraries]
            + [f"read_slang -D SYNTHESIS --ignore-assertions --top {design['top']} {files}",
               f"hierarchy -check -top {design['top']}",
               "proc", "flatten", "memory_collect", "memory_map",
               "setattr -set keep 1 t:$dff t:$adff t:$aldff", "opt_expr", "opt_clean", "opt_expr", "opt_clean",
               f"write_json {result}"])
        subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=ROOT)
        module = json.load(open(result))["modules"][design["top"]]

    owner_of_bit = {}
    for name, cell in module["cells"].items():
        if not cell["type"].startswith(("$dff", "$adff", "$aldff", "$sdff", "$dffe")):
            continue
        match = re.match(r"\$driver\$(.+)$|\$memory\\(.+)\$\d+$", name)
        if not match:
            sys.exit(f"unit_sizes: register {name} has no owner in its name")
        owner = match.group(1) or match.group(2)
        for bit in cell["connections"]["Q"]:
            owner_of_bit[bit] = owner

    owners = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if bit in owner_of_bit:
                position = offset + (width - 1 - index if net.get("upto") else index)
                owners.setdefault(f"{name}[{position}]", owner_of_bit[bit])
                if width == 1:
                    owners.setdefault(name, owner_of_bit[bit])
    return owners


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\[\d+(?::\d+)?\]|[(){},;.=]")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    widths = {}
    outputs = []
    cells = []
    aliases = []
    position = 0

    def name_at(index):
        token = tokens[index]
        return token[1:] if token.startswith("\\") else token

    def signal(index):
        # one operand: a net, a bit of a net, a constant or a concatenation
        bits = []
        if tokens[index] == "{":
            index += 1
            while tokens[index] != "}":
                part, index = signal(index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        token = tokens[index]
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [None] * width, index + 1
        name = name_at(index)
        index += 1
        if index < len(tokens) and tokens[index].startswith("["):
            select = tokens[index][1:-1]
            index += 1
            if ":" in select:
                high, low = (int(value) for value in select.split(":"))
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
            return [f"{name}[{select}]"], index
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position].startswith("["):
                high, low = (int(value) for value in tokens[position][1:-1].split(":"))
                width = (high, low)
                position += 1
            name = name_at(position)
            widths[name] = width
            if token == "output":
                if width:
                    step = -1 if width[0] >= width[1] else 1
                    outputs.extend(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
                else:
                    outputs.append(name)
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "assign":
            left, position = signal(position + 1)
            right, position = signal(position + 1)
            aliases.extend(zip(left, right))
            position += 1
        elif token in ("module", "endmodule"):
            while token == "module" and tokens[position] != ";":
                position += 1
            position += 1
        elif position + 2 < len(tokens) and tokens[position + 2] == "(":
            cell_type = token
            name = name_at(position + 1)
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    bits, position = signal(position + 3) if tokens[position + 3] != ")" else ([], position + 3)
                    pins[pin] = bits
                    position += 1
                elif tokens[position] == ",":
                    position += 1
            cells.append((cell_type, name, pins))
            position += 2
        else:
            position += 1
    return cells, outputs, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    directions = pin_directions()
    owners = register_owners()
    cells, outputs, aliases = read_netlist(arguments.netlist)

    # Nets joined by assign statements
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None and root(left) != root(right):
            parent[root(left)] = root(right)

    # Kinds and units of the cells
    unit = {}
    flops = collections.Counter()
    cell_count = collections.Counter()
    unowned = []
    drivers = {}
    readers = collections.defaultdict(list)
    for index, (cell_type, name, pins) in enumerate(cells):
        known = directions.get(cell_type)
        if known is None:
            sys.exit(f"unit_sizes: no Liberty cell {cell_type}")
        if cell_type.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            register = re.sub(r"_reg$", "", name)
            if register not in owners:
                unowned.append(register)
            unit[index] = unit_of(owners.get(register, register))
            flops[unit[index]] += 1
        elif cell_type.startswith(("ICG", "fakeram")):
            unit[index] = unit_of(name)
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if known.get(pin) == "output":
                    drivers[root(bit)] = index
                else:
                    readers[root(bit)].append(index)

    # A flop that synthesis named after a net of its own logic (the low bit of a
    # negated product, say) goes by the instance path in that name.
    if unowned:
        print(f"note: {len(unowned)} flops counted by the path of their own names: {', '.join(unowned)}", file=sys.stderr)

    # Logic units
    # abc leaves logic cells without hierarchy. Each one takes the unit of the
    # nearest cell that it feeds, one level at a time, and the most common unit
    # when several are equally near. Outputs count as the last unit.
    sinks = collections.defaultdict(list)
    for net, index in drivers.items():
        for reader in readers.get(net, []):
            sinks[index].append(reader)
    output_roots = {root(bit) for bit in outputs}
    last_unit = len(UNITS) - 1
    pending = {index for index in range(len(cells)) if index not in unit}
    while pending:
        settled = {}
        for index in pending:
            votes = collections.Counter(unit[reader] for reader in sinks[index] if reader in unit)
            for pin, bits in cells[index][2].items():
                if directions[cells[index][0]].get(pin) == "output":
                    votes.update(last_unit for bit in bits if bit is not None and root(bit) in output_roots)
            if votes:
                top = max(votes.values())
                settled[index] = min(choice for choice, count in votes.items() if count == top)
        if not settled:
            sys.exit(f"unit_sizes: {len(pending)} logic cells reach no flop, gate, macro or output")
        unit.update(settled)
        pending -= settled.keys()

    for index, (cell_type, _, _) in enumerate(cells):
        if not cell_type.startswith("fakeram"):
            cell_count[unit[index]] += 1

    # Table
    rule = f"{'=' * 49}  {'=' * 7}  {'=' * 11}  {'=' * 9}"
    print(rule)
    print(f"{'unit':49s}  {'planned':7s}  {'synthesized':11s}  registers")
    print(rule)
    for index, (name, planned, _) in enumerate(UNITS):
        print(f"{name:49s}  {planned:<7,d}  {cell_count[index]:<11,d}  {flops[index]:,d}")
    print(f"{'total':49s}  {sum(row[1] for row in UNITS):<7,d}  {sum(cell_count.values()):<11,d}  {sum(flops.values()):,d}")
    print(rule)


if __name__ == "__main__":
    main()
