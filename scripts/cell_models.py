#!/usr/bin/env python3
# ============================================================================
# cell_models.py: functional Verilog models of the cells a netlist uses
# ============================================================================

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
GROUP    = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def used_masters(netlist):
    masters = set()
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


# ---- Liberty ------------------------------------------------------------------

def read_cells(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as text:
        for line in text:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "order": [], "ff": None, "latch": None,
                            "gate": None} if name in wanted else None
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][name] = {}
                    cell["order"].append(name)
                    cell["pin"] = name
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell[kind] = {"names": [part.strip() for part in name.split(",")]}
                    cell["pin"] = None
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif len(stack) == 3 and stack[-1] == "pin":
                        cell["pins"][cell["pin"]][key] = value
                    elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                        cell[stack[-1]][key] = value
            for _ in range(line.count("}")):
                if not stack:
                    break
                if stack.pop() == "cell" and cell is not None:
                    cells[cell["name"]] = cell
                    cell = None


# ---- Verilog ------------------------------------------------------------------

def expression(function, cell):
    if not re.fullmatch(r"[\w\s()!*+^&|']*", function):
        raise ValueError(f"{cell['name']}: cannot translate function '{function}'")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() == "1":
        return "1'b1"
    if text.strip() == "0":
        return "1'b0"
    return text


def ports(cell, direction):
    return [pin for pin in cell["order"] if cell["pins"][pin].get("direction") == direction]


def model(cell):
    inputs  = ports(cell, "input")
    outputs = ports(cell, "output")
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    if inputs:
        lines.append(f"  input  {', '.join(inputs)};")
    lines.append(f"  output {', '.join(outputs)};")

    # Integrated clock gate
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']}: clock gate kind {cell['gate']} is not modelled")
        role = {key: pin for pin in cell["order"] for key in
                ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
                if cell["pins"][pin].get(key) == "true"}
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg enable_latch;",
                  f"  always @* if (!{clock}) enable_latch = {enable};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;",
                  "endmodule", ""]
        return "\n".join(lines)

    # Flip-flop or latch state
    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["names"][0], ff["names"][1]
        lines.append(f"  reg {state};")
        clock = ff["clocked_on"].strip()
        edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
        resets = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                lines.append(f"  wire {key} = {expression(ff[key], cell)};")
                resets.append((key, value))
        events = " or ".join([edge] + [f"posedge {key}" for key, _ in resets])
        body = "".join(f"if ({key}) {state} <= {value}; else " for key, value in resets)
        lines.append(f"  always @({events}) {body}{state} <= {expression(ff['next_state'], cell)};")
        lines.append(f"  wire {inverse} = ~{state};")
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["names"][0], latch["names"][1]
        lines.append(f"  reg {state};")
        lines.append(f"  always @* if ({expression(latch['enable'], cell)}) "
                     f"{state} = {expression(latch['data_in'], cell)};")
        lines.append(f"  wire {inverse} = ~{state};")

    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise ValueError(f"{cell['name']}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, cell)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write functional models of the cells a netlist uses.")
    parser.add_argument("netlist")
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--skip", nargs="*", default=[], help="masters modelled elsewhere (macros)")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    wanted = used_masters(options.netlist) - set(options.skip)
    cells = {}
    for library in options.libraries:
        read_cells(library, wanted - set(cells), cells)

    missing = sorted(wanted - set(cells))
    if missing:
        print(f"cell_models: not in the Liberty: {' '.join(missing)}", file=sys.stderr)
        return 1

    try:
        text = [model(cells[name]) for name in sorted(wanted)]
    except ValueError as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    with open(options.output, "w") as output:
        output.write("// Functional cell models written from Liberty, without delays\n\n")
        output.write("\n".join(text))
    print(f"cell_models: {len(text)} cells written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
