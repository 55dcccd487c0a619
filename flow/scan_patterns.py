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
import scan_sequential  # noqa: E402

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
SEQUENTIAL_PULSES = 3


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
    return {"kind": kind, "clock": clock, "pulses": 1, "load": test.load_bits(states), "force": "".join(force),
            "measure": None, "unload": None}


def flush_pattern(test):
    return {"kind": "flush", "clock": "none", "pulses": 0, "load": test.flush_load(), "force": None,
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


def deterministic_patterns(test, patterns, count, seed, skip, rng, limit, cells=None):
    """Patterns from SAT for the faults of a sample that the others miss."""
    import scan_atpg

    model = test.model
    sample = scan_model.fault_order(model, seed)[skip:skip + count]

    # every fault on the named cells, such as those of an ECO, joins the targets
    if cells:
        chosen = set(sample)
        named = [fault for fault in model.fault_universe() if model.fault_name(fault).startswith(cells)]
        if not named:
            raise SystemExit(f"scan_patterns: no fault on a cell named {cells}*")
        sample = sample + [fault for fault in named if fault not in chosen]
        print(f"scan_patterns: {len(named)} faults on the cells named {cells}* join the targets", flush=True)
    detected = fault_simulate(test, patterns, sample)
    missed = [fault for fault in sample if fault not in detected]
    print(f"scan_patterns: {len(missed)} of {len(sample)} sampled faults missed by the random patterns", flush=True)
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
        result.append({"kind": "deterministic", "clock": clock, "pulses": 1, "load": test.load_bits(states),
                       "force": "".join(force), "measure": None, "unload": None})
    detected = fault_simulate(test, result, missed) if result else set()
    left = [fault for fault in missed if fault not in detected]
    return result, sample, missed, outcome, len(cubes), len(detected), left


def sequential_pattern(test, cube, clock, rng):
    states = {number: cube.get(("state", number), rng.getrandbits(1)) for number in test.position}
    force = []
    for name in test.forced:
        if ("input", name) in cube:
            force.append("01"[cube[("input", name)]])
        elif name in RESET_INPUTS:
            force.append("1")
        else:
            force.append("01"[rng.getrandbits(1)])
    return {"kind": "sequential", "clock": clock, "pulses": SEQUENTIAL_PULSES, "load": test.load_bits(states),
            "force": "".join(force), "measure": None, "unload": None}


def sequential_patterns(test, sequential, targets, rng, per_macro, limit):
    """Patterns that write a word of a macro and read it back: random words for every macro,
    then words that carry the effect of a target fault."""
    import scan_atpg

    macros = sequential.macros.macros
    result = []
    for macro in macros:
        clock = test.trace_clock(macro["clock"], macro["name"])[0]
        cubes, tries = scan_sequential.macro_cubes(test, macro, per_macro, rng)
        print(f"scan_patterns: {macro['name']}: {len(cubes)} loads that write and read a word ("
              + ", ".join(f"{count} {label}" for label, count in tries.items() if count) + ")", flush=True)
        result.extend(sequential_pattern(test, cube, clock, rng) for cube in cubes)

    # faults whose effect reaches write data
    good = sequential.good(result)
    remaining = [fault for fault in targets if not sequential.fault_effect(fault, good)[0]]
    print(f"scan_patterns: {len(targets) - len(remaining)} of {len(targets)} target faults detected by the "
          f"random words, {len(remaining)} left", flush=True)
    generator = scan_atpg.Generator(test)
    data_nets = {}
    for index, macro in enumerate(macros):
        for net in macro["pins"][macro["data"]]:
            data_nets[net] = index
    targeted = 0
    failed = 0
    missed = 0
    queue = list(remaining)
    while queue and targeted < limit:
        batch = []
        tried = []
        while queue and len(batch) < 64 and targeted + len(batch) < limit:
            fault = queue.pop(0)
            cone = generator.cone(fault)
            reached = set()
            if cone is not None:
                for gate in cone["gates"]:
                    reached.update(data_nets[net] for net in test.model.gates[gate]["outputs"] if net in data_nets)
            cube = None
            for index in sorted(reached):
                cube = scan_sequential.fault_cube(test, generator, macros[index], fault, rng)
                if cube:
                    clock = test.trace_clock(macros[index]["clock"], macros[index]["name"])[0]
                    batch.append(sequential_pattern(test, cube, clock, rng))
                    tried.append(fault)
                    break
            if cube is None:
                failed += 1
        if batch:
            good = sequential.good(batch)
            queue = [fault for fault in queue if not sequential.fault_effect(fault, good)[0]]
            missed += sum(1 for fault in tried if not sequential.fault_effect(fault, good)[0])
            targeted += len(batch)
            result.extend(batch)
            print(f"scan_patterns: {targeted} targeted patterns, {len(queue)} target faults not yet tried",
                  flush=True)
    print(f"scan_patterns: {len(result)} sequential patterns, {targeted} of them for target faults; of the "
          f"{len(remaining)} target faults that the random words miss, {failed} have no write of their effect "
          f"into a macro that SAT finds, {missed} are still missed by their own pattern, and {len(queue)} were "
          f"not tried", flush=True)
    return result


def macro_targets(test, sequential, faults):
    """Faults that reach a macro input, or that lie behind a macro output."""
    import scan_atpg

    model = test.model
    behind = set()
    frontier = [net for macro in sequential.macros.macros for net in macro["outputs"]]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for gate in model.fanout[net]:
            if gate in behind:
                continue
            behind.add(gate)
            for output in model.gates[gate]["outputs"]:
                if output not in seen:
                    seen.add(output)
                    frontier.append(output)
    generator = scan_atpg.Generator(test)
    targets = []
    for fault in faults:
        cell, pin, value = fault
        name, base, inputs, outputs, kind, number = model.cells[cell]
        if kind == "gate" and number in behind:
            targets.append(fault)
            continue
        cone = generator.cone(fault)
        if cone is not None and cone["reached"]["macro"]:
            targets.append(fault)
    return targets


def write_macro_tests(path, test, sequential, patterns, good, read_bits, access, offset):
    """What the sequential patterns do to each macro, a compared read bit and a write data fault
    that only they detect, for the capture simulation's self-test."""
    lines = ["# written by flow/scan_patterns.py: macro accesses of the sequential patterns"]
    for index, macro in enumerate(sequential.macros.macros):
        written, read = access[index]
        both = written & read
        bits = sum(len(read_bits[number]) for number in range(len(patterns)) if read >> number & 1)
        lines.append(f"macro {macro['name']} {macro['type']} patterns {bin(both).count('1')} "
                     f"writes {bin(written).count('1')} reads {bin(read).count('1')} read_bits {bits}")
    number, (chain, cycle) = next((number, bits[0]) for number, bits in enumerate(read_bits) if bits)
    lines.append(f"read_bit {offset + number} {chain} {cycle}")
    found = None
    for index, macro in enumerate(sequential.macros.macros):
        for bit in range(64):
            for value in (0, 1):
                detected, undecided = sequential.fault_effect(("macro", index, macro["data"], bit, value), good)
                if detected:
                    first = (detected & -detected).bit_length() - 1
                    found = (macro["name"], macro["data"], bit, value, offset + first)
                    break
            if found:
                break
        if found:
            break
    if not found:
        raise scan_model.ModelError("no write data fault is detected by the sequential patterns")
    lines.append("write_fault %s %s %d %d %d" % found)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def expect_sequential(test, sequential, patterns, offset):
    """Measure and unload of the sequential patterns, and what each writes and reads."""
    good = sequential.good(patterns)
    blind = sequential.good(patterns, macros=False)
    read_bits = []
    for bit, pattern in enumerate(patterns):
        pattern["unload"] = test.unload_bits(good["final"], bit)
        blind_unload = test.unload_bits(blind["final"], bit)
        measure = []
        for name in test.measured:
            one, zero = good["frames"][0]["ports"][name]
            measure.append("1" if one >> bit & 1 else "0" if zero >> bit & 1 else "X")
        pattern["measure"] = "".join(measure)
        bits = [(chain, cycle) for chain, (known, unknown) in enumerate(zip(pattern["unload"], blind_unload))
                for cycle, (char, other) in enumerate(zip(known, unknown)) if char != "X" and other == "X"]
        read_bits.append(bits)
    access = []
    for index, macro in enumerate(sequential.macros.macros):
        written = 0
        read = 0
        for word in good["frames"][1]["memories"][index].values():
            for one, zero in word:
                written |= one | zero
        for net in macro["outputs"]:
            one, zero = good["frames"][2]["macro"].get(net, (0, 0))
            read |= one | zero
        access.append((written, read))
    return good, read_bits, access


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
    parser.add_argument("--atpg-cells", help="every fault on the cells whose names begin so is a target too")
    parser.add_argument("--sequential", type=int, default=0, help="random-word patterns for each macro")
    parser.add_argument("--sequential-limit", type=int, default=512, help="most patterns for target faults")
    parser.add_argument("--macro-tests", help="report of the sequential patterns' macro accesses")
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
    left = []
    if arguments.atpg_faults:
        extra, sample, missed, outcome, cubes, detected, left = deterministic_patterns(
            test, patterns, arguments.atpg_faults, arguments.fault_seed, arguments.skip_faults, rng,
            arguments.atpg_limit, arguments.atpg_cells)
        patterns.extend(extra)
        atpg = (len(sample), len(missed), outcome, cubes, len(extra), detected)
    masked = expect(test, patterns)

    # captures that write and read the macros
    sequential = None
    if arguments.sequential:
        sys.setrecursionlimit(100000)
        sequential = scan_sequential.Sequential(test)
        targets = macro_targets(test, sequential, left)
        extra = sequential_patterns(test, sequential, targets, random.Random(f"sequential {arguments.seed}"),
                                    arguments.sequential, arguments.sequential_limit)
        good, read_bits, access = expect_sequential(test, sequential, extra, len(patterns))
        kept = [number for number, bits in enumerate(read_bits) if bits]
        print(f"scan_patterns: {len(kept)} of {len(extra)} sequential patterns compare read data; "
              f"the others are dropped", flush=True)
        if len(kept) != len(extra):
            extra = [extra[number] for number in kept]
            good, read_bits, access = expect_sequential(test, sequential, extra, len(patterns))
        offset = len(patterns)
        patterns.extend(extra)
        for pattern in extra:
            masked += sum(bits[:chain["length"]].count("X") for chain, bits in zip(test.chains, pattern["unload"]))
            masked += pattern["measure"].count("X")
        if arguments.macro_tests:
            write_macro_tests(arguments.macro_tests, test, sequential, extra, good, read_bits, access, offset)

    result = scan_model.Patterns()
    test.header(result, scan_model.sha256(arguments.netlist))
    result.comments = [
        "written by flow/scan_patterns.py from the netlist and the chain report of the stitch step",
        f"random seed {arguments.seed}, {arguments.random} random patterns",
        f"deterministic patterns for {arguments.atpg_faults} faults of the random order of seed "
        f"{arguments.fault_seed}, after its first {arguments.skip_faults}"
        + (f", and every fault on the cells named {arguments.atpg_cells}*" if arguments.atpg_cells else ""),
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
    pulses = sum(pattern["pulses"] for pattern in patterns)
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
    print(f"scan_patterns: {cycles} shift cycles and {pulses} capture pulses, "
          f"{(cycles + pulses) * test.SHIFT_PERIOD_NS / 1e6:.2f} ms at {1000 / test.SHIFT_PERIOD_NS:.0f} MHz, "
          f"without the settling time of the captures")
    print(f"scan_patterns: wrote {arguments.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
