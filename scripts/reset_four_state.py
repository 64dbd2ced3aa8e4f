#!/usr/bin/env python3
"""Four-state reset simulation of a netlist of the block."""
import argparse
import os
import time

from scan_shift import compile_bench, fail, prepare_netlist, run_bench


def main():
    parser = argparse.ArgumentParser(description="Reset the synthesized netlist from an unknown state.")
    parser.add_argument("--netlist", default="build/nbr_table/synth.v", help="netlist: the synthesized one, or a final one with its chains stitched")
    parser.add_argument("--build", default="build/own/reset_four_state", help="work folder")
    parser.add_argument("--reset-edges", type=int, nargs="+", default=[3, 16],
                        help="rising edges with rst_n low, one run each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    args = parser.parse_args()

    name = "reset_four_state"
    started = time.time()
    if not os.path.exists(args.netlist):
        fail(name, f"no netlist {args.netlist}")
    os.makedirs(args.build, exist_ok=True)
    sources = prepare_netlist(args.netlist, args.build)
    image = compile_bench(name, args.build, "reset_four_state_tb", sources, args.timeout)

    misses = []
    for edges in args.reset_edges:
        log = os.path.join(args.build, f"reset_{edges}.log")
        output = run_bench(name, image, [f"+reset_edges={edges}"], log, args.timeout)
        lines = [line for line in output.splitlines() if line.startswith("reset_four_state_tb:")]
        print("\n".join(lines))
        if not lines or lines[-1] != "reset_four_state_tb: PASS":
            first = lines[0].split(": ", 1)[-1] if lines else "no result from the testbench"
            misses.append(f"reset of {edges} edges, first {first}")

    print(f"{name}: {time.time() - started:.0f} s")
    if misses:
        fail(name, "; ".join(misses))
    print(f"{name}: PASS")


if __name__ == "__main__":
    main()
