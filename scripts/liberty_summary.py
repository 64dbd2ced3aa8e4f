#!/usr/bin/env python3
"""Port timing of the block's Liberty models by port group, and optionally the gap to the flat analysis."""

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
    ("VDD, VSS", ["VDD", "VSS"]),
]

LOAD_FF = 5.0
CORNERS = ["slow", "typical", "fast"]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def interpolate(index, values, load):
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= load <= high:
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise ValueError(f"load {load} fF outside the table {index}")


def pin_blocks(text):
    """Yield (pin name, body) for every pin group of the library."""
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.MULTILINE):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def timing_blocks(body):
    for match in re.finditer(r"timing\(\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth:
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
            position += 1
        yield body[match.end():position - 1]


def table_values(block, name):
    """The index and values of one table, or the single value of a scalar one."""
    match = re.search(name + r"\(([^)]*)\)\s*\{(.*?)\}", block, re.DOTALL)
    if not match:
        return None
    inner = match.group(2)
    index = re.search(r'index_1\("([^"]*)"\)', inner)
    values = numbers(re.search(r'values\("([^"]*)"\)', inner).group(1))
    if index:
        return interpolate(numbers(index.group(1)), values, LOAD_FF)
    return values[0]


def summarize(path):
    text = Path(path).read_text()
    figures = {}
    for pin, body in pin_blocks(text):
        base = pin.split("[")[0]
        entry = figures.setdefault(base, {})
        for block in timing_blocks(body):
            kind = re.search(r"timing_type\s*:\s*(\w+)", block).group(1)
            if kind in ("setup_rising", "hold_rising"):
                value = max(table_values(block, "rise_constraint"), table_values(block, "fall_constraint"))
                key = kind.split("_")[0]
                entry[key] = max(entry.get(key, value), value)
            elif kind == "rising_edge":
                for table in ("cell_rise", "cell_fall"):
                    value = table_values(block, table)
                    low, high = entry.get("output", (value, value))
                    entry["output"] = (min(low, value), max(high, value))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                entry[kind] = table_values(block, "cell_rise")
            else:
                raise ValueError(f"{path}: pin {pin}: timing type {kind} not expected")
    return figures


def per_pin(path):
    """Each pin's largest setup and hold constraint and latest clock-to-output delay at the load."""
    text = Path(path).read_text()
    pins = {}
    for pin, body in pin_blocks(text):
        for block in timing_blocks(body):
            kind = re.search(r"timing_type\s*:\s*(\w+)", block).group(1)
            if kind in ("setup_rising", "hold_rising"):
                value = max(table_values(block, "rise_constraint"), table_values(block, "fall_constraint"))
                pins[(pin, kind.split("_")[0])] = value
            elif kind == "rising_edge":
                rise, fall = table_values(block, "cell_rise"), table_values(block, "cell_fall")
                pins[(pin, "clock_to_output")] = max(rise, fall)
                pins[(pin, "clock_to_output_min")] = min(rise, fall)
    return pins


def flat_gaps(views, flat_dir):
    """Flat figure less the model's, per port group and kind, from scripts/flat_boundary.tcl's tables."""
    print("Flat analysis less the model, ps (positive: the model is optimistic), worst port of each group")
    for corner in ("slow", "fast"):
        model = per_pin(Path(views) / f"nbr_table_{corner}.lib")
        gaps = {}
        with open(Path(flat_dir) / f"flat_{corner}.tsv") as handle:
            next(handle)
            for line in handle:
                port, kind, flat = line.split("\t")
                if (port, kind) not in model:
                    raise ValueError(f"{corner}: {port} has no {kind} arc in the model")
                group = next(label for label, ports in GROUPS if port.split("[")[0] in ports)
                # The earliest output change is optimistic for the chip's hold when the model's is later.
                if kind == "clock_to_output_min":
                    gap = model[(port, kind)] - float(flat)
                else:
                    gap = float(flat) - model[(port, kind)]
                if (group, kind) not in gaps or gap > gaps[(group, kind)][0]:
                    gaps[(group, kind)] = (gap, port)
        if not gaps:
            raise ValueError(f"{corner}: the flat table is empty")
        order = [label for label, _ in GROUPS]
        for (group, kind), (gap, port) in sorted(gaps.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            print(f"  {corner:5s} {kind:19s} {gap:6.1f}  {port:20s} {group}")


def describe(figures, ports):
    merged = {}
    for port in ports:
        if port not in figures:
            raise ValueError(f"port {port} missing from the model")
        for key, value in figures[port].items():
            if key == "output":
                low, high = merged.get(key, value)
                merged[key] = (min(low, value[0]), max(high, value[1]))
            elif key == "min_clock_tree_path":
                merged[key] = min(merged.get(key, value), value)
            else:
                merged[key] = max(merged.get(key, value), value)
    parts = []
    if "min_clock_tree_path" in merged:
        parts.append(f"insertion {merged['min_clock_tree_path']:.0f} to {merged['max_clock_tree_path']:.0f} ps")
    if "setup" in merged:
        parts.append(f"setup {merged['setup']:.0f} ps")
    if "hold" in merged:
        parts.append(f"hold {merged['hold']:.0f} ps")
    if "output" in merged:
        parts.append(f"{merged['output'][0]:.0f} to {merged['output'][1]:.0f} ps")
    return ", ".join(parts) if parts else "no arc"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder with nbr_table_slow.lib, nbr_table_typical.lib and nbr_table_fast.lib")
    parser.add_argument("--flat", help="folder with flat_slow.tsv and flat_fast.tsv of scripts/flat_boundary.tcl")
    arguments = parser.parse_args()

    models = {corner: summarize(Path(arguments.views) / f"nbr_table_{corner}.lib") for corner in CORNERS}
    grouped = {port for _, ports in GROUPS for port in ports}
    for corner, figures in models.items():
        extra = set(figures) - grouped
        if extra:
            sys.exit(f"{corner}: ports in no group: {', '.join(sorted(extra))}")

    print(f"Liberty models in {arguments.views}, outputs at {LOAD_FF:g} fF, largest constraint of each group")
    for label, ports in GROUPS:
        print(label)
        for corner in CORNERS:
            print(f"  {corner:8s} {describe(models[corner], ports)}")
    if arguments.flat:
        flat_gaps(arguments.views, arguments.flat)


if __name__ == "__main__":
    main()
