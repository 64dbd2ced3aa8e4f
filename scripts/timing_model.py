#!/usr/bin/env python3
"""Write the block's Liberty timing models of one corner from flow/model_tables.tcl's flat tables."""

import argparse
import csv
import gzip
import math
import re
from collections import defaultdict
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def read_tables(path):
    header = {}
    pins = {"input": {}, "output": [], "clock": {}, "driven": {}}
    grid = defaultdict(dict)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            kind, pin, value = row["kind"], row["pin"], row["value"]
            if kind in ("period", "area", "library"):
                header[kind] = value
            elif kind == "driver":
                header["driver"] = (pin, value)
            elif kind == "driven":
                pins["driven"][(pin, row["transition"])] = float(value)
            elif kind in ("input", "clock"):
                pins[kind].setdefault(pin, {})[row["index"]] = float(value)
            elif kind == "output":
                pins["output"].append(pin)
            else:
                key = (kind, pin, row["transition"])
                index = None if row["index"] == "-" else float(row["index"])
                grid[key][(float(row["clock_slew"]), index)] = float(value)
    return header, pins, grid


def conditions(library):
    """Nominal process, voltage and temperature of the kit's library of the corner."""
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt", errors="replace") as handle:
        text = handle.read(20000)
    values = {}
    for name in ("nom_process", "nom_voltage", "nom_temperature"):
        match = re.search(name + r"\s*:\s*([-\d.]+)", text)
        if not match:
            raise ValueError(f"{library}: no {name}")
        values[name] = float(match.group(1))
    return values


def linear(index, values, point):
    """Linear interpolation, extended past either end as Liberty readers do."""
    if len(index) == 1:
        return values[0]
    low = 0
    while low < len(index) - 2 and point > index[low + 1]:
        low += 1
    share = (point - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def driver_tables(cell, library):
    """The delay and transition tables of a one-input buffer or inverter, by output transition."""
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt", errors="replace") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ValueError(f"{library}: no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    tables = {}
    for group in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(group + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*'
                          r"values\s*\((.*?)\);", body, re.DOTALL)
        if not match:
            raise ValueError(f"{library}: {cell} has no {group} table with its own index")
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        tables[group] = ([float(value) for value in match.group(1).split(",")],
                         [float(value) for value in match.group(2).split(",")], rows)
    return tables


def look_up(table, slew, load):
    slews, loads, rows = table
    return linear(slews, [linear(loads, row, load) for row in rows], slew)


def effective_capacitance(name, transition, drive, wire, arrival):
    """The lumped load at which the driver reaches the net's first loads as it does through the extracted net.

    The driver's input is an ideal edge, and its delay counts from its delay into no load, as a driving cell's
    delay does at a port."""
    delay = drive[f"cell_{transition}"]
    slew = drive[f"{transition}_transition"]
    slews = sorted(wire)
    times = [wire[point] for point in slews]

    def lumped_arrival(load):
        return look_up(delay, 0.0, load) - look_up(delay, 0.0, 0.0) + linear(slews, times, look_up(slew, 0.0, load))

    low, high = 0.0, 1000.0
    if lumped_arrival(low) > arrival or lumped_arrival(high) < arrival:
        raise ValueError(f"{name}: no lumped load gives the driven arrival of {arrival:.2f} ps ({transition})")
    for _ in range(60):
        middle = (low + high) / 2.0
        if lumped_arrival(middle) > arrival:
            high = middle
        else:
            low = middle
    return low


def rounded(value, up):
    """Two decimals, rounded away from the optimistic side."""
    scaled = value * 100.0
    return (math.ceil(scaled - 1e-6) if up else math.floor(scaled + 1e-6)) / 100.0


def table(points, axis_1, axis_2, up):
    """Rows over axis_1, columns over axis_2, from {(axis_1 value, axis_2 value): figure}."""
    rows = []
    for first in axis_1:
        row = []
        for second in axis_2:
            if (first, second) not in points:
                raise ValueError(f"no figure at {first}, {second}")
            row.append(f"{rounded(points[(first, second)], up):.2f}")
        rows.append(", ".join(row))
    return rows


def axes(grid, kind):
    firsts, seconds = set(), set()
    for (entry_kind, _, _), points in grid.items():
        if entry_kind == kind:
            for first, second in points:
                firsts.add(first)
                seconds.add(second)
    return sorted(firsts), sorted(seconds)


def write_values(lines, indent, group, template, rows):
    lines.append(f"{indent}{group} ({template}) {{")
    if len(rows) == 1:
        lines.append(f'{indent}  values ("{rows[0]}");')
    else:
        lines.append(f'{indent}  values ( \\')
        for number, row in enumerate(rows):
            tail = ", \\" if number < len(rows) - 1 else " \\"
            lines.append(f'{indent}    "{row}"{tail}')
        lines.append(f"{indent}  );")
    lines.append(f"{indent}}}")


def pin_lines(name, direction, capacitance, arcs, clock=False):
    lines = [f'    pin ("{name}") {{', f"      direction : {direction};"]
    if clock:
        lines.append("      clock : true;")
    if capacitance is not None:
        lines.append(f"      capacitance : {capacitance:.4f};")
    lines += ["      related_power_pin : VDD;", "      related_ground_pin : VSS;"]
    lines += arcs
    lines.append("    }")
    return lines


def write_model(tables, corner, early, output):
    header, pins, grid = read_tables(tables)
    kit = conditions(header["library"])
    clock_slews, data_slews = axes(grid, "setup")
    clock_slews_out, loads = axes(grid, "late")
    if clock_slews != clock_slews_out:
        raise ValueError("inputs and outputs were timed at different clock transitions")
    library_name = f"nbr_table_{corner}" + ("_early" if early else "")
    use = "min" if early else "max"

    lines = [
        f"/* Timing model of nbr_table at {CORNER_NAMES[corner]}, the {use} library of the corner's pair.",
        "   Generated by scripts/timing_model.py from the flat analysis of the final database (flow/model_tables.tcl).",
        f"   Outputs carry the {'earliest' if early else 'latest'} clock-to-output delay, and inputs "
        f"{'the effective load for the budgets driver' if early else 'their whole net'} as capacitance.",
        "   The checks and the clock insertion are the same in both libraries. */",
        f"library ({library_name}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        "  capacitive_load_unit (1, ff);",
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        "  leakage_power_unit : 1nW;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1.0;",
        f"  nom_process : {kit['nom_process']:g};",
        f"  nom_voltage : {kit['nom_voltage']:g};",
        f"  nom_temperature : {kit['nom_temperature']:g};",
        f"  voltage_map (VDD, {kit['nom_voltage']:g});",
        "  voltage_map (VSS, 0);",
        f"  operating_conditions ({CORNER_NAMES[corner]}) {{",
        f"    process : {kit['nom_process']:g};",
        f"    voltage : {kit['nom_voltage']:g};",
        f"    temperature : {kit['nom_temperature']:g};",
        "  }",
        f"  default_operating_conditions : {CORNER_NAMES[corner]};",
        "",
        "  lu_table_template (clock_to_output) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{", ".join(f"{value:g}" for value in clock_slews)}");',
        f'    index_2 ("{", ".join(f"{value:g}" for value in loads)}");',
        "  }",
        "  lu_table_template (port_check) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1 ("{", ".join(f"{value:g}" for value in clock_slews)}");',
        f'    index_2 ("{", ".join(f"{value:g}" for value in data_slews)}");',
        "  }",
        "  lu_table_template (clock_insertion) {",
        "    variable_1 : input_net_transition;",
        f'    index_1 ("{", ".join(f"{value:g}" for value in clock_slews)}");',
        "  }",
    ]

    # Buses
    names = list(pins["input"]) + list(pins["clock"]) + pins["output"]
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    for bus, bits in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            raise ValueError(f"bus {bus} has bits {sorted(bits)}")
        lines += [
            f"  type ({bus}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {len(bits)};",
            f"    bit_from : {len(bits) - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]

    lines += [
        "",
        "  cell (nbr_table) {",
        f"    area : {float(header['area']):.3f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    pg_pin (VDD) {",
        "      voltage_name : VDD;",
        "      pg_type : primary_power;",
        "    }",
        "    pg_pin (VSS) {",
        "      voltage_name : VSS;",
        "      pg_type : primary_ground;",
        "    }",
    ]

    def timing(related, timing_type, groups):
        arc = ["      timing () {"]
        if related:
            arc.append(f'        related_pin : "{related}";')
        arc.append(f"        timing_type : {timing_type};")
        if timing_type.endswith("clock_tree_path"):
            arc.append("        timing_sense : positive_unate;")
        for group, template, rows in groups:
            write_values(arc, "        ", group, template, rows)
        arc.append("      }")
        return arc

    def pin_arcs(name, direction):
        arcs = []
        if direction == "clock":
            for kind, timing_type in (("insertion_early", "min_clock_tree_path"),
                                      ("insertion_late", "max_clock_tree_path")):
                groups = []
                for transition, group in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    points = grid[(kind, name, transition)]
                    values = [f"{rounded(points[(slew, None)], kind == 'insertion_late'):.2f}" for slew in clock_slews]
                    groups.append((group, "clock_insertion", [", ".join(values)]))
                arcs += timing(None, timing_type, groups)
        elif direction == "input":
            for kind in ("setup", "hold"):
                groups = []
                for transition in ("rise", "fall"):
                    points = grid.get((kind, name, transition))
                    if points:
                        groups.append((f"{transition}_constraint", "port_check",
                                       table(points, clock_slews, data_slews, True)))
                if groups:
                    arcs += timing("clk", f"{kind}_rising", groups)
        else:
            delay, slew = ("early", "early_slew") if early else ("late", "late_slew")
            groups = []
            for transition in ("rise", "fall"):
                points = grid.get((delay, name, transition))
                if points:
                    groups.append((f"cell_{transition}", "clock_to_output", table(points, clock_slews, loads, not early)))
                    groups.append((f"{transition}_transition", "clock_to_output",
                                   table(grid[(slew, name, transition)], clock_slews, loads, not early)))
            if groups:
                arcs += timing("clk", "rising_edge", groups)
        return arcs

    # Pin capacitance: the whole net in the late library, and in the early one the effective load for the budgets'
    # driver, held between the net's pins alone and the whole net
    drive = driver_tables(*header["driver"])

    def capacitance(name, figures):
        if not early:
            return math.ceil(figures["late"] * 1e4) / 1e4
        loads = []
        for transition in ("rise", "fall"):
            wire = {slew: value for (slew, _), value in grid.get(("wire", name, transition), {}).items()}
            if (name, transition) in pins["driven"] and wire:
                loads.append(effective_capacitance(name, transition, drive, wire, pins["driven"][(name, transition)]))
        if not loads:
            return math.floor(figures["early"] * 1e4) / 1e4
        return math.floor(min(max(min(loads), figures["early"]), figures["late"]) * 1e4) / 1e4

    for name, figures in pins["clock"].items():
        lines += pin_lines(name, "input", capacitance(name, figures), pin_arcs(name, "clock"), clock=True)

    def emit(name, direction):
        if direction == "input":
            return pin_lines(name, "input", capacitance(name, pins["input"][name]), pin_arcs(name, "input"))
        return pin_lines(name, "output", None, pin_arcs(name, "output"))

    singles = [(name, "input") for name in pins["input"]] + [(name, "output") for name in pins["output"]]
    done = set()
    for name, direction in singles:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if not match:
            lines += emit(name, direction)
            continue
        bus = match.group(1)
        if bus in done:
            continue
        done.add(bus)
        lines += [f"    bus ({bus}) {{", f"      bus_type : {bus};", f"      direction : {direction};"]
        for bit in sorted(buses[bus], reverse=True):
            lines += ["  " + line for line in emit(f"{bus}[{bit}]", direction)]
        lines.append("    }")

    lines += ["  }", "}"]
    Path(output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", help="table of flow/model_tables.tcl for one corner")
    parser.add_argument("corner", choices=sorted(CORNER_NAMES))
    parser.add_argument("--late", required=True, help="Liberty file to write with the latest delays")
    parser.add_argument("--early", required=True, help="Liberty file to write with the earliest delays")
    arguments = parser.parse_args()
    write_model(arguments.tables, arguments.corner, False, arguments.late)
    write_model(arguments.tables, arguments.corner, True, arguments.early)


if __name__ == "__main__":
    main()
