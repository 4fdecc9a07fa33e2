import argparse
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Graph, Netlist, flow_settings, read_liberty, tcl_list  # noqa: E402

PREFIX = "eco_sat_count"


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}" if any(char in text for char in " \t\\$[]{}\";") else text


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def pin_set(net):
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    pins.update(("PIN", bterm.getName()) for bterm in net.getBTerms())
    return frozenset(pins)


def signal_inputs(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--reuse", required=True, help="reuse.py's released nets that the cones may take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = flow_settings(args.kit, ["liberty(slow)", "scan_pins", "tie_high", "tie_low", "tie_fanout",
                                        "max_fanout", "scan_chains"])
    scan_pins = dict(zip(*[iter(tcl_list(settings["scan_pins"]))] * 2))
    tie_fanout = int(settings["tie_fanout"])
    max_fanout = int(settings["max_fanout"])
    chain_count = int(settings["scan_chains"])
    ties = {1: tcl_list(settings["tie_high"]), 0: tcl_list(settings["tie_low"])}
    cells = read_liberty(tcl_list(settings["liberty(slow)"]))
    graph = Graph(Netlist(args.netlist), cells)

    def is_buffer(master):
        cell = cells.get(master.getName())
        if cell is None:
            return False
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and cell.functions.get(outputs[0]) == inputs[0]

    tech = Tech()
    design = Design(tech)
    design.readDb(args.released)
    db = design.getDb()
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = []

    # released state, for the changed-net list and the placement restore
    before = {net.getName(): pin_set(net) for net in block.getNets() if not net.isSpecial()}
    released_status = {inst.getName(): inst.getPlacementStatus() for inst in block.getInsts()}

    # changed and added registers, with the released names of renamed ones
    renamed = {}
    targets = []
    for line in open(args.changed):
        fields = line.split()
        if fields[0] == "renamed":
            renamed[fields[1]] = fields[2]
        elif fields[0] in ("added", "changed"):
            targets.append((fields[0], fields[1], fields[2].split(",") if len(fields) > 2 else []))

    def released_name(name):
        return db_name(renamed.get(name, name))

    # kit masters: the scan twin of each synthesized flop, and on ASAP7 the RVT twin of every new cell
    def kit_master(name):
        if args.kit == "asap7":
            base = name.rsplit("_", 1)[0]
            name = base + "_R"
        master = db.findMaster(name)
        if master is None:
            sys.exit(f"no master {name}")
        return master

    swap_setting = "scan_swap" if args.kit == "asap7" else "scan_cell"
    swap = tcl_list(flow_settings(args.kit, [swap_setting])[swap_setting])

    def scan_master(name):
        if args.kit == "asap7":
            for plain, scan in zip(swap[0::2], swap[1::2]):
                if name.startswith(plain):
                    return kit_master(scan + name[len(plain):])
            sys.exit(f"no scan twin for {name}")
        return kit_master(swap[0])

    counter = {"inst": 0, "net": 0}
    new_insts = []

    def new_net(hint=None):
        counter["net"] += 1
        return odb.dbNet_create(block, hint or f"{PREFIX}_net_{counter['net']}")

    # added flops, created directly as scan flops under their own names
    added = {}
    for kind, name, _ in targets:
        if kind != "added":
            continue
        source = graph.netlist.instances[name]
        inst = odb.dbInst_create(block, scan_master(source.master), db_name(name))
        added[name] = inst
        new_insts.append(inst)
    report.append(f"flops added: {len(added)}")

    # cut points: nets of the patched cones that cec proved equal to a released gate's output (reuse.py); the
    # copy stops there and takes the released net, where the database still has that gate
    reuse = {}
    for line in open(args.reuse):
        fields = line.split()
        if fields and fields[0] == "reuse":
            reuse[fields[1]] = (fields[2], fields[3])
    reused = set()

    def released_output(net):
        gate, pin = reuse[net]
        inst = block.findInst(gate)
        if inst is None or inst.getName() not in released_status:
            return None
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm is not None else None

    # cone copy: gates get new names, leaves join the released nets
    copied = {}
    constant_loads = []

    def leaf_net(net):
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        if net in reuse:
            found = released_output(net)
            if found is not None:
                reused.add(net)
                return ("net", found)
        found = graph.driver.get(net)
        if found is None:
            if net not in graph.netlist.inputs:
                sys.exit(f"undriven net {net} in the cone")
            bterm = block.findBTerm(db_name(net)) or block.findBTerm(net)
            port = bterm.getNet()
            loads = signal_inputs(port)
            # the port's own input buffer, when it has one
            if len(loads) == 1 and is_buffer(loads[0].getInst().getMaster()):
                outputs = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
                port = outputs[0].getNet()
            return ("net", port)
        inst, pin = found
        tie = graph.tie_value(inst)
        if tie is not None:
            return ("const", tie)
        if cells[inst.master].sequential:
            if inst.name in added:
                target = added[inst.name]
            else:
                target = block.findInst(released_name(inst.name))
                if target is None:
                    sys.exit(f"register {inst.name} is not in the database")
            if pin != scan_pins["out"]:
                sys.exit(f"{inst.name} drives its cone from {pin}, the scan flop has {scan_pins['out']}")
            iterm = target.findITerm(pin)
            if iterm.getNet() is None:
                iterm.connect(new_net())
            return ("net", iterm.getNet())
        return None

    def connect(iterm, net):
        if iterm.getNet() is not None:
            iterm.disconnect()
        leaf = leaf_net(net)
        if leaf is not None:
            if leaf[0] == "const":
                constant_loads.append((iterm, leaf[1]))
            else:
                iterm.connect(leaf[1])
            return
        iterm.connect(copy_cone(net))

    def copy_cone(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in copied:
                stack.pop()
                continue
            inst, pin = graph.driver[current]
            sources = [graph.netlist.resolve(inst.pins[name]) for name in inst.pins if name != pin]
            pending = [source for source in sources if leaf_net(source) is None and source not in copied]
            if pending:
                stack.extend(pending)
                continue
            # synthesis buffers are left out, as the flow leaves them out, and repair rebuffers later
            cell = cells[inst.master]
            if len(sources) == 1 and cell.functions.get(pin) in inst.pins and leaf_net(sources[0]) != ("const", 0) \
                    and leaf_net(sources[0]) != ("const", 1):
                leaf = leaf_net(sources[0])
                copied[current] = leaf[1] if leaf is not None else copied[sources[0]]
                stack.pop()
                continue
            counter["inst"] += 1
            gate = odb.dbInst_create(block, kit_master(inst.master), f"{PREFIX}_{counter['inst']}")
            new_insts.append(gate)
            output = new_net()
            gate.findITerm(pin).connect(output)
            copied[current] = output
            for name in inst.pins:
                if name != pin:
                    connect(gate.findITerm(name), inst.pins[name])
            stack.pop()
        return copied[net]

    # each changed pin of a register takes the new cone
    orphans = []
    rewired = 0
    for kind, name, pins in targets:
        source = graph.netlist.instances[name]
        inst = added.get(name) or block.findInst(released_name(name))
        if inst is None:
            sys.exit(f"changed register {name} is not in the database")
        for pin in (graph.state_pins(source) if kind == "added" else pins):
            iterm = inst.findITerm(pin)
            if iterm is None:
                sys.exit(f"{inst.getName()} has no pin {pin}")
            if iterm.getNet() is not None:
                orphans.append(iterm.getNet())
            connect(iterm, source.pins[pin])
            rewired += 1
    report.append(f"register pins given a new cone: {rewired}")
    report.append(f"released nets taken as cut points: {len(reused)} of {len(reuse)} proved equal")
    gate_count = len(new_insts) - len(added)
    report.append(f"cone gates copied: {gate_count}")

    # released gates left driving nothing, removed until none is left
    removed = []
    while orphans:
        net = orphans.pop()
        if net.getBTerms() or signal_inputs(net):
            continue
        driver = driver_of(net)
        if driver is None:
            continue
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isSequential() or inst.getName() not in released_status:
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if any(signal_inputs(other) or other.getBTerms() for other in outputs):
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                orphans.append(iterm.getNet())
        removed.append((inst.getName(), master.getName()))
        odb.dbInst_destroy(inst)
        for other in outputs:
            odb.dbNet_destroy(other)
    report.append(f"released gates removed: {len(removed)}")

    # placement targets: the mean of each new cell's placed neighbours, refined over a few rounds
    register_block = [center(inst) for inst in block.getInsts()
                      if inst.getName().startswith("u_control.u_regs.") and inst.getMaster().isSequential()
                      and inst.getName() in released_status]
    anchor = (sum(x for x, _ in register_block) / len(register_block), sum(y for _, y in register_block) / len(register_block))
    position = {inst.getName(): anchor for inst in new_insts}

    def neighbours(inst):
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or len(net.getITerms()) > 40:
                continue
            for other in net.getITerms():
                peer = other.getInst()
                if peer == inst:
                    continue
                if peer.getName() in position:
                    points.append(position[peer.getName()])
                elif not peer.getMaster().isSequential() or other.getMTerm().getSigType() != "CLOCK":
                    points.append(center(peer))
        return points

    for _ in range(6):
        for inst in new_insts:
            points = neighbours(inst)
            if points:
                position[inst.getName()] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # tie cells, at most tie_fanout loads each, grouped along the loads' order by location
    tie_count = 0
    for value in (0, 1):
        loads = [iterm for iterm, constant in constant_loads if constant == value]
        loads.sort(key=lambda iterm: (round(position[iterm.getInst().getName()][1] / (5 * dbu)),
                                      position[iterm.getInst().getName()][0]))
        cell, pin = ties[value]
        for start in range(0, len(loads), tie_fanout):
            group = loads[start:start + tie_fanout]
            counter["inst"] += 1
            tie = odb.dbInst_create(block, kit_master(cell), f"{PREFIX}_tie_{counter['inst']}")
            new_insts.append(tie)
            tie_count += 1
            net = new_net()
            tie.findITerm(pin).connect(net)
            for iterm in group:
                iterm.connect(net)
            points = [position[iterm.getInst().getName()] for iterm in group]
            position[tie.getName()] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    report.append(f"tie cells added: {tie_count}")

    # supplies of the new cells
    supplies = {}
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
            supplies.setdefault(net.getSigType(), net)

    def connect_supplies(inst):
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in supplies:
                iterm.connect(supplies[kind])

    for inst in new_insts:
        connect_supplies(inst)

    # fillers give way in a window around the new cells, large enough for three times their area
    new_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in new_insts)
    xs = [x for x, _ in position.values()]
    ys = [y for _, y in position.values()]
    die = block.getDieArea()
    fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
    margin = 2 * dbu
    while True:
        window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
        inside = [inst for inst in fillers if window[0] <= center(inst)[0] <= window[2] and window[1] <= center(inst)[1] <= window[3]]
        free = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in inside)
        if free >= 3 * new_area or margin > die.dx():
            break
        margin *= 1.5
    taken = []
    for inst in inside:
        box = inst.getBBox()
        taken.append((inst.getName(), inst.getMaster(), box.xMin(), box.yMin(), inst.getOrient(), inst.getPlacementStatus()))
        odb.dbInst_destroy(inst)
    report.append(f"fillers lifted in a window of {(window[2] - window[0]) / dbu:.1f} x {(window[3] - window[1]) / dbu:.1f} um: {len(taken)}")

    def legalize(cells_to_place):
        moving = {inst.getName() for inst in cells_to_place}
        held = {inst.getName(): inst.getPlacementStatus() for inst in block.getInsts() if inst.getName() not in moving}
        for inst in block.getInsts():
            if inst.getName() not in moving:
                inst.setPlacementStatus("LOCKED")
        for inst in cells_to_place:
            x, y = position[inst.getName()]
            inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
            inst.setPlacementStatus("PLACED")
        design.evalTclString("detailed_placement")
        for inst in block.getInsts():
            if inst.getName() in held:
                inst.setPlacementStatus(held[inst.getName()])

    legalize(new_insts)

    # clock: ungated leaves of the released tree, walked from the clock port
    clock_port = block.findBTerm("clk").getNet()
    leaves = []
    parents = []
    frontier = [clock_port]
    while frontier:
        net = frontier.pop()
        sinks = 0
        drives_buffers = False
        for iterm in signal_inputs(net):
            inst = iterm.getInst()
            master = inst.getMaster()
            if inst.findITerm("GCLK") is not None:
                continue
            if master.isSequential():
                sinks += 1
                continue
            drives_buffers = True
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    frontier.append(output.getNet())
        if sinks:
            leaves.append(net)
        elif drives_buffers and net != clock_port:
            parents.append(net)
    # a new leaf buffer hangs at the depth of the released ones, from a net that already drives leaf buffers
    leaf_names = {net.getName() for net in leaves}
    parents = [net for net in parents
               if any(output.getNet() is not None and output.getNet().getName() in leaf_names
                      for iterm in signal_inputs(net) for output in iterm.getInst().getITerms() if output.isOutputSignal())]
    liberty_fanout = {"sg13g2": 8}.get(args.kit)
    released_sinks = max(len(signal_inputs(net)) for net in leaves)
    leaf_limit = liberty_fanout or released_sinks
    spans = sorted(distance(center(driver_of(net).getInst()), center(iterm.getInst()))
                   for net in leaves for iterm in signal_inputs(net))
    reach = spans[int(0.9 * (len(spans) - 1))]
    report.append(f"clock leaf limit {leaf_limit} loads ({'Liberty' if liberty_fanout else 'most loaded released leaf'}), "
                  f"reach {reach / dbu:.1f} um (90th percentile of released leaf spans)")

    room = {net.getName(): leaf_limit - len(signal_inputs(net)) for net in leaves}
    leaf_driver = {net.getName(): center(driver_of(net).getInst()) for net in leaves}
    choices = []
    for name, inst in added.items():
        for net in leaves:
            spot = distance(center(inst), leaf_driver[net.getName()])
            if spot <= reach:
                choices.append((spot, inst.getName(), net.getName()))
    choices.sort()
    clock_of = {}
    for spot, inst_name, net_name in choices:
        if inst_name in clock_of or room[net_name] <= 0:
            continue
        clock_of[inst_name] = net_name
        room[net_name] -= 1
    for inst_name, net_name in clock_of.items():
        block.findInst(inst_name).findITerm("CLK").connect(block.findNet(net_name))
    used = sorted(set(clock_of.values()))
    report.append(f"clock leaves used: {len(used)}")
    for net_name in used:
        report.append(f"  {net_name}: {sum(1 for value in clock_of.values() if value == net_name)} new flops, "
                      f"{len(signal_inputs(block.findNet(net_name)))} loads")

    # flops that no leaf can take get new leaf buffers on the nearest ungated parent with a free slot
    homeless = [inst for name, inst in added.items() if inst.getName() not in clock_of]
    buffers = []
    if homeless:
        leaf_masters = {}
        for net in leaves:
            master = driver_of(net).getInst().getMaster()
            leaf_masters[master.getName()] = leaf_masters.get(master.getName(), 0) + 1
        buffer_master = db.findMaster(max(leaf_masters, key=leaf_masters.get))
        homeless.sort(key=lambda inst: (round(center(inst)[1] / (20 * dbu)), center(inst)[0]))
        groups = [homeless[start:start + leaf_limit] for start in range(0, len(homeless), leaf_limit)]
        parent_room = {net.getName(): (liberty_fanout or max_fanout) - len(signal_inputs(net)) for net in parents}
        for group in groups:
            middle = (sum(center(inst)[0] for inst in group) / len(group), sum(center(inst)[1] for inst in group) / len(group))
            candidates = sorted((distance(middle, center(driver_of(net).getInst())), net.getName()) for net in parents
                                if parent_room[net.getName()] > 0)
            if not candidates:
                sys.exit("no ungated parent net has a free slot for a new leaf buffer")
            parent = block.findNet(candidates[0][1])
            parent_room[parent.getName()] -= 1
            counter["inst"] += 1
            buffer = odb.dbInst_create(block, buffer_master, f"{PREFIX}_clock_leaf_{counter['inst']}")
            connect_supplies(buffer)
            leaf = odb.dbNet_create(block, f"{PREFIX}_clock_leaf_net_{counter['inst']}")
            leaf.setSigType("CLOCK")
            inputs = [iterm for iterm in buffer.getITerms() if iterm.isInputSignal()]
            outputs = [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()]
            inputs[0].connect(parent)
            outputs[0].connect(leaf)
            for inst in group:
                inst.findITerm("CLK").connect(leaf)
            position[buffer.getName()] = middle
            new_insts.append(buffer)
            buffers.append(buffer)
            report.append(f"new leaf buffer {buffer.getName()} ({buffer_master.getName()}) on {parent.getName()}: "
                          f"{len(group)} new flops beyond {reach / dbu:.1f} um of every leaf with room under {leaf_limit} loads")
        legalize(buffers)
    else:
        report.append("new leaf buffers: none, every new flop is on a released leaf with room")

    # scan enable: the nearest net of the scan_en tree with room under the flow's fanout limit
    enable_limit = liberty_fanout or max_fanout
    enable_nets = []
    frontier = [block.findBTerm("scan_en").getNet()]
    while frontier:
        net = frontier.pop()
        loads = signal_inputs(net)
        if any(iterm.getMTerm().getName() == scan_pins["scan_enable"] for iterm in loads):
            enable_nets.append(net)
        for iterm in loads:
            inst = iterm.getInst()
            if is_buffer(inst.getMaster()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append(output.getNet())
    enable_room = {net.getName(): enable_limit - len(signal_inputs(net)) for net in enable_nets}

    def net_center(net):
        points = [center(iterm.getInst()) for iterm in net.getITerms()]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    enable_center = {net.getName(): net_center(net) for net in enable_nets}
    choices = sorted((distance(center(inst), enable_center[name]), inst.getName(), name)
                     for inst in added.values() for name in enable_room)
    enable_of = {}
    for spot, inst_name, net_name in choices:
        if inst_name in enable_of or enable_room[net_name] <= 0:
            continue
        enable_of[inst_name] = net_name
        enable_room[net_name] -= 1
    if len(enable_of) != len(added):
        sys.exit("scan_en nets have no room for every new flop")
    for inst_name, net_name in enable_of.items():
        block.findInst(inst_name).findITerm(scan_pins["scan_enable"]).connect(block.findNet(net_name))
    report.append(f"scan_en nets used: {len(set(enable_of.values()))} (limit {enable_limit} loads)")

    # scan chains traced from each scan_in port; hops may pass through repair buffers
    def next_stage(net):
        """(scan flop or port, first load on net leading to it)."""
        found = []
        for first in net.getITerms():
            if not first.isInputSignal():
                continue
            frontier = [(first, first)]
            for _ in range(12):
                following = []
                for head, iterm in frontier:
                    inst = iterm.getInst()
                    if inst.getMaster().isSequential():
                        if iterm.getMTerm().getName() == scan_pins["scan_in"]:
                            found.append((inst, head))
                        continue
                    inputs = [i for i in inst.getITerms() if i.isInputSignal()]
                    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
                    if len(inputs) == 1 and len(outputs) == 1 and outputs[0].getNet() is not None:
                        out = outputs[0].getNet()
                        if any(b.getName().startswith("scan_out") for b in out.getBTerms()):
                            found.append((out.getBTerms()[0], head))
                        following.extend((head, i) for i in out.getITerms() if i.isInputSignal())
                frontier = following
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append((bterm, None))
        return found

    def trace(chain):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        stages = []
        while True:
            found = next_stage(net)
            if len(found) != 1:
                sys.exit(f"chain {chain} forks or stops after {len(stages)} flops")
            stage, head = found[0]
            if isinstance(stage, odb.dbBTerm):
                return stages, stage.getName()
            stages.append((stage, head, net))
            net = stage.findITerm(scan_pins["out"]).getNet()

    chains = [trace(chain) for chain in range(chain_count)]
    lengths = [len(stages) for stages, _ in chains]
    report.append(f"released chain lengths: {' '.join(map(str, lengths))}")

    # each chain takes its share where it passes nearest the new flops, lengths kept within one
    total = sum(lengths) + len(added)
    final = [total // chain_count + (1 if chain < total % chain_count else 0) for chain in range(chain_count)]
    ranked = sorted(range(chain_count), key=lambda chain: -lengths[chain])
    capacity = {chain: length - lengths[chain] for chain, length in zip(ranked, sorted(final, reverse=True))}
    if any(value < 0 for value in capacity.values()):
        sys.exit(f"chains cannot be balanced: {capacity}")
    middle = (sum(center(inst)[0] for inst in added.values()) / len(added),
              sum(center(inst)[1] for inst in added.values()) / len(added))
    insertion = {}
    for chain, (stages, _) in enumerate(chains):
        best = None
        for index in range(1, len(stages)):
            previous, current = stages[index - 1][0], stages[index][0]
            hop = ((center(previous)[0] + center(current)[0]) / 2, (center(previous)[1] + center(current)[1]) / 2)
            spot = distance(hop, middle)
            if best is None or spot < best[0]:
                best = (spot, index)
        insertion[chain] = best[1]
    choices = sorted((distance(center(inst), center(chains[chain][0][insertion[chain]][0])), inst.getName(), chain)
                     for inst in added.values() for chain in range(chain_count) if capacity[chain] > 0)
    group_of = {chain: [] for chain in range(chain_count)}
    placed = set()
    for spot, inst_name, chain in choices:
        if inst_name in placed or len(group_of[chain]) >= capacity[chain]:
            continue
        group_of[chain].append(block.findInst(inst_name))
        placed.add(inst_name)
    if len(placed) != len(added):
        sys.exit(f"{len(added) - len(placed)} new flops found no chain")
    for chain in range(chain_count):
        stages, _ = chains[chain]
        previous = stages[insertion[chain] - 1][0]
        head = stages[insertion[chain]][1]
        source = previous.findITerm(scan_pins["out"]).getNet()
        group = group_of[chain]
        path = []
        spot = center(previous)
        while group:
            nearest = min(group, key=lambda inst: distance(spot, center(inst)))
            group.remove(nearest)
            path.append(nearest)
            spot = center(nearest)
        if not path:
            continue
        net = source
        for inst in path:
            inst.findITerm(scan_pins["scan_in"]).connect(net)
            output = inst.findITerm(scan_pins["out"])
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, f"{PREFIX}_scan_{inst.getName()}"))
            net = output.getNet()
        head.disconnect()
        head.connect(net)
        report.append(f"chain {chain}: {len(path)} new flops after {previous.getName()}")

    chains = [trace(chain) for chain in range(chain_count)]
    with open(f"{args.out}/5_1_eco_netlist.chains", "w") as handle:
        for chain, (stages, port) in enumerate(chains):
            if port != f"scan_out[{chain}]":
                sys.exit(f"chain {chain} ends at {port}")
            handle.write(f"{chain} {len(stages)} {tcl_word(stages[0][0].getName())} {tcl_word(stages[-1][0].getName())}\n")
    lengths = [len(stages) for stages, _ in chains]
    report.append(f"renewed chain lengths: {' '.join(map(str, lengths))}")

    # fillers that no new cell covers go back as they were
    new_boxes = [inst.getBBox() for inst in new_insts]
    restored = 0
    for name, master, x, y, orient, status in taken:
        right, top = x + master.getWidth(), y + master.getHeight()
        if any(box.xMin() < right and x < box.xMax() and box.yMin() < top and y < box.yMax() for box in new_boxes):
            continue
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus(status)
        connect_supplies(inst)
        restored += 1
    report.append(f"fillers removed: {len(taken) - restored} (lifted {len(taken)}, restored {restored})")

    # changed nets lose their wires; every other net keeps its own
    changed_nets = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        if before.get(net.getName()) != pin_set(net):
            changed_nets.append(net)
    gone = sorted(set(before) - {net.getName() for net in block.getNets()})
    for net in changed_nets:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    signal_limit = liberty_fanout or max_fanout
    crowded = sorted(f"{net.getName()} {len(signal_inputs(net))}" for net in changed_nets
                     if net.getSigType() != "CLOCK" and len(signal_inputs(net)) > signal_limit)
    report.append(f"changed nets over the fanout limit of {signal_limit}, left to repair: {len(crowded)}")
    report.extend(f"  {line}" for line in crowded)
    with open(f"{args.out}/5_1_eco_netlist.nets", "w") as handle:
        for net in sorted(net.getName() for net in changed_nets):
            handle.write(net + "\n")
    report.append(f"changed nets: {len(changed_nets)}, nets removed with their gates: {len(gone)}")
    with open(f"{args.out}/5_1_eco_netlist.cells", "w") as handle:
        for name in sorted(inst.getName() for inst in new_insts):
            handle.write(name + "\n")
    with open(f"{args.out}/5_1_eco_netlist.removed", "w") as handle:
        for name, _ in sorted(removed):
            handle.write(name + "\n")

    # cells in and out
    report.append(f"cells added: {len(new_insts)} ({len(added)} flops, {gate_count} cone gates, {tie_count} ties, "
                  f"{len(buffers)} clock buffers), cells removed: {len(removed)} gates and "
                  f"{len(taken) - restored} fillers, cells resized: 0")
    masters = sorted({inst.getMaster().getName() for inst in new_insts})
    report.append("masters of new cells: " + " ".join(masters))
    report.append("registers given a new cone:")
    report.extend(f"  {kind} {released_name(name)}" for kind, name, _ in targets)
    report.extend(f"  renamed {db_name(new)} keeps the released name {db_name(old)}" for new, old in sorted(renamed.items()))
    report.append("removed gates:")
    report.extend(f"  {name} {master}" for name, master in sorted(removed))

    design.evalTclString("check_placement")
    design.writeDb(f"{args.out}/5_1_eco_netlist.odb")
    design.evalTclString(f"write_def {args.out}/5_1_eco_netlist.def")
    with open(f"{args.out}/5_1_eco_netlist.rpt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
