import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
NUMBERED = re.compile(r"^_\d+_$")
TIE = {"sg13g2_tiehi": "hi", "sg13g2_tielo": "lo"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK"}

# The kept nets of the APB slave and the flops of the core mask, by their
# names in the synthesized netlist
KEPT = ["line_enable_write", "line_enable_ready", "line_enable_error"] + \
       [f"line_enable_read[{i}]" for i in range(4)]
MASK = re.compile(r"^line_mask\[([0-3])\]\$_DFFE?_P(N|P)([01])")

# Masked word bits and the line of each field, 24 bits a field from bit 0
FIELD_LINES = [0, 0, 1, 0, 1, 2, 0, 1, 2, 3]


def read_netlist(path):
    """Cells, their pin nets and the ports of a flat gate-level Verilog module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    name = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    ports = {}
    for direction, bus, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for port in names.split(","):
            port = port.strip()
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|thp_\w+)\s+" + name + r"\s*\((.*?)\);", re.M | re.S)
    for master, instance, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)\s*(?:,|$)", body):
            pins[pin] = clean(net)
        cells[clean(instance)] = {"master": master, "pins": pins}
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{path}: assign statements are not read")
    return cells, ports


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def output_drivers(cells):
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def base(name):
    return re.sub(r"\$_\w+_$", "", name)


def short(name):
    """A net or cell name of the copy, from its name in the synthesized netlist."""
    name = re.sub(r"^u_\w+\.", "", name)
    name = re.sub(r"[^\w\[\]]", "_", name).strip("_")
    return "eco_" + name


def main():
    parser = argparse.ArgumentParser(description="cones of the ECO's new registers and kept nets")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, ports = read_netlist(args.synth)
    start_cells, _ = read_netlist(args.start)
    # A register keeps the name of the net that it drives, and the suffix
    # names only the flop type that synthesis inferred, which can change.
    start_registers = {base(name): name for name, cell in start_cells.items() if SEQUENTIAL.match(cell["master"])}

    drivers = output_drivers(cells)
    start_drivers = output_drivers(start_cells)

    def start_source(net):
        while net in start_drivers:
            name, pin = start_drivers[net]
            if not BUFFER.match(start_cells[name]["master"]):
                return name, pin
            net = start_cells[name]["pins"]["A"]
        return None

    # NEW REGISTERS
    # A register that only the netlist's naming has moved (a pipeline stage now
    # named after the port of a new submodule that it feeds) is paired with the
    # start register that has lost its name and takes the same input.
    candidates = [name for name, cell in cells.items()
                  if SEQUENTIAL.match(cell["master"]) and base(name) not in start_registers]
    missing = sorted(set(start_registers) - {base(name) for name, cell in cells.items()
                                             if SEQUENTIAL.match(cell["master"])})
    renamed = {}
    for name in candidates:
        source = drivers.get(cells[name]["pins"].get("D"))
        if source is None or not SEQUENTIAL.match(cells[source[0]]["master"]) or base(source[0]) not in start_registers:
            continue
        matches = [start_registers[lost] for lost in missing
                   if start_source(start_cells[start_registers[lost]]["pins"].get("D"))
                   == (start_registers[base(source[0])], source[1])]
        if len(matches) == 1:
            renamed[name] = matches[0]
            print(f"cones: {name} is the start register {matches[0]}")
    registers = sorted(name for name in candidates if name not in renamed)
    missing = [lost for lost in missing if start_registers[lost] not in renamed.values()]
    start_nets = {net for cell in start_cells.values() for net in cell["pins"].values()}

    # Fan-in of a net reaches a new register
    new_fanin = {}

    def reaches_new(net):
        if net not in new_fanin:
            new_fanin[net] = False
            if net in drivers:
                name, pin = drivers[net]
                cell = cells[name]
                if name in registers:
                    new_fanin[net] = True
                elif not SEQUENTIAL.match(cell["master"]):
                    new_fanin[net] = any(reaches_new(other) for other_pin, other in cell["pins"].items()
                                         if other_pin not in OUTPUT_PINS)
        return new_fanin[net]

    # CONES
    # Buffers are passed through, so a cone ends on the register or port
    # behind them, and each gate is copied once however many cones reach it.
    # A named net that the start also has, and whose fan-in holds no new
    # register, is the start's net (the reset bypass, the APB decode).
    copied = {}
    leaves = {}

    def reference(net):
        while True:
            if net in ("1'h0", "1'b0"):
                return ["tie", "lo"]
            if net in ("1'h1", "1'b1"):
                return ["tie", "hi"]
            if net in ports and ports[net] == "input":
                leaves[net] = "port"
                return ["port", net]
            if net not in drivers:
                sys.exit(f"net {net} has no driver")
            if not NUMBERED.match(net) and net in start_nets and not reaches_new(net):
                leaves[net] = "net"
                return ["start", net]
            name, pin = drivers[net]
            cell = cells[name]
            if cell["master"] in TIE:
                return ["tie", TIE[cell["master"]]]
            if BUFFER.match(cell["master"]):
                net = cell["pins"]["A"]
                continue
            if SEQUENTIAL.match(cell["master"]):
                if name in renamed:
                    leaves[name] = "register"
                    return ["register", renamed[name], pin]
                if base(name) in start_registers:
                    leaves[name] = "register"
                    return ["register", start_registers[base(name)], pin]
                if name not in registers:
                    sys.exit(f"net {net} comes from {name} ({cell['master']}), neither new nor in the start")
                return ["net", short(net)]
            if cell["master"].startswith(("RM_", "thp_")):
                sys.exit(f"net {net} comes from the macro {name}")
            if name not in copied:
                copied[name] = None
                pins = {}
                for cell_pin, cell_net in cell["pins"].items():
                    pins[cell_pin] = ["net", short(cell_net)] if cell_pin in OUTPUT_PINS else reference(cell_net)
                copied[name] = {"name": short(name), "master": cell["master"], "pins": pins}
            return ["net", short(net)]

    new_registers = []
    for name in registers:
        cell = cells[name]
        clock = cell["pins"]["CLK"]
        if clock not in ("clk", "pclk"):
            sys.exit(f"new register {name} is clocked by {clock}, not by a clock port")
        pins = {}
        for pin, net in cell["pins"].items():
            if pin in CLOCK_PINS:
                continue
            pins[pin] = ["net", short(net)] if pin in OUTPUT_PINS else reference(net)
        new_registers.append({"name": name, "master": cell["master"], "clock": clock, "pins": pins})

    kept = {}
    for kept_name in KEPT:
        found = [net for net in drivers if net.endswith("." + kept_name) or net == kept_name]
        if len(found) != 1:
            sys.exit(f"kept net {kept_name}: {len(found)} nets in {args.synth}")
        kept[kept_name] = reference(found[0])

    # MASK
    # A mask flop that resets to 1 is mapped onto a flop with a low reset,
    # which then holds the inverted mask bit.
    mask = {}
    for register in new_registers:
        match = MASK.match(register["name"])
        if match:
            mask[match.group(1)] = {"net": register["pins"]["Q"][1], "inverted": match.group(3) == "1"}
    if sorted(mask) != ["0", "1", "2", "3"]:
        sys.exit(f"mask flops found for lines {sorted(mask)}")

    # Each masked flop of the synthesized netlist must see the mask bit of its field.
    mask_registers = {register["name"]: line for register in new_registers
                      for line in [MASK.match(register["name"])] if line}
    for bit in range(240):
        name = f"disp_coef[{bit}]$_DFF_P_"
        seen = set()
        todo = [cells[name]["pins"]["D"]]
        while todo:
            net = todo.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            driver, _ = drivers[net]
            if driver in mask_registers:
                if int(mask_registers[driver].group(1)) != FIELD_LINES[bit // 24]:
                    sys.exit(f"{name} is masked by {driver}")
                break
            if not SEQUENTIAL.match(cells[driver]["master"]):
                todo.extend(net for pin, net in cells[driver]["pins"].items() if pin not in OUTPUT_PINS)
        else:
            sys.exit(f"{name} sees no mask bit")

    result = {
        "registers": new_registers,
        "cells": [cell for cell in copied.values()],
        "kept": kept,
        "mask": mask,
        "boundary": sorted(leaves),
        "missing": missing,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"cones: {len(new_registers)} new registers, {len(copied)} gates, "
          f"{len(leaves)} boundary registers and ports, {len(missing)} start registers not in the netlist")


if __name__ == "__main__":
    main()
