"""Cone copy of the patch: the cells that release 1.0's top lacks."""

import hashlib
import json
import re
import sys
from collections import Counter

netlists, status, out_path = sys.argv[1:4]


# Read a netlist: cells, port directions of each cell type, and bit drivers
def load(modules, name):
    top = modules[name]
    directions = {}
    for module_name, module in modules.items():
        directions[module_name] = {port: value["direction"] for port, value in module.get("ports", {}).items()}
    driver = {}
    loads = {}
    cells = top["cells"]
    for cell_name, cell in cells.items():
        pins = directions.get(cell["type"], {})
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if pins.get(pin) == "output":
                    driver[bit] = (cell_name, pin)
                elif pins.get(pin) == "input":
                    loads.setdefault(bit, []).append((cell_name, pin))
    ports = {}
    for port, value in top["ports"].items():
        for index, bit in enumerate(value["bits"]):
            port_bit = f"{port}[{index}]" if len(value["bits"]) > 1 else port
            ports[bit] = port_bit
            if value["direction"] == "input":
                driver[bit] = ("PORT", port_bit)
    return {"cells": cells, "directions": directions, "driver": driver, "loads": loads, "ports": ports}


def is_register(cell_type):
    return cell_type.startswith("DFF")


def is_boundary(cell_type):
    return is_register(cell_type) or cell_type == "grs_tile"


# Give every driven bit a structural signature, with registers, tiles and
# ports as named leaves and buffers passed through
def signatures(design):
    cells, directions, driver = design["cells"], design["directions"], design["driver"]
    memo = {}

    def signature(bit):
        if isinstance(bit, str):
            return "constant " + bit
        if bit in memo:
            return memo[bit]
        if bit not in driver:
            return "undriven"
        cell_name, pin = driver[bit]
        if cell_name == "PORT":
            text = "port " + pin
        elif is_boundary(cells[cell_name]["type"]):
            text = f"leaf {cell_name} {pin}"
        elif cells[cell_name]["type"].startswith("BUF"):
            text = signature(cells[cell_name]["connections"]["A"][0])
        else:
            cell = cells[cell_name]
            inputs = []
            for input_pin in sorted(cell["connections"]):
                if directions[cell["type"]].get(input_pin) == "input":
                    inputs.append(input_pin + "=" + ",".join(signature(b) for b in cell["connections"][input_pin]))
            text = hashlib.sha1(f"{cell['type']}.{pin}({';'.join(inputs)})".encode()).hexdigest()
        memo[bit] = text
        return text

    for bit in list(driver):
        signature(bit)
    return memo


def base_function(master):
    match = re.match(r"^([A-Z]+[0-9]*)x", master)
    return match.group(1) if match else master


modules = json.load(open(netlists))["modules"]
gold = load(modules, "gold")
gate = load(modules, "gate")
gold_signatures = signatures(gold)
gate_signatures = signatures(gate)
gold_by_signature = {}
for bit, text in gold_signatures.items():
    if bit in gold["driver"] and gold["driver"][bit][0] != "PORT":
        gold_by_signature.setdefault(text, bit)

# Find the changed registers in the proof's report
changed = []
for line in open(status):
    match = re.search(r"Unproven \$equiv \S+ \\(\S+)\.D_gold", line)
    if match:
        changed.append(match.group(1))
    elif "Unproven" in line:
        sys.exit(f"cone: unproven point that is not a register input: {line.strip()}")
if not any("Of those cells" in line for line in open(status)):
    sys.exit("cone: no proof summary in " + status)
cells = gate["cells"]
for name in changed:
    if name not in cells or not is_register(cells[name]["type"]):
        sys.exit(f"cone: changed point {name} is no register of the patch")
added = sorted(name for name, cell in cells.items() if is_register(cell["type"]) and name not in gold["cells"])
print(f"cone: {len(changed)} registers changed, {len(added)} added")

# Tile pins whose driver differs, buffers passed through
def source(design, bit):
    while True:
        if isinstance(bit, str) or bit not in design["driver"]:
            return str(bit)
        cell_name, pin = design["driver"][bit]
        if cell_name == "PORT":
            return "port " + pin
        cell = design["cells"][cell_name]
        if cell["type"].startswith("BUF"):
            bit = cell["connections"]["A"][0]
            continue
        if is_boundary(cell["type"]):
            return f"{cell_name} {pin}"
        return gate_signatures.get(bit, "") if design is gate else gold_signatures.get(bit, "")

tile_pins = []
for name, cell in cells.items():
    if cell["type"] != "grs_tile":
        continue
    for pin, bits in cell["connections"].items():
        if gate["directions"]["grs_tile"].get(pin) != "input":
            continue
        gold_bits = gold["cells"][name]["connections"][pin]
        for index, bit in enumerate(bits):
            if source(gate, bit) != source(gold, gold_bits[index]):
                tile_pins.append((name, f"{pin}[{index}]", bit, gold_bits[index]))
print(f"cone: {len(tile_pins)} tile pins with a new driver: {sorted(set(p[1].split('[')[0] for p in tile_pins))}")

# Walk the cones back to registers, ports and nets that release 1.0 has.
# Buffers are not copied: the repair after placement buffers the new nets
# for their own length.
starts = []
for name in changed:
    starts += cells[name]["connections"]["D"]
for name in added:
    starts += cells[name]["connections"]["D"]
for pin in tile_pins:
    starts.append(pin[2])
copied = []
seen = set()
stack = list(starts)
while stack:
    bit = stack.pop()
    if isinstance(bit, str) or bit not in gate["driver"]:
        continue
    cell_name, pin = gate["driver"][bit]
    if cell_name == "PORT" or is_boundary(cells[cell_name]["type"]):
        continue
    if gate_signatures[bit] in gold_by_signature:
        continue
    if cells[cell_name]["type"].startswith("BUF"):
        stack.append(cells[cell_name]["connections"]["A"][0])
        continue
    if cell_name in seen:
        continue
    seen.add(cell_name)
    copied.append(cell_name)
    cell = cells[cell_name]
    for input_pin, bits in cell["connections"].items():
        if gate["directions"][cell["type"]].get(input_pin) == "input":
            stack.extend(bits)
copied.sort()


# Name what a bit connects to in release 1.0's database
new_nets = {}
def reference(bit):
    if isinstance(bit, str):
        sys.exit(f"cone: constant {bit} in the copied cone")
    driver = gate["driver"].get(bit)
    if driver is None:
        sys.exit("cone: undriven bit in the copied cone")
    cell_name, pin = driver
    if cell_name != "PORT" and cells[cell_name]["type"].startswith("BUF") and gate_signatures[bit] not in gold_by_signature:
        return reference(cells[cell_name]["connections"]["A"][0])
    if cell_name == "PORT":
        gold_loads = [load for load in gold["loads"].get(next(b for b, p in gold["ports"].items() if p == pin), [])]
        for load_cell, load_pin in gold_loads:
            if gold["cells"][load_cell]["type"] == "grs_tile":
                return ["tile_pin", load_cell, load_pin + port_index(pin, load_cell, load_pin)]
        return ["port", pin]
    if cell_name in seen or cell_name in added:
        return ["new", new_nets.setdefault(bit, f"link_mask_eco_net{len(new_nets)}")]
    if is_register(cells[cell_name]["type"]):
        return ["pin", cell_name, pin]
    gold_bit = gold_by_signature[gate_signatures[bit]]
    gold_cell, gold_pin = gold["driver"][gold_bit]
    if is_boundary(gold["cells"][gold_cell]["type"]):
        return ["pin", gold_cell, gold_pin]
    return ["pin", gold_cell, gold_pin, base_function(gold["cells"][gold_cell]["type"])]


def port_index(port_bit, load_cell, load_pin):
    port_number = next(b for b, p in gold["ports"].items() if p == port_bit)
    bits = gold["cells"][load_cell]["connections"][load_pin]
    return f"[{bits.index(port_number)}]" if len(bits) > 1 else ""


def tcl(items):
    return "{" + " ".join(tcl(i) if isinstance(i, list) else "{" + str(i) + "}" for i in items) + "}"


lines = ["# Cells of the patch's synthesis that release 1.0's top lacks,", "# written by flow/link_mask/cone.py", ""]
entries = []
for name in copied:
    cell = cells[name]
    pins = []
    for pin, bits in sorted(cell["connections"].items()):
        pins.append([pin, reference(bits[0]) if gate["directions"][cell["type"]].get(pin) == "input"
                     else ["new", new_nets.setdefault(bits[0], f"link_mask_eco_net{len(new_nets)}")]])
    entries.append([f"link_mask_eco_{len(entries)}", cell["type"], pins])
lines.append("set link_mask_cells " + tcl(entries))
# Find the clock of a new register at its clock multiplexer
def clock_of(name):
    bit = cells[name]["connections"]["CLK"][0]
    for step in range(40):
        cell_name, pin = gate["driver"].get(bit, ("", ""))
        if cell_name.startswith("u_clk_mux."):
            return "clk"
        if cell_name.startswith("u_axi_clk_mux."):
            return "axi_clk"
        if cell_name in ("", "PORT") or not cells[cell_name]["type"].startswith(("BUF", "INV")):
            break
        bit = cells[cell_name]["connections"]["A"][0]
    sys.exit(f"cone: no clock multiplexer above {name}")


flops = []
for name in added:
    cell = cells[name]
    flops.append([name, cell["type"], reference(cell["connections"]["D"][0]),
                  ["new", new_nets.setdefault(cell["connections"]["QN"][0], f"link_mask_eco_net{len(new_nets)}")],
                  clock_of(name)])
lines.append("set link_mask_flops " + tcl(flops))
endpoints = []
for name in changed:
    endpoints.append([name, "D", reference(cells[name]["connections"]["D"][0])])
for tile, pin, bit, gold_bit in tile_pins:
    endpoints.append([tile, pin, reference(bit)])
lines.append("set link_mask_endpoints " + tcl(endpoints))
open(out_path, "w").write("\n".join(lines) + "\n")
counts = Counter(cells[name]["type"] for name in copied)
print(f"cone: {len(copied)} logic cells copied, {len(added)} registers added, {len(endpoints)} endpoints rewired")
print("cone: " + ", ".join(f"{t} {n}" for t, n in counts.most_common()))
