# Functional ECO patch of a routed database

import argparse
import glob
import gzip
import hashlib
import random
import re
import sys

import odb

PATTERNS = 65536
ALL = (1 << PATTERNS) - 1
SUFFIX = re.compile(r"\$_[A-Za-z0-9]+_$")
PREFIX = "eco_acq"


def arguments():
    parser = argparse.ArgumentParser(description="Copy the changed registers' fan-in cones of a new netlist into a routed database")
    parser.add_argument("--routed", required=True, help="released routed database")
    parser.add_argument("--netlist", required=True, help="database of the new netlist, unplaced")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files that give cell functions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def base_name(name):
    return SUFFIX.sub("", name).replace("\\", "")


# Read cell functions
def liberty_functions(pattern):
    functions = {}
    files = sorted(glob.glob(pattern))
    if not files:
        raise SystemExit(f"eco_patch: FAIL no Liberty file matches {pattern}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                found = re.match(r"cell \((\S+)\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"pin \((\S+)\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'function : "(.*)";', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|").strip()
                    text = {"1": "ALL", "0": "0"}.get(text, text)
                    try:
                        functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
                    except SyntaxError:
                        continue
    return functions


def leaf_value(key):
    # Uniform patterns, then patterns with ones at 7/8 and at 1/8
    # Wide compares and saturation tests (a count of 255, the upper bits of a
    # sum all equal) are almost never true on uniform patterns alone, and a
    # patch from 4,096 uniform patterns reused nets that differ there (r18).
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    source = random.Random(seed)
    block = PATTERNS // 4
    draws = [source.getrandbits(block) for _ in range(8)]
    uniform = draws[0] | draws[1] << block
    mostly_ones = draws[2] | draws[3] | draws[4]
    mostly_zeros = draws[5] & draws[6] & draws[7]
    return uniform | mostly_ones << (2 * block) | mostly_zeros << (3 * block)


class Values:
    """Simulated value of every net over PATTERNS random leaf patterns"""

    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.memo = {}

    def driver(self, net):
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT"):
                return ("port", bterm)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return ("cell", iterm)
        return ("none", None)

    def leaf(self, net):
        kind, term = self.driver(net)
        if kind == "port":
            return leaf_value("P:" + term.getName())
        if kind == "cell" and term.getInst().getMaster().isSequential():
            return leaf_value("R:" + base_name(term.getInst().getName()) + ":" + term.getMTerm().getName())
        if kind == "none":
            return 0
        return None

    def value(self, net):
        if net is None:
            return 0
        stack = [net]
        while stack:
            current = stack[-1]
            name = current.getName()
            if name in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[name] = leaf
                stack.pop()
                continue
            iterm = self.driver(current)[1]
            inst = iterm.getInst()
            inputs = {}
            pending = []
            for other in inst.getITerms():
                if other.isInputSignal():
                    other_net = other.getNet()
                    if other_net is None:
                        inputs[other.getMTerm().getName()] = 0
                    elif other_net.getName() in self.memo:
                        inputs[other.getMTerm().getName()] = self.memo[other_net.getName()]
                    else:
                        pending.append(other_net)
            if pending:
                for other_net in pending:
                    if other_net.getName() == name:
                        raise SystemExit(f"eco_patch: FAIL combinational loop at {name}")
                stack.extend(pending)
                continue
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_patch: FAIL no function for {master}/{pin}")
            self.memo[name] = eval(function, {"ALL": ALL}, inputs) & ALL
            stack.pop()
        return self.memo[net.getName()]


def registers(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isSequential() and inst.findITerm("D") is not None:
            found[base_name(inst.getName())] = inst
    return found


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def main():
    options = arguments()
    functions = liberty_functions(options.liberty)
    print(f"eco_patch: cell functions of {len(functions)} cells read")

    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, options.routed)
    routed = routed_db.getChip().getBlock()
    netlist_db = odb.dbDatabase.create()
    odb.read_db(netlist_db, options.netlist)
    netlist = netlist_db.getChip().getBlock()
    print(f"eco_patch: routed {len(routed.getInsts())} cells, new netlist {len(netlist.getInsts())} cells")

    # Compare each register's next state
    old_values = Values(routed, functions)
    new_values = Values(netlist, functions)
    old_registers = registers(routed)
    new_registers = registers(netlist)
    gone = sorted(set(old_registers) - set(new_registers))
    if gone:
        raise SystemExit(f"eco_patch: FAIL registers removed by the new netlist are not handled: {gone[:5]}")
    # A new register that drives nothing was left out of the routed database
    # by the flow too (the unread bits of the head velocity and of phase_s0)
    def loaded(inst):
        seen = set()
        work = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        while work:
            net = work.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                return True
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if load.getMaster().isSequential():
                    return True
                work.extend(other.getNet() for other in load.getITerms()
                            if other.isOutputSignal() and other.getNet() is not None)
        return False
    added = sorted(name for name in set(new_registers) - set(old_registers) if loaded(new_registers[name]))
    unloaded = sorted(set(new_registers) - set(old_registers) - set(added))
    for name in unloaded:
        print(f"eco_patch: new netlist's register {name} drives nothing and is not added")
    changed = []
    for name, inst in sorted(new_registers.items()):
        if name in old_registers:
            old_d = old_values.value(old_registers[name].findITerm("D").getNet())
            new_d = new_values.value(inst.findITerm("D").getNet())
            if old_d != new_d:
                changed.append(name)
    print(f"eco_patch: {len(new_registers)} registers, {len(changed)} with a new next state, {len(added)} new")
    for name in added:
        print(f"eco_patch: new register {name}")
    for name in changed:
        print(f"eco_patch: changed register {name}")

    # Compare the outputs
    # Scan outputs come from the chains, which the new netlist does not have
    for bterm in netlist.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getName().startswith("scan_out"):
            continue
        old_bterm = routed.findBTerm(bterm.getName())
        if old_bterm is None:
            raise SystemExit(f"eco_patch: FAIL port {bterm.getName()} is not in the routed database")
        if old_values.value(old_bterm.getNet()) != new_values.value(bterm.getNet()):
            raise SystemExit(f"eco_patch: FAIL output {bterm.getName()} changes, which this script does not patch")

    # Index the routed nets by value
    # A new net that equals a routed one reuses it, so only logic that really
    # changed is copied. Clock and constant nets are not reused.
    by_value = {}
    for net in routed.getNets():
        if net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        value = old_values.value(net)
        if value in (0, ALL):
            continue
        by_value.setdefault(value, net)
    print(f"eco_patch: {len(by_value)} routed nets indexed by value")

    created_cells = []
    created_nets = []
    touched_nets = set()
    counter = [0]

    def new_net():
        counter[0] += 1
        net = odb.dbNet.create(routed, f"{PREFIX}_net_{counter[0]}")
        created_nets.append(net)
        return net

    # Create the new registers as scan flops
    new_flops = {}
    for name in added:
        inst = new_registers[name]
        master_name = inst.getMaster().getName()
        found = re.match(r"DFFHQNx([123])_ASAP7_75t_(L|R|SL)$", master_name)
        if not found:
            raise SystemExit(f"eco_patch: FAIL new register {name} is a {master_name}, which has no scan twin")
        master = routed_db.findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
        flop = odb.dbInst.create(routed, master, inst.getName())
        net = new_net()
        flop.findITerm("QN").connect(net)
        by_value[new_values.value(inst.findITerm("QN").getNet())] = net
        new_flops[name] = flop
        created_cells.append(flop)

    # Copy a new net's driving logic, reusing routed nets of equal value
    mapped = {}

    def copy(net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = current.getName()
            if name in mapped:
                stack.pop()
                continue
            value = new_values.value(current)
            if value in by_value:
                mapped[name] = by_value[value]
                stack.pop()
                continue
            kind, iterm = new_values.driver(current)
            if kind != "cell" or iterm.getInst().getMaster().isSequential():
                raise SystemExit(f"eco_patch: FAIL leaf net {name} has no routed net of equal value")
            inst = iterm.getInst()
            pending = [other.getNet() for other in inst.getITerms()
                       if other.isInputSignal() and other.getNet() is not None
                       and other.getNet().getName() not in mapped]
            if pending:
                stack.extend(pending)
                continue
            cell = odb.dbInst.create(routed, routed_db.findMaster(inst.getMaster().getName()),
                                     f"{PREFIX}_cell_{len(created_cells)}")
            created_cells.append(cell)
            for other in inst.getITerms():
                pin = other.getMTerm().getName()
                other_net = other.getNet()
                if other_net is None or other.getSigType() in ("POWER", "GROUND"):
                    continue
                if other.isInputSignal():
                    cell.findITerm(pin).connect(mapped[other_net.getName()])
                    touched_nets.add(mapped[other_net.getName()].getName())
                elif other.isOutputSignal():
                    output = new_net()
                    cell.findITerm(pin).connect(output)
                    mapped[other_net.getName()] = output
                    by_value.setdefault(new_values.value(other_net), output)
            stack.pop()
        return mapped[net.getName()]

    # Connect each changed or new register's data input
    dropped = []
    for name in changed + added:
        target = old_registers.get(name) or new_flops[name]
        source = copy(new_registers[name].findITerm("D").getNet())
        pin = target.findITerm("D")
        if pin.getNet() is not None:
            dropped.append(pin.getNet())
            touched_nets.add(pin.getNet().getName())
            pin.disconnect()
        pin.connect(source)
        touched_nets.add(source.getName())
    print(f"eco_patch: {len(created_cells) - len(added)} logic cells copied, "
          f"{len(created_nets)} nets created")

    # Sweep the logic that no longer drives anything
    removed = []
    work = [net.getName() for net in dropped]
    while work:
        net = routed.findNet(work.pop())
        if net is None:
            continue
        if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        for inst in drivers:
            if inst.getMaster().isSequential():
                continue
            outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet() is not None]
            if any(any(load.isInputSignal() for load in output.getITerms()) or output.getBTerms() for output in outputs):
                continue
            inputs = [other.getNet().getName() for other in inst.getITerms()
                      if other.isInputSignal() and other.getNet() is not None]
            output_names = [output.getName() for output in outputs]
            removed.append(inst.getName())
            odb.dbInst.destroy(inst)
            for name in output_names:
                output = routed.findNet(name)
                if output is not None and not output.getITerms() and not output.getBTerms():
                    touched_nets.discard(name)
                    odb.dbNet.destroy(output)
            touched_nets.update(inputs)
            work.extend(inputs)
    for name in [net_name for net_name in touched_nets]:
        net = routed.findNet(name)
        if net is not None and not net.getITerms() and not net.getBTerms():
            touched_nets.discard(name)
            odb.dbNet.destroy(net)
    print(f"eco_patch: {len(removed)} cells swept")

    # Place each new cell at the centre of the placed pins on its nets
    placed = {}
    for _ in range(6):
        for cell in created_cells:
            points = []
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                for other in net.getITerms():
                    inst = other.getInst()
                    if inst.getName() == cell.getName():
                        continue
                    if inst.getName() in placed:
                        points.append(placed[inst.getName()])
                    elif inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
                        points.append(centre(inst))
            if points:
                placed[cell.getName()] = (sum(p[0] for p in points) // len(points),
                                          sum(p[1] for p in points) // len(points))
    core = routed.getCoreArea()
    for cell in created_cells:
        x, y = placed.get(cell.getName(), (core.xCenter(), core.yCenter()))
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")

    # Clock, scan enable and scan chain of each new flop
    # A new flop takes the clock leaf and scan enable of the nearest flop on
    # the same clock, and enters the chain just ahead of it.
    new_clock = {name: inst.findITerm("CLK").getNet().getName() for name, inst in new_registers.items()}
    for name, flop in new_flops.items():
        x, y = placed.get(flop.getName(), (core.xCenter(), core.yCenter()))
        candidates = [(abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y), other)
                      for other, inst in old_registers.items()
                      if new_clock.get(other) == new_clock[name] and inst.findITerm("SI") is not None
                      and inst.findITerm("SI").getNet() is not None]
        if not candidates:
            raise SystemExit(f"eco_patch: FAIL no scan flop on the clock of {name}")
        neighbour = old_registers[min(candidates)[1]]
        flop.findITerm("CLK").connect(neighbour.findITerm("CLK").getNet())
        flop.findITerm("SE").connect(neighbour.findITerm("SE").getNet())
        scan_in = neighbour.findITerm("SI")
        chain_net = scan_in.getNet()
        flop.findITerm("SI").connect(chain_net)
        scan_in.disconnect()
        scan_in.connect(flop.findITerm("QN").getNet())
        touched_nets.update({chain_net.getName(), flop.findITerm("QN").getNet().getName(),
                             neighbour.findITerm("CLK").getNet().getName(),
                             neighbour.findITerm("SE").getNet().getName()})
        print(f"eco_patch: {name} clocked and chained ahead of {neighbour.getName()}")

    # Check every register of the patched database against the new netlist
    patched_values = Values(routed, functions)
    patched_registers = registers(routed)
    wrong = [name for name, inst in new_registers.items()
             if name in patched_registers and patched_values.value(patched_registers[name].findITerm("D").getNet())
             != new_values.value(inst.findITerm("D").getNet())]
    if wrong:
        raise SystemExit(f"eco_patch: FAIL {len(wrong)} registers of the patched database differ from the new netlist: {wrong[:5]}")
    print(f"eco_patch: every register of the patched database has the new netlist's next state on {PATTERNS} patterns")

    # Report and write
    with open(options.report, "w") as handle:
        handle.write(f"changed registers {len(changed)}\n")
        handle.writelines(f"changed {name}\n" for name in changed)
        handle.write(f"new registers {len(added)}\n")
        handle.writelines(f"new_register {name}\n" for name in added)
        handle.write(f"cells added {len(created_cells)}\n")
        handle.writelines(f"added {cell.getName()}\n" for cell in created_cells)
        handle.write(f"cells removed {len(removed)}\n")
        handle.writelines(f"removed {name}\n" for name in removed)
        live = sorted(name for name in touched_nets if routed.findNet(name) is not None)
        handle.write(f"nets touched {len(live)}\n")
        handle.writelines(f"touched {name}\n" for name in live)
    odb.write_db(routed_db, options.out)
    print(f"eco_patch: {len(created_cells)} cells added, {len(removed)} removed, "
          f"{len(touched_nets)} nets touched; wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
