"""Released logic that the patched cones can use in place of copies of their own gates.

A net inside the fan-in cone of a changed or added register may compute the same function, of the same registers
and ports, as a net of the released netlist. Such a net is a cut point: the cone copy stops there and takes the
released net, so that the released gates and wires serve it and only the logic that the change needs is new.
Candidates are found by random simulation of both netlists with shared leaf values, and each pair is kept only
where ABC's cec proves the two functions equal; a pair that cec cannot prove is left out and its gates are copied.

Output lines: "reuse NEW_NET RELEASED_GATE PIN", the proved released driver (a gate before a buffer), for
make eco-netlist's edit.py.
"""
import argparse
import random
import sys

from changed import Cones, prove
from netlist import Graph, Netlist, flow_settings, read_liberty, tcl_list


def cone_nets(cones, roots):
    """Every net that is not a leaf in the fan-in cones of the given nets."""
    found = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in found or cones.leaf(net) is not None:
            continue
        found.add(net)
        inst, pin = cones.graph.driver[net]
        stack.extend(source for name, source in inst.pins.items() if name != pin)
    return found


def is_buffer(graph, inst, pin):
    cell = graph.cells[inst.master]
    inputs = [name for name in inst.pins if name != pin]
    return len(inputs) == 1 and cell.functions.get(pin) == inputs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--released", required=True, help="the released synthesized netlist")
    parser.add_argument("--changed", required=True, help="the patched synthesized netlist")
    parser.add_argument("--registers", required=True, help="make eco-netlist's list of changed registers")
    parser.add_argument("--scope", default="u_control.", help="released registers whose cones are searched")
    parser.add_argument("--out", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--limit", type=int, default=600)
    args = parser.parse_args()

    random.seed(2)
    settings = flow_settings(args.kit, ["liberty(slow)"])
    cells = read_liberty(tcl_list(settings["liberty(slow)"]))
    old = Graph(Netlist(args.released), cells)
    new = Graph(Netlist(args.changed), cells)
    functions = {}
    old_cones = Cones(old, functions)
    new_cones = Cones(new, functions)
    new_cones.table = old_cones.table

    targets = []
    for line in open(args.registers):
        fields = line.split()
        if fields[0] == "renamed":
            new_cones.register_name[fields[1]] = fields[2]
        elif fields[0] == "added":
            inst = new.netlist.instances[fields[1]]
            targets.extend(inst.pins[pin] for pin in new.state_pins(inst))
        elif fields[0] == "changed":
            inst = new.netlist.instances[fields[1]]
            targets.extend(inst.pins[pin] for pin in fields[2].split(","))
    if not targets:
        sys.exit("reuse: no changed or added register in " + args.registers)

    # released nets in the cones of the registers in scope, by their simulated values
    roots = []
    for inst in old.netlist.instances.values():
        if inst.name.startswith(args.scope) and (old.is_register(inst) or old.is_clock_gate(inst)):
            roots.extend(inst.pins[pin] for pin in old.state_pins(inst))
    old_nets = cone_nets(old_cones, roots)
    new_nets = cone_nets(new_cones, targets)
    mask = (1 << args.patterns) - 1
    leaf_values = {}
    old_memo = {}
    new_memo = {}
    by_value = {}
    for net in sorted(old_nets):
        value = old_cones.simulate(net, leaf_values, mask, old_memo)
        if value in (0, mask):
            continue
        by_value.setdefault(value, []).append(net)

    candidates = {}
    for net in sorted(new_nets):
        value = new_cones.simulate(net, leaf_values, mask, new_memo)
        if value in (0, mask) or value not in by_value:
            continue
        drivers = sorted(by_value[value], key=lambda other: (is_buffer(old, *old.driver[other]), other))
        candidates[net] = drivers

    # each pair is proved by cec with the released net that comes first; pairs that fail are left out
    pairs = {f"r:{index}": (candidates[net][0], net) for index, net in enumerate(sorted(candidates))}
    unproved = set(prove(old_cones, new_cones, pairs, args.folder, args.limit)) if pairs else set()
    proved = {pairs[point][1] for point in pairs if point not in unproved}

    with open(args.out, "w") as handle:
        for net in sorted(proved):
            inst, pin = old.driver[candidates[net][0]]
            handle.write(f"reuse {net} {inst.name} {pin}\n")
    print(f"reuse: {len(new_nets)} nets in the changed cones, {len(old_nets)} released nets searched, "
          f"{len(candidates)} equal in simulation, {len(proved)} proved equal by cec, {len(unproved)} not proved")


if __name__ == "__main__":
    main()
