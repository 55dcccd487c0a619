#!/usr/bin/env python3
"""Stuck-at coverage of the scan patterns on a random sample of pin faults."""

import argparse
import collections
import math
import os
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import scan_model  # noqa: E402

CLASSES = [
    ("macro inputs", "reaches only macro inputs, which no capture observes"),
    ("unscanned flops", "reaches only the unscanned reset synchronizer flops"),
    ("no load", "reaches no flop, port or macro"),
    ("tie cell", "stuck at the value that a tie cell holds"),
    ("scan_mode", "stuck at the value that scan_mode = 1 holds, or seen only through logic that it blocks"),
    ("macro outputs", "every test needs a known macro output"),
    ("redundant", "no load and input values detect it in a capture, whatever the macros and scan_mode do"),
]


class CheckError(Exception):
    pass


def wilson(hits, total, z=1.96):
    if total == 0:
        raise CheckError("an interval over no faults")
    p = hits / total
    centre = (p + z * z / (2 * total)) / (1 + z * z / total)
    half = z * math.sqrt(p * (1 - p) / total + z * z / (4 * total * total)) / (1 + z * z / total)
    return p, centre - half, centre + half


def constants(model):
    """Nets held constant by the tie cells alone, and with scan_mode at 1."""
    result = []
    for scan_mode in ((0, 0), (1, 0)):
        sources = {name: (0, 0) for name in model.inputs if name not in model.clocks}
        sources["scan_mode"] = scan_mode
        for name in model.clocks:
            sources[name] = 0
        sources["state"] = [(0, 0)] * len(model.flops)
        low, high = model.evaluate(sources, 1)
        result.append(low)
    return result


def fault_net(model, fault):
    cell, pin, value = fault
    name, base, inputs, outputs, kind, number = model.cells[cell]
    if kind == "gate":
        gate = model.gates[number]
        pins = dict(zip(inputs, gate["inputs"]))
        pins.update(zip(outputs, gate["outputs"]))
        return pins[pin]
    return model.flops[number]["pins"][pin]


def classify(model, generator, fault, held, budget):
    cone = generator.cone(fault)
    if cone is None:
        return "not detected", "clock network"
    if not cone["flops"] and not cone["outputs"]:
        if cone["reached"]["macro"]:
            return "untestable", "macro inputs"
        if cone["reached"]["unscanned"]:
            return "untestable", "unscanned flops"
        return "untestable", "no load"
    net = fault_net(model, fault)
    value = fault[2]
    ties, test_mode = held
    for low, label in ((ties, "tie cell"), (test_mode, "scan_mode")):
        if (low[0][net] & 1 and value == 1) or (low[1][net] & 1 and value == 0):
            return "untestable", label
    status, cube = generator.solve(fault, cone=cone, budget=budget)
    if status == "test":
        return "not detected", "testable"
    if status == "undecided":
        return "not detected", "proof undecided"
    for relax, label in ((("macros",), "macro outputs"), (("scan_mode",), "scan_mode"),
                         (("unscanned",), "unscanned flops")):
        status, cube = generator.solve(fault, relax=relax, cone=cone, budget=budget)
        if status == "test":
            return "untestable", label
        if status == "undecided":
            return "not detected", "proof undecided"
    cell, pin, stuck = fault
    if model.cells[cell][4] == "flop" and pin == "SE":
        return "not detected", "scan enable, seen only while shifting"
    return "untestable", "redundant"


def run(arguments, patterns_path, label=""):
    start = time.time()
    model = scan_model.Model(arguments.netlist, arguments.top)
    chains = scan_model.read_chain_report(arguments.report)
    test = scan_model.ScanTest(model, chains)
    patterns = scan_model.Patterns.read(patterns_path)
    if not arguments.any_netlist and patterns.netlist != scan_model.sha256(arguments.netlist):
        raise CheckError(f"{patterns_path} was written for another netlist")
    if patterns.shift_cycles != test.shift_cycles or patterns.inputs != test.forced \
            or patterns.outputs != test.measured:
        raise CheckError(f"{patterns_path} does not match the chains and ports of the netlist")
    if not any(pattern["clock"] == "none" for pattern in patterns.patterns):
        raise CheckError(f"{patterns_path} has no flush pattern")

    universe = model.fault_universe()
    if arguments.faults > len(universe):
        raise CheckError(f"a sample of {arguments.faults} from {len(universe)} faults")
    sample = scan_model.fault_order(model, arguments.seed)[:arguments.faults]

    import scan_atpg
    sources, mask, capture_mask, output_masks, captures = test.sources(patterns.patterns)
    good = test.good(sources, mask)
    shifted, shift_mask, shift_outputs = test.unload_sources(patterns.patterns, sources, good)
    shift_good = test.good(shifted, shift_mask)
    test.check_shift(shifted, shift_good)
    detected = 0
    undecided_faults = 0
    by_class = collections.Counter()
    misses = []
    generator = scan_atpg.Generator(test)
    held = constants(model)
    for fault in sample:
        found, undecided = model.fault_effect(fault, good, mask, mask, output_masks)
        if not found:
            found, more = model.fault_effect(fault, shift_good, shift_mask, shift_mask, shift_outputs)
            undecided |= more
        if found:
            detected += 1
            continue
        if undecided:
            undecided_faults += 1
            outcome, reason = "not detected", "X at a compared bit"
        else:
            outcome, reason = classify(model, generator, fault, held, arguments.budget)
        by_class[(outcome, reason)] += 1
        if outcome == "not detected":
            misses.append((model.fault_name(fault), reason))

    untestable = sum(count for (outcome, reason), count in by_class.items() if outcome == "untestable")
    fault_coverage = wilson(detected, len(sample))
    test_coverage = wilson(detected, len(sample) - untestable)
    lines = [
        f"scan_coverage{label}: {len(universe)} stuck-at faults on the pins of {len(model.cells)} standard cells, "
        f"sample of {len(sample)}, the head of their random order of seed {arguments.seed}",
        f"scan_coverage{label}: {len(patterns.patterns)} patterns ({len(captures)} captures and the flush), "
        f"every pattern at once in one word per net, each fault simulated alone from its site through its "
        f"fanout and dropped when detected; the shift credits a fault that changes a flop's shifted value "
        f"in one of {len(test.FLUSH)} shift cycles of the flush or at the first shift edge of an unload",
        f"scan_coverage{label}: detected {detected}, untestable {untestable}, not detected "
        f"{len(sample) - detected - untestable}, of which {undecided_faults} faults reached a compared bit "
        f"only as X",
    ]
    for key, description in CLASSES:
        count = by_class.get(("untestable", key), 0)
        lines.append(f"scan_coverage{label}:   untestable, {key}: {count} ({description})")
    for (outcome, reason), count in sorted(by_class.items()):
        if outcome == "not detected":
            lines.append(f"scan_coverage{label}:   not detected, {reason}: {count}")
    lines.append(f"scan_coverage{label}: fault coverage {100 * fault_coverage[0]:.2f}% "
                 f"(95% interval {100 * fault_coverage[1]:.2f} to {100 * fault_coverage[2]:.2f})")
    lines.append(f"scan_coverage{label}: test coverage {100 * test_coverage[0]:.2f}% "
                 f"(95% interval {100 * test_coverage[1]:.2f} to {100 * test_coverage[2]:.2f}), "
                 f"target {arguments.target:g}%")
    for name, reason in misses[:arguments.list]:
        lines.append(f"scan_coverage{label}:   missed {name} ({reason})")
    lines.append(f"scan_coverage{label}: {time.time() - start:.0f} s")
    for line in lines:
        print(line, flush=True)
    return lines, 100 * test_coverage[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch step")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--top", default="bwe")
    parser.add_argument("--faults", type=int, default=2500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=float, required=True, help="test coverage asked for, in percent")
    parser.add_argument("--budget", type=int, default=200000, help="SAT conflicts a proof may take")
    parser.add_argument("--list", type=int, default=20, help="missed faults listed")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--any-netlist", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            # the flush and the first eight captures alone must fall short
            patterns = scan_model.Patterns.read(arguments.patterns)
            patterns.patterns = [pattern for pattern in patterns.patterns if pattern["clock"] == "none"] + \
                [pattern for pattern in patterns.patterns if pattern["clock"] != "none"][:8]
            short = os.path.join(os.path.dirname(os.path.abspath(arguments.out or "scan_coverage.txt")),
                                 "self_test.patterns")
            os.makedirs(os.path.dirname(short), exist_ok=True)
            patterns.write(short)
            lines, coverage = run(arguments, short, " self-test")
            if coverage >= arguments.target:
                print(f"scan_coverage: FAIL, the self-test's {len(patterns.patterns)} patterns reach the target")
                return 1
            print(f"scan_coverage: self-test PASS, {len(patterns.patterns)} patterns fall short of the target")
            return 0
        lines, coverage = run(arguments, arguments.patterns)
    except (CheckError, scan_model.ModelError) as error:
        print(f"scan_coverage: FAIL, {error}")
        return 1
    verdict = "PASS" if coverage >= arguments.target else "FAIL"
    lines.append(f"scan_coverage: {verdict}, test coverage {coverage:.2f}% against {arguments.target:g}%")
    print(lines[-1])
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
