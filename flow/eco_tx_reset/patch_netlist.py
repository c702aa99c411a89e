#!/usr/bin/env python3
"""The released synthesis netlist with the ECO's cones applied, as the edit stage applies them to the layout.

Reads the cones that flow/eco_tx_reset/cones.py wrote (new cells, changed register pins, boundary signals),
adds the new cells to the released netlist, moves the changed registers' pins to the new nets, and removes
the cells of the old cones that then drive nothing. The result is the functional netlist of the ECO with
the released logic everywhere else, for the sign-off's equivalence check against the final layout.
"""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cones import INSTANCE, OUTPUT_PINS, PIN, REGISTER_PREFIXES, plain, register_name  # noqa: E402

ENTRY = re.compile(r"\{\{([^}]*)\}\s+(\S+)\s+(\S+)\s+\{(.*)\}\}\s*$")
PAIR = re.compile(r"(\S+)\s+\{([^}]*)\}")


def tcl_lists(text, name):
    body = text[text.index(f"set {name} {{") + len(name) + 6:]
    return [line.strip() for line in body[:body.index("\n}")].splitlines() if line.strip()]


def fields(line):
    """The items of one Tcl list line such as {{a} b {c} {}}."""
    return [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line[1:-1])]


def written(net):
    """A net as Verilog writes it: an escaped name ends with a space."""
    return net + " " if net.startswith("\\") else net


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="released synthesis netlist")
    parser.add_argument("--cones", required=True, help="Tcl file of flow/eco_tx_reset/cones.py")
    parser.add_argument("--out", required=True, help="netlist to write")
    args = parser.parse_args()

    text = open(args.released).read()
    cones = open(args.cones).read()

    # Nets keep their written form (an escaped name such as \\elastic_data[0] is not bit 0 of a bus)
    cells = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[plain(name)] = (master, {pin: net.strip() for pin, net in PIN.findall(pins + ",")})
        spans[plain(name)] = match.span()
    registers = {register_name(name): name for name, (master, _) in cells.items() if master.startswith(REGISTER_PREFIXES)}

    # Boundary signals: a released register's output net, or a port
    nets = {}
    for line in tcl_lists(cones, "eco_boundary"):
        net, kind, reference, pin = fields(line)
        if kind == "port":
            nets[net] = reference
        else:
            if reference not in registers:
                print(f"patch_netlist: no register {reference} in {args.released}", file=sys.stderr)
                return 1
            nets[net] = cells[registers[reference]][1][pin]

    # New cells, with the clock of the registers that they join
    added = []
    for line in tcl_lists(cones, "eco_cells"):
        name, master, kind, pins = ENTRY.match(line).groups()
        connections = [(pin, nets.get(net, net)) for pin, net in PAIR.findall(pins)]
        if kind == "register":
            connections.append(("CLK", "clk_core"))
        added.append((name, master, connections))

    # Changed registers: their pins move to the new nets, and the old cones are swept
    cut = []
    changed = {}
    for line in tcl_lists(cones, "eco_targets"):
        name, pin, net = fields(line)
        instance = registers[name]
        cut.append(cells[instance][1][pin])
        cells[instance][1][pin] = nets.get(net, net)
        changed[instance] = cells[instance]
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, set()).add(name)
    drivers = {net: name for name, (master, connections) in cells.items()
               for pin, net in connections.items() if pin in OUTPUT_PINS}
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M))
    removed = []
    pending = list(cut)
    while pending:
        net = pending.pop()
        if loads.get(net) or net.split("[")[0] in ports or net not in drivers:
            continue
        driver = drivers[net]
        master, connections = cells[driver]
        if master.startswith(REGISTER_PREFIXES) or any(loads.get(n) for p, n in connections.items() if p in OUTPUT_PINS):
            continue
        for pin, other in connections.items():
            if pin not in OUTPUT_PINS:
                loads.get(other, set()).discard(driver)
                pending.append(other)
        for pin, other in connections.items():
            if pin in OUTPUT_PINS:
                drivers.pop(other, None)
        removed.append(driver)
        del cells[driver]

    # Write: released text less the removed cells and with the changed registers, then the new wires and cells
    pieces = []
    position = 0
    for name, (start, end) in sorted(spans.items(), key=lambda item: item[1][0]):
        if name not in removed and name not in changed:
            continue
        pieces.append(text[position:start])
        position = end
        if name in changed:
            master, connections = changed[name]
            body = ",\n".join(f"    .{pin}({written(net)})" for pin, net in connections.items())
            pieces.append(f"  {master} {escape(name)} (\n{body}\n  );")
    tail = text[position:]
    end = tail.rindex("endmodule")
    new_nets = sorted({net for _, _, connections in added for _, net in connections if net.startswith("eco_")})
    extra = [f"  wire {net};" for net in new_nets]
    for name, master, connections in added:
        body = ",\n".join(f"    .{pin}({written(net)})" for pin, net in connections)
        extra.append(f"  {master} {escape(name)} (\n{body}\n  );")
    result = "".join(pieces) + tail[:end] + "\n".join(extra) + "\n" + tail[end:]
    header = f"// Generated by flow/eco_tx_reset/patch_netlist.py from {args.released} and {args.cones}; do not edit\n"
    open(args.out, "w").write(header + result)
    print(f"patch_netlist: {len(added)} cells added, {len(removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
