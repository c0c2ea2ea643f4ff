# Vt swaps on a routed database

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description="Swap cells to the masters of a list, keeping every wire")
    parser.add_argument("--database", required=True)
    parser.add_argument("--swaps", required=True, help="lines of: master instance")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, options.database)
    block = db.getChip().getBlock()
    unrouted_before = {net.getName() for net in block.getNets() if net.getWire() is None}

    # Swap each listed cell
    count = 0
    with open(options.swaps) as handle:
        for line in handle:
            if not line.strip():
                continue
            master_name, name = line.split(" ", 1)
            name = name.rstrip("\n")
            inst = block.findInst(name)
            master = db.findMaster(master_name)
            if inst is None or master is None:
                print(f"eco_swap_masters: FAIL {name} or {master_name} not found")
                return 1
            old = inst.getMaster()
            if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
                print(f"eco_swap_masters: FAIL {master_name} has another footprint than {old.getName()}")
                return 1
            if not inst.swapMaster(master):
                print(f"eco_swap_masters: FAIL swapMaster refused {name}")
                return 1
            count += 1

    # Check that no net lost its wires
    unrouted = {net.getName() for net in block.getNets() if net.getWire() is None} - unrouted_before
    if unrouted:
        print(f"eco_swap_masters: FAIL {len(unrouted)} nets lost their wires, {sorted(unrouted)[:5]}")
        return 1
    odb.write_db(db, options.out)
    print(f"eco_swap_masters: {count} cells swapped, every wire kept; wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
