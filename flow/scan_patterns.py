#!/usr/bin/env python3
"""Writes the block's scan patterns with their expected responses.

Every expected bit comes from the netlist with the flops' states set directly
from the load, evaluated for one capture cycle, never from a simulation of
the chains.  The file is the scan pattern view of the hand-off.
"""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_model  # noqa: E402

RESET_PATTERNS = [
    ("core_rst_n", "core_clk"),
    ("core_rst_n", "fh_clk"),
    ("fh_rst_n", "fh_clk"),
    ("fh_rst_n", "core_clk"),
]
RESET_INPUTS = ("core_rst_n", "fh_rst_n")
RESET_ODDS = 16
OBSERVED = 16
BUDGET = 20000
CORE_SHARE = 3


def random_pattern(test, rng, clock, kind="random", reset=None):
    model = test.model
    states = {number: rng.getrandbits(1) for number in test.position}
    force = []
    for name in test.forced:
        if name in RESET_INPUTS:
            value = 0 if name == reset else (1 if reset else int(rng.randrange(RESET_ODDS) != 0))
        else:
            value = rng.getrandbits(1)
        force.append("01"[value])
    del model
    return {"kind": kind, "clock": clock, "load": test.load_bits(states), "force": "".join(force),
            "measure": None, "unload": None}


def flush_pattern(test):
    return {"kind": "flush", "clock": "none", "load": test.flush_load(), "force": None,
            "measure": None, "unload": None}


def expect(test, patterns):
    """Fills in measure and unload of every pattern from the logic model."""
    sources, mask, capture_mask, output_masks, captures = test.sources(patterns, extra_flush=False)
    masked = 0
    if captures:
        good = test.good(sources, mask)
        for bit, pattern in enumerate(captures):
            pattern["unload"] = test.unload_bits(good["next"], bit)
            measure = []
            for name in test.measured:
                one, zero = good["outputs"][name]
                measure.append("1" if one >> bit & 1 else "0" if zero >> bit & 1 else "X")
            pattern["measure"] = "".join(measure)
    for pattern in patterns:
        if pattern["clock"] == "none":
            states = test.states_of_load(pattern["load"])
            held = {number: ((1, 0) if value else (0, 1)) for number, value in states.items()}
            pattern["unload"] = test.unload_bits(held, 0)
    for pattern in patterns:
        for chain, bits in zip(test.chains, pattern["unload"]):
            masked += bits[:chain["length"]].count("X")
        masked += (pattern["measure"] or "").count("X")
    return masked


def fault_simulate(test, patterns, faults):
    """Faults of the list that the patterns detect, with the flush credited."""
    sources, mask, capture_mask, output_masks, captures = test.sources(patterns)
    good = test.good(sources, mask)
    detected = set()
    for fault in faults:
        found, undecided = test.model.fault_effect(fault, good, mask, mask, output_masks)
        if found:
            detected.add(fault)
    return detected


def deterministic_patterns(test, patterns, count, seed, skip, rng, limit):
    """Patterns from SAT for the faults of a sample that the others miss."""
    import scan_atpg

    model = test.model
    sample = scan_model.fault_order(model, seed)[skip:skip + count]
    detected = fault_simulate(test, patterns, sample)
    missed = [fault for fault in sample if fault not in detected]
    print(f"scan_patterns: {len(missed)} of {count} sampled faults missed by the random patterns", flush=True)
    generator = scan_atpg.Generator(test)
    cubes = []
    outcome = {"test": 0, "untestable": 0, "undecided": 0, "clock network": 0, "unobservable": 0}
    for fault in missed:
        cone = generator.cone(fault)
        if cone is None:
            outcome["clock network"] += 1
            continue
        if not cone["flops"] and not cone["outputs"]:
            outcome["unobservable"] += 1
            continue
        status, cube = generator.solve(fault, cone=cone, observe=OBSERVED, budget=BUDGET)
        outcome[status] += 1
        if cube:
            cubes.append(cube)

    print(f"scan_patterns: {len(cubes)} tests from SAT", flush=True)

    # cubes that agree share a pattern
    merged = []
    for cube in cubes:
        for entry in merged:
            if all(entry[key] == cube[key] for key in entry.keys() & cube.keys()):
                entry.update(cube)
                break
        else:
            if len(merged) >= limit:
                continue
            merged.append(dict(cube))
    result = []
    for cube in merged:
        clock = "core_clk" if cube[("clock",)] else "fh_clk"
        states = {number: cube.get(("state", number), rng.getrandbits(1)) for number in test.position}
        force = []
        for name in test.forced:
            if ("input", name) in cube:
                force.append("01"[cube[("input", name)]])
            elif name in RESET_INPUTS:
                force.append("1")
            else:
                force.append("01"[rng.getrandbits(1)])
        result.append({"kind": "deterministic", "clock": clock, "load": test.load_bits(states),
                       "force": "".join(force), "measure": None, "unload": None})
    detected = fault_simulate(test, result, missed) if result else set()
    return result, sample, missed, outcome, len(cubes), len(detected)


def gate_activity(test, patterns):
    """Captures in which each clock gate is on and off, and the gated flops whose
    data differs from their load, so that the unload tells capture from hold."""
    model = test.model
    sources, mask, capture_mask, output_masks, captures = test.sources(patterns, extra_flush=False)
    good = test.good(sources, mask)
    low, high = good["low"], good["high"]
    both = 0
    captured = 0
    held = 0
    for gate, flops in test.flops_behind.items():
        clock_net = model.gates[gate]["outputs"][0]
        on = high[0][clock_net] & low[1][clock_net]
        pulsed = 0
        for name in model.clocks:
            if any(test.path[flop][0] == name for flop in flops):
                pulsed |= sources[name]
        off = pulsed & capture_mask & high[1][clock_net] & low[1][clock_net]
        if on and off:
            both += 1
        for flop in flops:
            if model.flops[flop]["kind"] != "scan":
                continue
            state_one, state_zero = good["state"][flop]
            next_one, next_zero = good["next"][flop]
            changed = (state_one & next_zero) | (state_zero & next_one)
            data = model.flops[flop]["pins"]["D"]
            differs = (state_one & low[1][data]) | (state_zero & low[0][data])
            captured += bin(changed & on).count("1")
            held += bin(differs & off & ~changed).count("1")
    return len(test.flops_behind), both, captured, held


def reset_values(test, pattern):
    """Flops of the pulsed domain whose captured value does not depend on the load."""
    model = test.model
    sources, mask, capture_mask, output_masks, captures = test.sources([pattern], extra_flush=False)
    sources["state"] = [(0, 0)] * len(model.flops)
    good = test.good(sources, mask)
    domain = [number for number in test.position if test.domain[number] == pattern["clock"]]
    constant = [number for number in domain if (good["next"][number][0] | good["next"][number][1]) & 1]
    return len(domain), len(constant)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch step")
    parser.add_argument("--top", default="bwe")
    parser.add_argument("--out", required=True)
    parser.add_argument("--random", type=int, default=1024, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--atpg-faults", type=int, default=0,
                        help="size of the fault sample whose misses get deterministic patterns")
    parser.add_argument("--fault-seed", type=int, default=1, help="seed of the faults' random order")
    parser.add_argument("--skip-faults", type=int, default=0,
                        help="faults at the head of the order, which the coverage check samples")
    parser.add_argument("--atpg-limit", type=int, default=1024, help="most deterministic patterns")
    arguments = parser.parse_args()

    start = time.time()
    try:
        model = scan_model.Model(arguments.netlist, arguments.top)
        chains = scan_model.read_chain_report(arguments.report)
        test = scan_model.ScanTest(model, chains)
    except scan_model.ModelError as error:
        print(f"scan_patterns: FAIL, {error}")
        return 1
    rng = random.Random(arguments.seed)

    patterns = [flush_pattern(test)]
    for reset, clock in RESET_PATTERNS:
        patterns.append(random_pattern(test, rng, clock, "reset", reset))
    for number in range(arguments.random):
        clock = "fh_clk" if number % (CORE_SHARE + 1) == CORE_SHARE else "core_clk"
        patterns.append(random_pattern(test, rng, clock))
    atpg = None
    if arguments.atpg_faults:
        extra, sample, missed, outcome, cubes, detected = deterministic_patterns(
            test, patterns, arguments.atpg_faults, arguments.fault_seed, arguments.skip_faults, rng,
            arguments.atpg_limit)
        patterns.extend(extra)
        atpg = (len(sample), len(missed), outcome, cubes, len(extra), detected)
    masked = expect(test, patterns)

    result = scan_model.Patterns()
    test.header(result, scan_model.sha256(arguments.netlist))
    result.comments = [
        "written by flow/scan_patterns.py from the netlist and the chain report of the stitch step",
        f"random seed {arguments.seed}, {arguments.random} random patterns",
        f"deterministic patterns for {arguments.atpg_faults} faults of the random order of seed "
        f"{arguments.fault_seed}, after its first {arguments.skip_faults}",
    ]
    result.patterns = patterns
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    result.write(arguments.out)

    kinds = {}
    for pattern in patterns:
        key = (pattern["kind"], pattern["clock"])
        kinds[key] = kinds.get(key, 0) + 1
    compared = sum(bits[:chain["length"]].count("0") + bits[:chain["length"]].count("1")
                   for pattern in patterns for chain, bits in zip(test.chains, pattern["unload"]))
    compared += sum((pattern["measure"] or "").count("0") + (pattern["measure"] or "").count("1")
                    for pattern in patterns)
    cycles = len(patterns) * test.shift_cycles + test.shift_cycles
    for (kind, clock), count in sorted(kinds.items()):
        print(f"scan_patterns: {count:5d} {kind} patterns, capture {clock}")
    gates, both, captured, held = gate_activity(test, patterns)
    print(f"scan_patterns: {both} of {gates} clock gates are on in some captures of their clock and off in "
          f"others; their flops capture data that differs from the load {captured} times and hold the load "
          f"against differing data {held} times, each compared in the unload")
    for pattern in patterns:
        if pattern["kind"] == "reset":
            domain, constant = reset_values(test, pattern)
            reset = [name for name, char in zip(test.forced, pattern["force"]) if name in RESET_INPUTS and char == "0"]
            print(f"scan_patterns: {reset[0]} low, {pattern['clock']} pulsed: {constant} of {domain} flops of "
                  f"the domain take a value independent of the load")
    if atpg:
        sample, missed, outcome, cubes, extra, detected = atpg
        print(f"scan_patterns: deterministic patterns for {sample} faults (order seed {arguments.fault_seed}, "
              f"after the first {arguments.skip_faults}): "
              f"{missed} missed by the random patterns, " + ", ".join(f"{value} {key}" for key, value in outcome.items())
              + f"; {cubes} tests in {extra} patterns, which detect {detected} of the {missed}")
    print(f"scan_patterns: {len(patterns)} patterns, {compared} compared bits, {masked} masked bits, "
          f"{len(test.chains)} chains of up to {test.shift_cycles} flops")
    print(f"scan_patterns: about {cycles} shift cycles, {cycles * test.SHIFT_PERIOD_NS / 1e6:.2f} ms at "
          f"{1000 / test.SHIFT_PERIOD_NS:.0f} MHz, without the capture cycles")
    print(f"scan_patterns: wrote {arguments.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
