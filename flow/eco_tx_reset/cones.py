#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO changes or adds, from the resynthesised netlist.

Writes a Tcl file for flow/eco_tx_reset/edit.tcl: the new cells with their connections, the pins of the
released registers that take a new net, and the signals where a cone meets the released design (a register
output, named by the register, or a port).
"""
import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
REGISTER_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def register_name(instance):
    """The register's name without the suffix that synthesis appends ($_DFF_P_ and the like)."""
    return instance.split("$", 1)[0]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:] if "module" in text else text
    ports = {}
    for match in PORT.finditer(text):
        direction, msb, lsb, name = match.groups()
        name = plain(name)
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in PIN.findall(pins + ",")}
        cells[plain(name)] = (master, connections)
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist synthesised from the patched RTL")
    parser.add_argument("--released", required=True, help="released netlist, for its register names")
    parser.add_argument("--changed", action="append", default=[], help="released registers whose next state changes")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    _, released_cells = read_netlist(args.released)
    released_registers = {register_name(name) for name, (master, _) in released_cells.items()
                          if master.startswith(REGISTER_PREFIXES)}

    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    registers = {name for name, (master, _) in cells.items() if master.startswith(REGISTER_PREFIXES)}
    # Registers that synthesis left unnamed (_12345_) are numbered anew in every run: none of them is new
    new_registers = sorted(name for name in registers
                           if not name.startswith("_") and register_name(name) not in released_registers)
    changed = sorted(name for name in registers
                     if any(fnmatch.fnmatchcase(register_name(name), pattern) for pattern in args.changed))
    missing = [pattern for pattern in args.changed
               if not any(fnmatch.fnmatchcase(register_name(name), pattern) for name in registers)]
    if missing:
        print(f"cones: no register matches {', '.join(missing)}", file=sys.stderr)
        return 1
    if not new_registers and not changed:
        print("cones: nothing to change", file=sys.stderr)
        return 1

    # Walk back from every data and reset pin of the targets through combinational cells
    cone_cells = set(new_registers)
    boundary = {}
    pending = []
    for name in new_registers + changed:
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            driver, pin = drivers[net]
            master, connections = cells[driver]
            if master.startswith(REGISTER_PREFIXES):
                if driver.startswith("_"):
                    print(f"cones: the cone reaches the unnamed register {driver}", file=sys.stderr)
                    return 1
                if driver not in new_registers:
                    boundary[net] = ("register", register_name(driver), pin)
                continue
            cone_cells.add(driver)
            pending.extend(n for p, n in connections.items() if p not in OUTPUT_PINS)
        elif ports.get(net) == "input":
            boundary[net] = ("port", net, "")
        else:
            print(f"cones: net {net} has no driver", file=sys.stderr)
            return 1

    # Nets inside the cones get new names; boundary nets are found in the released design
    def new_net(net):
        return net if net in boundary else args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    lines = ["# Generated by flow/eco_tx_reset/cones.py from " + args.netlist + "; do not edit", ""]
    lines.append("set eco_boundary {")
    for net, (kind, reference, pin) in sorted(boundary.items()):
        lines.append(f"  {{{{{net}}} {kind} {{{reference}}} {{{pin}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    count = 0
    for name in sorted(cone_cells):
        master, connections = cells[name]
        if name in new_registers:
            cell_name = name
            kind = "register"
        else:
            count += 1
            cell_name = f"{args.prefix}{count}"
            kind = "logic"
        pins = " ".join(f"{pin} {{{new_net(net)}}}" for pin, net in sorted(connections.items()) if pin != "CLK")
        lines.append(f"  {{{{{cell_name}}} {master} {kind} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_targets {")
    for name in changed:
        master, connections = cells[name]
        for pin, net in sorted(connections.items()):
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            lines.append(f"  {{{{{register_name(name)}}} {pin} {{{new_net(net)}}}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"cones: {len(new_registers)} new registers, {len(changed)} changed, {count} logic cells, "
          f"{len(boundary)} boundary signals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
