#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched stage netlist."""
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

KIT_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROJECT_MODELS = [os.path.join(ROOT, "sim", file) for file in ("fakeram_256x64.v", "fakeregfile_64x64.v")]
STAGES = ["final", "route", "cts", "place", "global_place"]
CHAINS = 8

# Icarus warns on these specify lines of the kit's flop models and skips them, and we simulate without their delays.
KNOWN_WARNINGS = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


def fail(name, reason):
    print(f"{name}: FAIL {reason}")
    sys.exit(1)


# Chain tracing in the database, run under openroad -python
def trace_chains(database, netlist, output):
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database)
    design.evalTclString(f"write_verilog {netlist}")
    block = design.getBlock()

    # Scan loads of a net, through buffers and inverters, each with the cells passed on the way
    def next_stops(net, passed, seen):
        stops = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                stops.append(("flop", inst, passed))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and inst.getName() not in seen:
                seen.add(inst.getName())
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet():
                        stops += next_stops(out.getNet(), passed + [master], seen)
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                stops.append(("port", bterm, passed))
        return stops

    chains = []
    for chain in range(CHAINS):
        record = {"chain": chain, "flops": 0, "inverters": 0, "buffers": 0, "inverting": False, "error": None,
                  "members": []}
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        seen = set()
        while True:
            stops = next_stops(net, [], seen) if net else []
            if len(stops) != 1:
                names = [stop[1].getName() for stop in stops]
                record["error"] = f"{len(stops)} scan loads after {record['flops']} flops {names[:4]}"
                break
            kind, item, passed = stops[0]
            inverters = sum("INV" in master for master in passed)
            record["inverters"] += inverters
            record["buffers"] += len(passed) - inverters
            if kind == "port":
                if item.getName() != f"scan_out[{chain}]":
                    record["error"] = f"ends on {item.getName()}"
                break
            if item.getName() in seen:
                record["error"] = f"loops at {item.getName()}"
                break
            seen.add(item.getName())
            record["flops"] += 1
            record["members"].append(item.getName())
            net = item.findITerm("QN").getNet()
        record["inverting"] = (record["flops"] + record["inverters"]) % 2 == 1
        chains.append(record)
    scan_flops = sum(inst.getMaster().getName().startswith("SDFH") for inst in block.getInsts())
    with open(output, "w") as handle:
        json.dump({"scan_flops": scan_flops, "chains": chains}, handle, indent=1)


# Netlist and cell models for Icarus
# The kit models are RVT only, so every LVT and SLVT cell takes its RVT model. The flops get a 10 ps clock-to-output delay,
# because with zero delays a gated or buffered clock edge arrives some delta cycles after the launching flop has
# already switched, and the capturing flop would take the new value.
def prepare_netlist(source, build):
    masters = set()

    def rename(match):
        base = match.group(2)
        masters.add(base)
        if base.startswith("ICG"):
            return match.group(1) + "ICG_sim" + match.group(3)
        if base.startswith(("DFF", "SDF")):
            return match.group(1) + base + "_sim" + match.group(3)
        return match.group(1) + base + "_ASAP7_75t_R" + match.group(3)

    pattern = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(?:SL|L|R)(\s)", re.M)
    with open(source) as handle:
        text = pattern.sub(rename, handle.read())
    netlist = os.path.join(build, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    seq_models = open(os.path.join(KIT_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")).read()
    lines = ["// Generated by scripts/scan_shift.py: flop wrappers with a clock-to-output delay", "`timescale 1ns/1ps"]
    for base in sorted(master for master in masters if master.startswith(("DFF", "SDF"))):
        header = re.search(rf"module {base}_ASAP7_75t_R \(([^)]*)\);", seq_models)
        if not header:
            raise SystemExit(f"gate-level models: FAIL no kit model for {base}")
        pins = [pin.strip() for pin in header.group(1).split(",")]
        inputs = [pin for pin in pins if pin != "QN"]
        connections = ", ".join(f".{pin}({pin})" for pin in inputs)
        lines += [
            f"module {base}_sim (QN, {', '.join(inputs)});",
            f"  output QN;",
            f"  input {', '.join(inputs)};",
            f"  wire state;",
            f"  {base}_ASAP7_75t_R u_cell (.QN(state), {connections});",
            f"  assign #0.01 QN = state;",
            f"endmodule",
        ]

    # The kit's ICGx1 would clash with the project's model of it, so the project's model is compiled under a new name.
    icg = open(os.path.join(ROOT, "sim/ICGx1_ASAP7_75t_R.v")).read()
    icg = icg.replace("module ICGx1_ASAP7_75t_R", "module ICG_sim")
    lines.append(icg)
    wrappers = os.path.join(build, "cells_sim.v")
    with open(wrappers, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [netlist, wrappers]


def compile_bench(name, build, top, sources, timeout):
    image = os.path.join(build, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", top, os.path.join(ROOT, f"tests/cases/{top}.sv")] + sources
    command += PROJECT_MODELS + [os.path.join(KIT_MODELS, file) for file in KIT_FILES]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(name, f"iverilog did not run: {error}")
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if not KNOWN_WARNINGS.search(line)]
    if compiled.returncode != 0 or any("error" in line.lower() for line in messages):
        print("\n".join(messages[:20]))
        fail(name, f"iverilog exit {compiled.returncode}")
    return image


def run_bench(name, image, plusargs, log, timeout):
    try:
        run = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(name, f"vvp did not finish: {error}")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail(name, f"vvp exit {run.returncode}")
    return run.stdout


def inverted(bits):
    return bits.translate(str.maketrans("01", "10"))


# Shift length and polarity at which an output stream repeats an input stream
def measure(sent, seen, window=64):
    for length in range(1, len(seen) - window + 1):
        tail = seen[length - 1:]
        head = sent[:len(tail)]
        if tail == head:
            return length, False
        if tail == inverted(head):
            return length, True
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stage netlist.")
    parser.add_argument("--db-dir", default="build/nbr_table", help="folder of the stage databases")
    parser.add_argument("--stage", default="", help="stage database, by default the newest that exists")
    parser.add_argument("--netlist", default="", help="simulate this netlist instead of the stage's own")
    parser.add_argument("--build", default="build/own/scan_shift", help="work folder")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    parser.add_argument("--trace", nargs=3, metavar=("DB", "NETLIST", "JSON"), help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.trace:
        trace_chains(*args.trace)
        return

    name = "scan_shift"
    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    stages = [args.stage] if args.stage else STAGES
    found = [stage for stage in stages if os.path.exists(os.path.join(args.db_dir, f"{stage}.odb"))]
    if not found:
        fail(name, f"no stage database among {', '.join(stages)} in {args.db_dir}")
    stage = found[0]
    database = os.path.join(args.db_dir, f"{stage}.odb")

    # Chains in the database
    stage_netlist = os.path.join(args.build, f"{stage}.v")
    traced = os.path.join(args.build, "chains.json")
    for path in (stage_netlist, traced):
        if os.path.exists(path):
            os.remove(path)
    command = [args.openroad, "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__),
               "--trace", database, stage_netlist, traced]
    try:
        traced_run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(name, f"openroad did not run: {error}")
    if traced_run.returncode != 0 or not os.path.exists(traced) or not os.path.exists(stage_netlist):
        print(traced_run.stdout[-2000:] + traced_run.stderr[-2000:])
        fail(name, f"openroad wrote no chain trace or netlist for {database}")
    trace = json.load(open(traced))
    chains = trace["chains"]
    broken = [f"chain {c['chain']} {c['error']}" for c in chains if c["error"]]
    if broken:
        fail(name, f"broken in the database: {'; '.join(broken)}")
    chained = sum(c["flops"] for c in chains)
    if chained != trace["scan_flops"]:
        fail(name, f"{chained} of the {trace['scan_flops']} scan flops in {database} are on a chain")
    netlist = args.netlist or stage_netlist
    print(f"{name}: {database}, {chained} scan flops in {CHAINS} chains, netlist {netlist}")

    # Patterns, one random stream per chain
    cycles = max(c["flops"] for c in chains) + 256
    generator = random.Random(args.seed)
    sent = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    pattern_file = os.path.join(args.build, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")

    # Simulation
    output_file = os.path.join(args.build, "scan_out.txt")
    if os.path.exists(output_file):
        os.remove(output_file)
    sources = prepare_netlist(netlist, args.build)
    image = compile_bench(name, args.build, "scan_shift_tb", sources, args.timeout)
    run_bench(name, image, [f"+cycles={cycles}", f"+patterns={pattern_file}", f"+output={output_file}"],
              os.path.join(args.build, "sim.log"), args.timeout)
    rows = open(output_file).read().split()
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        fail(name, f"{len(rows)} output rows of {cycles} in {output_file}")
    seen = ["".join(row[CHAINS - 1 - chain] for row in rows).lower() for chain in range(CHAINS)]

    # Length and polarity of every chain
    misses = []
    for record in chains:
        chain = record["chain"]
        expected = (record["flops"], record["inverting"])
        measured = measure(sent[chain], seen[chain])
        polarity = "inverting" if record["inverting"] else "non-inverting"
        if measured == expected:
            print(f"chain {chain}: {expected[0]} flops, {record['inverters']} inverters, {record['buffers']} buffers, "
                  f"{polarity}, shifted pattern matches")
            continue
        if measured:
            text = f"measured {measured[0]} flops {'inverting' if measured[1] else 'non-inverting'}"
        else:
            unknown = [cycle for cycle in range(expected[0] - 1, cycles) if seen[chain][cycle] not in "01"]
            others = [(other, measure(sent[other], seen[chain])) for other in range(CHAINS) if other != chain]
            others = [(other, found) for other, found in others if found]
            if unknown:
                text = f"scan_out shows X or Z in {len(unknown)} of the last {cycles - expected[0] + 1} cycles"
            elif others:
                text = f"scan_out repeats the pattern of scan_in[{others[0][0]}] after {others[0][1][0]} flops"
            else:
                text = "scan_out does not repeat the shifted pattern at any length"
        print(f"chain {chain}: {expected[0]} flops, {polarity} in the database, {text}")
        misses.append(f"chain {chain}")

    print(f"{name}: {cycles} shift cycles, {time.time() - started:.0f} s")
    if misses:
        fail(name, f"not shifting as traced: {', '.join(misses)}")
    print(f"{name}: PASS")


if __name__ == "__main__":
    main()
