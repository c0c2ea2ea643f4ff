#!/usr/bin/env python3
"""ECO netlist composition"""

import argparse
import re
import sys

MODULE = re.compile(r"^module (\S+)\(.*?^endmodule\n", re.M | re.S)


def modules(text):
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def instance_block(module_text, module_name, instance):
    match = re.search(rf"^  {re.escape(module_name)} {re.escape(instance)} \(\n.*?^  \);\n", module_text, re.M | re.S)
    if not match:
        raise ValueError(f"instance {instance} of {module_name} not found")
    return match.group(0)


def wires(module_text):
    return set(re.findall(r"^  wire (?:\[\d+:\d+\] )?(\S+);", module_text, re.M))


def main():
    parser = argparse.ArgumentParser(description="Released netlist with the changed modules of a new synthesis")
    parser.add_argument("--released", required=True, help="netlist of the released synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="modules taken from the patched synthesis")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    released_text = open(options.released).read()
    patched_text = open(options.patched).read()
    released = modules(released_text)
    patched = modules(patched_text)
    if options.top in options.changed:
        print(f"compose: the top module {options.top} is kept; only its instances of changed modules are taken")
    for name in options.changed:
        if name not in released or name not in patched:
            print(f"compose: FAIL module {name} is not in both netlists")
            return 1

    # Take the changed modules whole
    result = released_text
    for name in options.changed:
        if name == options.top:
            continue
        result = result.replace(released[name], patched[name])
        print(f"compose: module {name} from the patched synthesis")

    # Take the top's instances of the changed modules, with their new wires
    top_text = released[options.top]
    new_top = top_text
    added_wires = []
    for name in options.changed:
        if name == options.top:
            continue
        for instance in re.findall(rf"^  {re.escape(name)} (\S+) \(", patched[options.top], re.M):
            old_block = instance_block(top_text, name, instance)
            new_block = instance_block(patched[options.top], name, instance)
            new_top = new_top.replace(old_block, new_block)
            for net in re.findall(r"\.\w+\(([A-Za-z_]\w*)\)", new_block):
                if net not in wires(top_text) and net not in added_wires:
                    added_wires.append(net)
            print(f"compose: instance {instance} of {name} connected as in the patched synthesis")
    missing = [net for net in added_wires if net not in wires(patched[options.top])]
    if missing:
        print(f"compose: FAIL nets {missing} are declared in neither netlist")
        return 1
    declarations = "".join(f"  wire {net};\n" for net in added_wires)
    new_top = re.sub(r"^(  wire )", declarations + r"\1", new_top, count=1, flags=re.M)
    for net in added_wires:
        print(f"compose: wire {net} added to {options.top}")
    result = result.replace(top_text, new_top)

    # Write the netlist, with a title line that names its sources
    with open(options.out, "w") as handle:
        handle.write(f"// ECO netlist: {options.released} with {', '.join(options.changed)} from {options.patched}\n")
        handle.write(result)
    print(f"compose: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
