#!/usr/bin/env python3
# ============================================================================
# check_liberty_budgets.py: timing views against the port budgets
# ============================================================================

"""Check that the block's timing view leaves every port its external budget."""

import argparse
import bisect
import re
import sys


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"cannot read Liberty at offset {position}")
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif symbol:
            yield ("symbol", symbol)
        elif word:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def group_body(group):
        while True:
            kind, value = take()
            if (kind, value) == ("symbol", "}"):
                return group
            name = value
            kind, value = take()
            if (kind, value) == ("symbol", ":"):
                words = []
                while True:
                    kind, value = take()
                    if (kind, value) == ("symbol", ";"):
                        break
                    words.append(value)
                group.attributes[name] = " ".join(words)
            elif (kind, value) == ("symbol", "("):
                arguments = []
                while True:
                    kind, value = take()
                    if (kind, value) == ("symbol", ")"):
                        break
                    if kind == "word":
                        arguments.append(value)
                kind, value = take()
                if (kind, value) == ("symbol", "{"):
                    group.groups.append(group_body(Group(name, arguments)))
                elif (kind, value) == ("symbol", ";"):
                    group.complex.setdefault(name, []).append(arguments)
                else:
                    position_error(value)
            else:
                position_error(value)

    def position_error(value):
        raise ValueError(f"unexpected '{value}' at token {position} of the Liberty file")

    kind, name = take()
    if name != "library":
        raise ValueError("the file does not start with a library group")
    take()
    library_name = take()[1]
    take()
    take()
    return group_body(Group("library", [library_name]))


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = group.names[0] if group.names else "scalar"
        values = [numbers(row) for row in group.complex["values"][0]]
        self.variables = []
        self.indexes = []
        if template != "scalar":
            definition = templates[template]
            for number in (1, 2):
                variable = definition.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.complex.get(f"index_{number}") or definition.complex.get(f"index_{number}")
                self.variables.append(variable)
                self.indexes.append(numbers(index[0][0]))
        self.values = values

    def at(self, **point):
        if not self.variables:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(coordinates) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indexes[0], row, coordinates[0])
        across = [interpolate(self.indexes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indexes[0], across, coordinates[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    share = (point - low) / (high - low)
    return values[at] + share * (values[at + 1] - values[at])


# ============================================================================
# Layout figures
# ============================================================================

def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            figures[fields[0]] = fields[1:]
    return figures


def interface(port):
    return re.sub(r"_.*", "", re.sub(r"\[\d+\]$", "", port))


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing view of one corner")
    parser.add_argument("figures", help="timing.tsv of the layout session of the same corner")
    arguments = parser.parse_args()

    figures = read_figures(arguments.figures)
    with open(arguments.liberty) as file:
        library = parse(file.read())

    def figure(name):
        if name not in figures:
            raise KeyError(f"{arguments.figures} has no figure {name}")
        return float(figures[name][0])

    corner = figures["corner"][0]
    period = figure("period")
    setup_uncertainty = figure("uncertainty/setup")
    hold_uncertainty = figure("uncertainty/hold")
    early = figure("arrival/early") - figure("arrival/clk/early")
    late = figure("arrival/late") - figure("arrival/clk/late")
    derate = {"early": figure("derate/early"), "late": figure("derate/late")}
    load = figure("load")

    templates = {group.names[0]: group for group in library.groups if group.kind.endswith("_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"expected one cell in {arguments.liberty}, found {len(cells)}")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.names[0]] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.names[0]] = pin

    clock_slew = {side: figure(f"slew/clk/{side}") for side in ("max", "min")}
    print(f"{corner} view {arguments.liberty}: period {period:g} ps, reference arrival {late:.3f} late and "
          f"{early:.3f} early from the clock pin, clock slew {clock_slew['max']:.1f}/{clock_slew['min']:.1f} ps, "
          f"load {load:g} fF, clock-to-output derates {derate['late']:g}/{derate['early']:g}")

    worst = {}
    unchecked = []
    for name, pin in sorted(pins.items()):
        if name == "clk":
            continue
        direction = pin.attributes.get("direction")
        side = "in" if direction == "input" else "out"
        group_name = interface(name)
        arcs = [arc for arc in pin.find("timing") if arc.attributes.get("related_pin") == "clk"]
        if not arcs:
            unchecked.append(name)
            continue
        external_max = figure(f"external/{group_name}/{side}/max")
        external_min = figure(f"external/{group_name}/{side}/min")
        pin_slew = {bound: figure(f"slew/{name}/{bound}") for bound in ("max", "min")}

        # The inequalities of the interface description, section 11.3. The
        # clock-to-output arcs carry no derate, which the parent's timer adds.
        margins = {}
        for arc in arcs:
            kind = arc.attributes["timing_type"]
            if kind in ("setup_rising", "hold_rising"):
                bound = "max" if kind == "setup_rising" else "min"
                point = {"related_pin_transition": clock_slew[bound],
                         "constrained_pin_transition": pin_slew[bound]}
                value = max(Table(table, templates).at(**point)
                            for table in arc.groups if table.kind in ("rise_constraint", "fall_constraint"))
                if kind == "setup_rising":
                    margins["setup"] = period - setup_uncertainty - late - external_max - value
                else:
                    margins["hold"] = early + external_min - hold_uncertainty - value
            elif kind == "rising_edge":
                earliest = "sdf_cond" in arc.attributes
                bound = "min" if earliest else "max"
                point = {"input_net_transition": clock_slew[bound], "total_output_net_capacitance": load}
                delays = [Table(table, templates).at(**point)
                          for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
                if earliest:
                    delay = min(delays) * derate["early"]
                    margins["earliest"] = delay + external_min - late - hold_uncertainty
                else:
                    delay = max(delays) * derate["late"]
                    margins["latest"] = period - setup_uncertainty + early - external_max - delay
            else:
                raise ValueError(f"{name}: no rule for a {kind} arc")

        for check, margin in margins.items():
            key = (group_name, side, check)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, name, external_max if check in ("setup", "latest") else external_min)

    failures = 0
    print(f"{'interface':10s} {'dir':4s} {'check':9s} {'budget':>8s} {'margin':>9s}  pin")
    for (group_name, side, check), (margin, name, budget) in sorted(worst.items()):
        verdict = "pass" if margin >= 0 else "FAIL"
        failures += margin < 0
        print(f"{verdict}  {group_name:10s} {side:4s} {check:9s} {budget:8.1f} {margin:+9.2f}  {name}")
    if not worst:
        print("FAIL  no arc was checked")
        failures += 1
    if unchecked:
        print(f"note: {len(unchecked)} pins have no arc to the clock: {' '.join(unchecked[:8])}"
              f"{' ...' if len(unchecked) > 8 else ''}")
    print(f"{len(worst) - failures if worst else 0} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
