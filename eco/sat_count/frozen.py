"""Writes the parts of an ECO level's sign-off configuration that follow from the ECO's own lists.

In signoff/ddc_KIT_eco_sat_count.toml it rewrites, between the marker comments that it names, the released gates
that [frozen] excepts (the netlist stage's 5_1_eco_netlist.removed) and the nets_rerouted goal with its
derivation (the nets of the two route lists, 5_6_eco_fill.routed, plus the nets that went with the removed gates,
which the frozen check counts as rerouted). It is run by hand once the route stages have run and before the
sign-off run, so the goal is stated before the run that judges it:

    python3 eco/sat_count/frozen.py --config signoff/ddc_asap7_eco_sat_count.toml \
        --removed build/eco/sat_count/asap7/5_1_eco_netlist.removed --routed build/eco/sat_count/asap7/5_6_eco_fill.routed \
        --removed-nets N

N is the netlist stage's count of nets removed with their gates (5_1_eco_netlist.log, "nets removed with their
gates"). The script fails if a marker is missing or a list is empty.
"""
import argparse
import re
import sys

GATES_BEGIN = "  # released gates that drove only replaced cones (eco/sat_count/frozen.py, 5_1_eco_netlist.removed)\n"
GATES_END = "  # end of the released gates\n"
GOAL_BEGIN = "# nets_rerouted goal (eco/sat_count/frozen.py)\n"
GOAL_END = "# end of the nets_rerouted goal\n"


def replace_between(text, begin, end, body, path):
    start = text.find(begin)
    stop = text.find(end)
    if start < 0 or stop < start:
        sys.exit(f"frozen: {path} lacks the markers {begin.strip()!r} and {end.strip()!r}")
    return text[:start + len(begin)] + body + text[stop:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--removed-nets", type=int, required=True)
    args = parser.parse_args()

    gates = [line.strip() for line in open(args.removed) if line.strip()]
    routed = [line.strip() for line in open(args.routed) if line.strip()]
    if not gates or not routed:
        sys.exit("frozen: an empty list of removed gates or routed nets")
    if args.removed_nets < 0:
        sys.exit("frozen: a negative count of removed nets")

    lines = []
    line = " "
    for gate in gates:
        item = f' "{gate}",'
        if len(line) + len(item) > 116:
            lines.append(line.rstrip())
            line = " "
        line += item
    lines.append(line.rstrip())
    gates_body = "\n".join(lines) + "\n"

    total = len(routed) + args.removed_nets
    goal_body = (
        "# no released cell moves, and only the nets that the ECO's two route stages were given get new wires (the nets\n"
        "# whose pins the netlist stage and the two repairs changed, the released nets whose pin-layer wiring lay over a\n"
        f"# new cell or beside its pins, and the held nets that a route fault named: 5_6_eco_fill.routed, {len(routed):,}),\n"
        f"# besides the {args.removed_nets:,} nets that went with the removed gates, which the frozen check counts as rerouted\n"
        "[[goal]]\n"
        'figure = "cells_moved"\n'
        "max = 0\n"
        "\n"
        "[[goal]]\n"
        'figure = "nets_rerouted"\n'
        f"max = {total}\n"
    )

    text = open(args.config).read()
    text = replace_between(text, GATES_BEGIN, GATES_END, gates_body, args.config)
    text = replace_between(text, GOAL_BEGIN, GOAL_END, goal_body, args.config)
    if not re.search(r'^reason = """', text, re.M):
        sys.exit(f"frozen: {args.config} has no [frozen] reason")
    open(args.config, "w").write(text)
    print(f"frozen: {args.config}: {len(gates)} removed gates excepted, nets_rerouted at most {total} "
          f"({len(routed)} routed, {args.removed_nets} removed)")


if __name__ == "__main__":
    main()
