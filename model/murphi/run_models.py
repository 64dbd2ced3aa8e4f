#!/usr/bin/env python3
"""Build and run the Murphi models of nbr_table, including the rejected rules."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
THREADS = 2
TIME_LIMIT_S = 300

# Name, model, constant overrides, expected error (None for a clean pass)
RUNS = [
    ("messages", "nbr_messages.m", {}, None),
    ("pipeline", "nbr_pipeline.m", {}, None),
    ("pipeline_drain", "nbr_pipeline.m", {"TAGS": "3", "CHECK_DRAIN": "true"}, None),

    ("messages_agent_clears_request", "nbr_messages.m",
     {"AGENT_CLEARS_REQUEST": "true"}, "configuration slot claimed twice"),
    ("messages_forced_slot", "nbr_messages.m",
     {"FORCED_SLOT": "true"}, "result carries data the bank did not read for it"),
    ("messages_forced_slot_keeps_lookup", "nbr_messages.m",
     {"FORCED_SLOT": "true", "FORCED_SLOT_KEEPS_LOOKUP": "true"}, "configuration write lost"),
    ("messages_yield_keeps_flag", "nbr_messages.m",
     {"YIELD_KEEPS_FLAG": "true"}, "lookup yields twice"),
    ("pipeline_one_dispatch", "nbr_pipeline.m",
     {"ONE_DISPATCH": "true"}, "ingress entry held while its queue has room"),
    ("pipeline_yield_without_flag", "nbr_pipeline.m",
     {"YIELD_WITHOUT_FLAG": "true"}, "lookup that joined an empty queue misses its slot"),
    ("pipeline_flag_before_pop", "nbr_pipeline.m",
     {"FLAG_BEFORE_POP": "true"}, "lookup that joined an empty queue misses its slot"),
    ("pipeline_forced_slot", "nbr_pipeline.m",
     {"FORCED_SLOT": "true"}, "lookup and configuration access meet in one slot"),
    ("pipeline_late_clear", "nbr_pipeline.m",
     {"LATE_CLEAR": "true"}, "configuration request taken twice"),
    ("pipeline_no_lost_slot", "nbr_pipeline.m",
     {"CONFIG_LOST_SLOTS_MAX": "0"}, "configuration request loses too many slots to queued lookups"),
    ("pipeline_long_tag_line", "nbr_pipeline.m",
     {"LINE_LENGTH": "BANK_STAGES + 2"}, "result arrives with no tag waiting for it"),
    ("pipeline_drain_11", "nbr_pipeline.m",
     {"TAGS": "3", "CHECK_DRAIN": "true", "DRAIN_CYCLES_MAX": "11"},
     "every lookup answered and the request served once the inputs stop"),
]


def write_variant(source, overrides, target):
    text = source.read_text()
    for name, value in overrides.items():
        text, count = re.subn(rf"^(  {name}: )[^;]+;", rf"\g<1>{value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found exactly once in {source.name}")
    target.write_text(text)


def run(name, model, overrides, expected, build):
    variant = build / f"{name}.m"
    verifier = build / name
    log = build / f"{name}.log"
    write_variant(HERE / model, overrides, variant)

    subprocess.run(["rumur", "--threads", str(THREADS), "--pack-state", "off",
                    "--output", str(verifier) + ".c", str(variant)], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(verifier), str(verifier) + ".c", "-lpthread"],
                   check=True)

    start = time.monotonic()
    with open(log, "w") as out:
        try:
            code = subprocess.run([str(verifier)], stdout=out, stderr=subprocess.STDOUT,
                                  timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            code = None
    elapsed = time.monotonic() - start

    text = log.read_text(errors="replace")
    explored = re.search(r"(\d+) states, (\d+) rules fired", text)
    states = int(explored.group(1)) if explored else None
    error = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    error = error.group(1).strip() if error else ""
    cycles = len(re.findall(r'^Rule "', text, flags=re.M))

    if code is None:
        verdict = "FAIL (time limit)"
    elif expected is None:
        verdict = "pass" if code == 0 and "No error found" in text else "FAIL"
    else:
        verdict = "counterexample" if code != 0 and expected in error else "FAIL"
    return verdict, states, elapsed, error, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--only", nargs="*", help="run names")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    selected = [r for r in RUNS if not args.only or r[0] in args.only]
    if not selected:
        raise SystemExit("no run selected")

    failures = 0
    lines = [f"{'run':36} {'result':16} {'states':>10} {'time s':>7}  error (trace length)"]
    for name, model, overrides, expected in selected:
        verdict, states, elapsed, error, cycles = run(name, model, overrides, expected, build)
        failures += verdict.startswith("FAIL")
        trace = f"{error} ({cycles} steps)" if error else ""
        line = f"{name:36} {verdict:16} {states if states is not None else '-':>10} {elapsed:7.1f}  {trace}"
        print(line, flush=True)
        lines.append(line)

    (build / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"{len(selected) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
