#!/usr/bin/env python3
"""Cycle-level estimate of nbr_table lookup scheduling under the sustained workload."""

import argparse
import collections
import random
import sys

PORTS = 8
BANKS = 8
TAGS = 64
INGRESS_DEPTH = 4

# Cycles from the slot select that loads the launch register to the reorder
# buffer read (ready bit visible), and from that read to resp_valid.
SELECT_TO_READY = 7
READ_TO_RESPONSE = 2
EMPTY_QUEUE_BOUND = 19


class Port:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.ready = True
        self.ingress = []
        self.queues = [collections.deque() for _ in range(BANKS)]
        self.rob = collections.deque()
        self.outstanding = 0
        self.unanswered = [0] * BANKS
        self.answer_due = collections.deque()
        self.last_response = -1
        self.responses = 0


class Lookup:
    __slots__ = ("bank", "accepted", "qualified", "ready_at")

    def __init__(self, bank, accepted, qualified):
        self.bank = bank
        self.accepted = accepted
        self.qualified = qualified
        self.ready_at = None


def simulate(depth, cycles, warmup, seed, offer):
    ports = [Port(seed * 1000 + p) for p in range(PORTS)]
    end = warmup + cycles
    stats = {
        "responses": 0,
        "port_responses": [0] * PORTS,
        "empty_queue_max": 0,
        "qualified": 0,
        "empty_queue_count": 0,
        "bound_violations": 0,
        "peak_outstanding": 0,
        "tag_stall_cycles": 0,
    }

    for cycle in range(end):
        measuring = cycle >= warmup
        slot_rotation = (cycle + 1) % BANKS

        for p, port in enumerate(ports):

            # Responses that reach resp_valid this cycle count as answered
            while port.answer_due and port.answer_due[0][0] <= cycle:
                port.unanswered[port.answer_due.popleft()[1]] -= 1

            # Reorder buffer read of the head
            if port.rob and port.rob[0].ready_at is not None and port.rob[0].ready_at <= cycle:
                lookup = port.rob.popleft()
                response = cycle + READ_TO_RESPONSE
                latency = response - lookup.accepted
                if lookup.qualified:
                    if measuring:
                        stats["qualified"] += 1
                    if response > max(lookup.accepted + EMPTY_QUEUE_BOUND, port.last_response + 1):
                        stats["bound_violations"] += 1
                    if measuring and response > port.last_response + 1:
                        stats["empty_queue_max"] = max(stats["empty_queue_max"], latency)
                        stats["empty_queue_count"] += 1
                port.last_response = response
                port.answer_due.append((response, lookup.bank))
                port.outstanding -= 1
                if measuring:
                    stats["responses"] += 1
                    stats["port_responses"][p] += 1

            # Slot select for the next cycle's bank
            slot = (p + slot_rotation) % BANKS
            start_count = [len(q) for q in port.queues]
            if port.queues[slot]:
                port.queues[slot].popleft().ready_at = cycle + SELECT_TO_READY

            # Ingress to bank queues, every entry whose queue has room, oldest first per bank
            seen = set()
            kept = []
            for lookup in port.ingress:
                if lookup.bank not in seen and start_count[lookup.bank] < depth:
                    port.queues[lookup.bank].append(lookup)
                else:
                    kept.append(lookup)
                seen.add(lookup.bank)
            port.ingress = kept

            # Accept
            if port.ready and (offer >= 1.0 or port.random.random() < offer):
                bank = port.random.getrandbits(12) & (BANKS - 1)
                lookup = Lookup(bank, cycle, port.unanswered[bank] == 0)
                port.unanswered[bank] += 1
                port.ingress.append(lookup)
                port.rob.append(lookup)
                port.outstanding += 1

            # Registered ready
            port.ready = len(port.ingress) < INGRESS_DEPTH and port.outstanding < TAGS
            if measuring:
                stats["peak_outstanding"] = max(stats["peak_outstanding"], port.outstanding)
                if port.outstanding >= TAGS:
                    stats["tag_stall_cycles"] += 1

    stats["lookups_per_cycle"] = stats["responses"] / cycles
    stats["port_min"] = min(stats["port_responses"]) / cycles
    stats["tag_stall_fraction"] = stats["tag_stall_cycles"] / (cycles * PORTS)
    return stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", type=int, nargs="+", default=[2, 3, 4, 5, 6])
    parser.add_argument("--cycles", type=int, default=16000, help="measured cycles")
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--offer", type=float, default=1.0, help="chance that a port offers in a cycle")
    args = parser.parse_args()
    if args.cycles < 8000:
        parser.error("the workload measures at least 8000 cycles")

    print(f"{args.cycles} measured cycles after {args.warmup}, seeds {' '.join(map(str, args.seeds))}, "
          f"offer {args.offer}")
    print(f"{'QUEUE_DEPTH':>11} {'lookups/cycle':>18} {'slowest port':>13} {'empty-queue':>11} "
          f"{'not held':>8} {'max':>4} {'bound misses':>12} {'peak tags':>9} {'tag stall':>9}")
    violations = 0
    for depth in args.depths:
        runs = [simulate(depth, args.cycles, args.warmup, seed, args.offer) for seed in args.seeds]
        rates = [r["lookups_per_cycle"] for r in runs]
        misses = sum(r["bound_violations"] for r in runs)
        violations += misses
        print(f"{depth:>11} {min(rates):8.3f} to {max(rates):5.3f} "
              f"{min(r['port_min'] for r in runs):13.3f} "
              f"{sum(r['qualified'] for r in runs):11d} {sum(r['empty_queue_count'] for r in runs):8d} "
              f"{max(r['empty_queue_max'] for r in runs):4d} {misses:12d} "
              f"{max(r['peak_outstanding'] for r in runs):9d} "
              f"{max(r['tag_stall_fraction'] for r in runs):9.4f}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
