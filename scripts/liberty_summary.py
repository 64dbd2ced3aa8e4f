#!/usr/bin/env python3
"""Port timing of the block's Liberty models by port group, and optionally their gap to the flat analysis."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("clk", ["clk"]),
    ("lookup_valid, lookup_index", ["lookup_valid", "lookup_index"]),
    ("lookup_ready", ["lookup_ready"]),
    ("resp_*", ["resp_valid", "resp_hit", "resp_uncorrectable", "resp_mac", "resp_egress"]),
    ("cfg_in_valid, cfg_in_data, cfg_in_last", ["cfg_in_valid", "cfg_in_data", "cfg_in_last"]),
    ("cfg_out_ready", ["cfg_out_ready"]),
    ("cfg_in_ready, cfg_out_valid, cfg_out_data, cfg_out_last",
     ["cfg_in_ready", "cfg_out_valid", "cfg_out_data", "cfg_out_last"]),
    ("scan_in", ["scan_in"]),
    ("scan_out", ["scan_out"]),
    ("rst_n", ["rst_n"]),
    ("scan_en", ["scan_en"]),
]

# The sign-off's own boundary: ideal edges at every input and 5 fF on every output
LOAD_FF = 5.0
SLEW_PS = 0.0
CORNERS = ["slow", "typical", "fast"]

# A model figure may differ from the flat one by its rounding to 0.01 ps.
ROUNDING_PS = 0.005
PESSIMISM_LIMIT_PS = 5.0


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def blocks(text, pattern):
    """Yield (match, body) for every group whose header matches the pattern."""
    for match in re.finditer(pattern, text):
        depth = 1
        position = match.end()
        while depth:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match, text[match.end():position - 1]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= point <= high:
            share = (point - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise ValueError(f"{point} lies outside the table index {index}")


class Library:
    """The tables of one Liberty model, looked up at the sign-off's boundary."""

    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        self.templates = {}
        for match, body in blocks(text, r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{"):
            variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
            indexes = {key: numbers(value) for key, value in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
            self.templates[match.group(1)] = [(variables[key], indexes[key]) for key in sorted(variables)]
        self.pins = {}
        for match, body in blocks(text, r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{'):
            self.pins[match.group(1)] = [self.timing(block) for _, block in blocks(body, r"timing\s*\(\s*\)\s*\{")]
        if not self.pins:
            raise ValueError(f"{path}: no pin")

    def timing(self, block):
        kind = re.search(r"timing_type\s*:\s*(\w+)", block).group(1)
        tables = {}
        for match, body in blocks(block, r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{"):
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body,
                                                                                     re.DOTALL).group(1))]
            tables[match.group(1)] = self.look_up(match.group(2), rows)
        return kind, tables

    def look_up(self, template, rows):
        if template == "scalar":
            return rows[0][0]
        axes = self.templates[template]
        points = {"input_net_transition": SLEW_PS, "related_pin_transition": SLEW_PS,
                  "constrained_pin_transition": SLEW_PS, "total_output_net_capacitance": LOAD_FF}
        if len(axes) == 1:
            return interpolate(axes[0][1], rows[0], points[axes[0][0]])
        (first, first_index), (second, second_index) = axes
        column = [interpolate(second_index, row, points[second]) for row in rows]
        return interpolate(first_index, column, points[first])

    def figures(self, early):
        """Each pin's setup and hold constraint, clock-to-output delay and clock insertion at the boundary."""
        result = {}
        for pin, arcs in self.pins.items():
            for kind, tables in arcs:
                if kind in ("setup_rising", "hold_rising"):
                    result[(pin, kind.split("_")[0])] = max(tables.values())
                elif kind == "rising_edge":
                    delays = [tables["cell_rise"], tables["cell_fall"]]
                    if early:
                        result[(pin, "clock_to_output_min")] = min(delays)
                    else:
                        result[(pin, "clock_to_output")] = max(delays)
                elif kind == "min_clock_tree_path":
                    result[(pin, "insertion_min")] = tables["cell_rise"]
                elif kind == "max_clock_tree_path":
                    result[(pin, "insertion_max")] = tables["cell_rise"]
                else:
                    raise ValueError(f"{self.path}: pin {pin}: timing type {kind} not expected")
        return result


def models(views, corner):
    late = Library(Path(views) / f"nbr_table_{corner}.lib")
    early = Library(Path(views) / f"nbr_table_{corner}_early.lib")
    if set(late.pins) != set(early.pins):
        raise ValueError(f"{corner}: the two libraries have different pins")
    return late, early


def group_of(pin):
    base = pin.split("[")[0]
    for label, ports in GROUPS:
        if base in ports:
            return label
    raise ValueError(f"port {pin} is in no group")


# Which side of a figure is optimistic for the chip: a later figure for "low" kinds, an earlier one otherwise
LOW_KINDS = ("clock_to_output_min", "insertion_min")


def compare(views, flat_dir):
    """Flat figure against the model's, per port and kind. Returns the number of failures."""
    failures = 0
    print("Flat analysis against the models, ps. Gap: positive where the model is optimistic.")
    print(f"Fails on any optimistic gap over {ROUNDING_PS} ps, and on the worst port of a group more than "
          f"{PESSIMISM_LIMIT_PS:g} ps pessimistic")
    for corner in CORNERS:
        late, early = models(views, corner)
        # Setup and hold are read from both libraries, since the chip reads setup from the max and hold from the min.
        model = {"late": late.figures(False), "early": early.figures(True)}
        path = Path(flat_dir) / f"flat_{corner}.tsv"
        rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines()[1:]]
        if not rows:
            raise ValueError(f"{path}: empty")
        worst = {}
        optimistic = 0
        largest_pessimism = (0.0, "")
        for port, kind, flat_text in rows:
            flat = float(flat_text)
            sources = {"clock_to_output": ["late"], "clock_to_output_min": ["early"]}.get(kind, ["late", "early"])
            gaps = []
            for source in sources:
                if (port, kind) not in model[source]:
                    print(f"  FAIL {corner}: {port} has no {kind} arc in the {source} model")
                    failures += 1
                    continue
                value = model[source][(port, kind)]
                gap = value - flat if kind in LOW_KINDS else flat - value
                if gap > ROUNDING_PS:
                    print(f"  FAIL {corner}: {port} {kind} in the {source} model is {value:.2f} against "
                          f"{flat:.2f} flat, optimistic by {gap:.2f}")
                    optimistic += 1
                if -gap > largest_pessimism[0]:
                    largest_pessimism = (-gap, f"{port} {kind}")
                gaps.append(gap)
            if not gaps:
                continue
            # A port's gap is that of its more optimistic library, and a group's worst port the one that binds.
            gap = max(gaps)
            key = (group_of(port), kind)
            binding = -flat if kind in LOW_KINDS else flat
            if key not in worst or binding > worst[key][0] or (binding == worst[key][0] and gap > worst[key][3]):
                worst[key] = (binding, port, flat, gap)
        failures += optimistic
        order = [label for label, _ in GROUPS]
        for (group, kind), (_, port, flat, gap) in sorted(worst.items(),
                                                                 key=lambda item: (order.index(item[0][0]), item[0][1])):
            verdict = "ok"
            if -gap > PESSIMISM_LIMIT_PS:
                verdict = "FAIL, too pessimistic"
                failures += 1
            elif gap > ROUNDING_PS:
                verdict = "FAIL, optimistic"
            print(f"  {corner:7s} {kind:19s} flat {flat:8.2f}  gap {gap:6.2f}  {port:18s} {group:28.28s} {verdict}")
        print(f"  {corner:7s} {len(rows)} port figures, {optimistic} optimistic, largest pessimism "
              f"{largest_pessimism[0]:.2f} ps ({largest_pessimism[1] or 'none'})")
    return failures


def describe(figures, early_figures, ports, pins):
    merged = {}
    for pin in pins:
        if pin.split("[")[0] not in ports:
            continue
        for (name, kind), value in list(figures.items()) + list(early_figures.items()):
            if name != pin:
                continue
            low = kind in LOW_KINDS
            if kind not in merged:
                merged[kind] = value
            else:
                merged[kind] = min(merged[kind], value) if low else max(merged[kind], value)
    parts = []
    if "insertion_min" in merged:
        parts.append(f"insertion {merged['insertion_min']:.0f} to {merged['insertion_max']:.0f} ps")
    if "setup" in merged:
        parts.append(f"setup {merged['setup']:.0f} ps")
    if "hold" in merged:
        parts.append(f"hold {merged['hold']:.0f} ps")
    if "clock_to_output" in merged:
        parts.append(f"{merged['clock_to_output_min']:.0f} to {merged['clock_to_output']:.0f} ps")
    return ", ".join(parts) if parts else "no arc"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder with the late and early Liberty models of SS, TT and FF")
    parser.add_argument("--flat", help="folder with scripts/flat_boundary.tcl's tables of the three corners")
    arguments = parser.parse_args()

    print(f"Liberty models in {arguments.views}, ideal edges, outputs at {LOAD_FF:g} fF, worst port of each group")
    print("(clock-to-output from the earliest change in the early library to the latest in the late one)")
    libraries = {corner: models(arguments.views, corner) for corner in CORNERS}
    for corner, (late, _) in libraries.items():
        for pin in late.pins:
            group_of(pin)
    for label, ports in GROUPS:
        print(label)
        for corner in CORNERS:
            late, early = libraries[corner]
            print(f"  {corner:8s} {describe(late.figures(False), early.figures(True), ports, late.pins)}")
    if arguments.flat:
        failures = compare(arguments.views, arguments.flat)
        if failures:
            sys.exit(f"liberty_summary: FAIL, {failures} problems against the flat analysis")
        print("liberty_summary: PASS, no model optimistic and every group's worst port within "
              f"{PESSIMISM_LIMIT_PS:g} ps")


if __name__ == "__main__":
    main()
