#!/usr/bin/env python3
# ============================================================================
# scan_chains.py: scan chains traced through a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

INSTANCE   = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT       = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
COMPONENT  = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# Cells that pass the scan data on: buffers, hold delay cells and inverters
PASSING   = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_netlist(path):
    """Instances, loads of each net and the scan output ports."""
    instances = {}
    loads = defaultdict(list)
    outputs = {}
    with open(path) as text:
        block = None
        for line in text:
            port = PORT.match(line)
            if port and port.group(1) == "output" and port.group(4) == "scan_out":
                name = port.group(4)
                if port.group(2) is None:
                    outputs[name] = name
                else:
                    high, low = int(port.group(2)), int(port.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        outputs[f"{name}[{bit}]"] = f"{name}[{bit}]"
                continue
            if block is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "wire", "input", "output"):
                    continue
                block = [match.group(1), match.group(2), line[match.end():]]
            else:
                block[2] += line
            if block[2].rstrip().endswith(");"):
                master, name, body = block
                pins = dict(CONNECTION.findall(body))
                instances[name] = (master, pins)
                for pin, net in pins.items():
                    loads[net].append((name, pin))
                block = None
    return instances, loads, outputs


def scan_flops_in_def(path, masters):
    count = 0
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    count += 1
    return count


def next_stage(net, instances, loads, outputs):
    """Scan inputs and output ports reached from a net through passing cells."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            found.append(("port", current, inversions))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if pin == "SI":
                found.append(("flop", name, inversions))
            elif PASSING.match(master) and pin == "A":
                inverted = 1 if INVERTING.match(master) else 0
                pending.append((pins["Y"], inversions + inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("folder")
    parser.add_argument("--chains", type=int, default=16)
    options = parser.parse_args()

    instances, loads, outputs = read_netlist(options.netlist)
    flops = {name for name, (master, pins) in instances.items() if "SI" in pins}
    masters = {instances[name][0] for name in flops}
    faults = []
    chains = []
    chained = set()

    # Walk each chain from its input port
    for chain in range(options.chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        changes = 0
        clock = None
        end = "none"
        while True:
            found = next_stage(net, instances, loads, outputs)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                faults.append(f"chain {chain}: after {length} flops the data reaches {names}")
                end = "broken"
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                end = name
                break
            if name in chained:
                faults.append(f"chain {chain}: flop {name} is met twice")
                end = "loop"
                break
            chained.add(name)
            length += 1

            # A clock leaf drives one net, so a new clock net is a new leaf
            pins = instances[name][1]
            if clock is not None and pins.get("CLK") != clock:
                changes += 1
            clock = pins.get("CLK")
            net = pins.get("QN") or pins.get("Q")
        if end != f"scan_out[{chain}]" and end in outputs:
            faults.append(f"chain {chain}: ends at {end}")

        # Inverters between flops must pair up, so that the data inverts at flops alone
        if inversions % 2:
            faults.append(f"chain {chain}: {inversions} inverters between its flops")
        chains.append((chain, length, inversions, changes, end))

    # Every scan flop in exactly one chain, and as many as the DEF places
    unchained = flops - chained
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    placed = scan_flops_in_def(options.def_file, masters)
    if placed != len(flops):
        faults.append(f"the DEF places {placed} scan flops, the netlist has {len(flops)}")

    with open(f"{options.folder}/chains.txt", "w") as table:
        table.write(f"{'Chain':<7}{'Flops':>7}{'Inverters':>11}{'Leaf changes':>14}  End\n")
        for chain, length, inversions, changes, end in chains:
            table.write(f"{chain:<7}{length:>7}{inversions:>11}{changes:>14}  {end}\n")
        table.write(f"\nScan flops: {len(flops)} in the netlist, {placed} in the DEF, {len(chained)} chained\n")
        for fault in faults:
            table.write(f"FAIL  {fault}\n")

    with open(f"{options.folder}/lengths.f", "w") as arguments:
        for chain, length, *_ in chains:
            arguments.write(f"+length_{chain}={length}\n")

    for fault in faults:
        print(f"FAIL  {fault}")
    lengths = [length for _, length, *_ in chains]
    print(f"scan_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(chained)} of {len(flops)} scan flops chained, {placed} in the DEF, "
          f"{sum(changes for _, _, _, changes, _ in chains)} hops between clock leaves")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
