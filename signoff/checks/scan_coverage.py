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
import scan_sequential  # noqa: E402

CLASSES = [
    ("untestable", "tie cell", "stuck at the value that a tie cell holds"),
    ("untestable", "scan_mode", "stuck at the value that scan_mode = 1 holds, or seen only through logic that it blocks"),
    ("untestable", "no load", "reaches no flop, port or macro"),
    ("untestable", "redundant", "no load, input values or macro outputs make it change a flop, an output or a macro "
                                "input in a capture"),
    ("untestable", "write masked", "reaches only macro write data, and no load, scan_en or macro outputs make it "
                                   "change a data bit at an edge that writes it"),
    ("ATPG untestable", "macro inputs", "reaches only macro inputs, and no pattern of the set sees it"),
    ("ATPG untestable", "macro outputs", "every single-pulse test needs a known macro output, and no pattern of the "
                                         "set sees it"),
    ("ATPG untestable", "unscanned flops", "seen only through the unscanned reset synchronizer flops"),
]
UNTESTABLE = {"tie cell", "scan_mode", "no load", "redundant", "write masked"}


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


def dead_end(model, test, net):
    """Whether a net reaches only spare flops, whose clocks are tied, and gates whose outputs
    reach nothing else: no port, macro, clock gate or clocked flop."""
    stack, seen = [net], {net}
    while stack:
        net = stack.pop()
        if net in model.output_nets or net in model.macro_loads:
            return False
        if any(test.domain[flop] is not None for flop in model.flop_loads[net]):
            return False
        for flop in model.flop_loads[net]:
            pins = model.flops[flop]["pins"]
            if pins["QN"] not in seen:
                seen.add(pins["QN"])
                stack.append(pins["QN"])
        for load in model.fanout[net]:
            if load in model.clock_gate_set:
                return False
            for output in model.gates[load]["outputs"]:
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
    return True


def classify(model, generator, fault, held, budget):
    # a spare flop's pins, and a tie net that feeds its clock, change nothing seen
    cell, pin, value = fault
    name, base, inputs, outputs, kind, number = model.cells[cell]
    if kind == "flop" and generator.test.domain[number] is None:
        return "untestable", "no load"
    cone = generator.cone(fault)
    if cone is None:
        if dead_end(model, generator.test, fault_net(model, fault)):
            return "untestable", "no load"
        return "not detected", "clock network"
    net = fault_net(model, fault)
    value = fault[2]
    ties, test_mode = held
    for low, label in ((ties, "tie cell"), (test_mode, "scan_mode")):
        if (low[0][net] & 1 and value == 1) or (low[1][net] & 1 and value == 0):
            return "untestable", label
    if not cone["flops"] and not cone["outputs"]:
        if cone["reached"]["macro"] and not cone["reached"]["unscanned"]:
            masked = scan_sequential.write_masked(generator.test, generator, fault, cone, budget)
            if masked == "redundant":
                return "untestable", "write masked"
            if masked == "undecided":
                return "not detected", "proof undecided"
        if cone["reached"]["macro"]:
            return "ATPG untestable", "macro inputs"
        if cone["reached"]["unscanned"]:
            return "ATPG untestable", "unscanned flops"
        return "untestable", "no load"
    status, cube = generator.solve(fault, cone=cone, budget=budget)
    if status == "test":
        return "not detected", "testable"
    if status == "undecided":
        return "not detected", "proof undecided"
    for relax, outcome, label in ((("macros",), "ATPG untestable", "macro outputs"),
                                  (("scan_mode",), "untestable", "scan_mode"),
                                  (("unscanned",), "ATPG untestable", "unscanned flops")):
        status, cube = generator.solve(fault, relax=relax, cone=cone, budget=budget)
        if status == "test":
            return outcome, label
        if status == "undecided":
            return "not detected", "proof undecided"
    cell, pin, stuck = fault
    if model.cells[cell][4] == "flop" and pin == "SE":
        return "not detected", "scan enable, seen only while shifting"

    # a change written into a macro or an unscanned flop may show in a later cycle
    if cone["macro_nets"] or cone["unscanned"]:
        status, cube = generator.solve(fault, relax=("macros", "unscanned"), cone=cone, budget=budget, storage=True)
        if status == "test" and cone["macro_nets"] and not cone["unscanned"]:
            status = scan_sequential.write_masked(generator.test, generator, fault, cone, budget)
            if status == "redundant":
                return "untestable", "write masked"
        if status == "test":
            return "ATPG untestable", "macro inputs" if cone["macro_nets"] else "unscanned flops"
        if status == "undecided":
            return "not detected", "proof undecided"
    return "untestable", "redundant"


def coverages(detected, total, by_class):
    """Fault and test coverage; only faults that no pattern can detect leave the test coverage's denominator."""
    untestable = 0
    for (outcome, reason), count in by_class.items():
        if outcome == "untestable":
            if reason not in UNTESTABLE:
                raise CheckError(f"{count} faults of class {reason} are counted as untestable, but a pattern "
                                 f"could detect them, so they stay in the denominator")
            untestable += count
    return untestable, wilson(detected, total), wilson(detected, total - untestable)


def domains(model, test):
    """Clock domains of the flops behind and ahead of every net, as bit masks."""
    bit = {name: 1 << index for index, name in enumerate(model.clocks)}
    behind = [0] * len(model.net_names)
    for number, flop in enumerate(model.flops):
        behind[flop["pins"]["QN"]] |= bit.get(test.domain[number], 0)
    for index in model.order:
        gate = model.gates[index]
        if index in model.clock_gate_set:
            continue
        value = 0
        for net in gate["inputs"]:
            value |= behind[net]
        for net in gate["outputs"]:
            behind[net] |= value
    ahead = [0] * len(model.net_names)
    for number, flop in enumerate(model.flops):
        for pin in ("D", "SE", "SI"):
            if pin in flop["pins"]:
                ahead[flop["pins"][pin]] |= bit.get(test.domain[number], 0)
    for gate, flops in test.flops_behind.items():
        for net in model.gates[gate]["inputs"][1:]:
            for number in flops:
                ahead[net] |= bit.get(test.domain[number], 0)
    for index in reversed(model.order):
        gate = model.gates[index]
        if index in model.clock_gate_set:
            continue
        value = 0
        for net in gate["outputs"]:
            value |= ahead[net]
        for net in gate["inputs"]:
            ahead[net] |= value
    return behind, ahead


def crossing(model, test, fault, behind, ahead):
    """Whether the fault's site lies on a path from a flop of one domain to a flop of the other,
    and whether it lies on no path within one domain."""
    cell, pin, value = fault
    name, base, inputs, outputs, kind, number = model.cells[cell]
    if kind == "flop":
        pins = model.flops[number]["pins"]
        own = 1 << model.clocks.index(test.domain[number]) if test.domain[number] is not None else 0
        if pin == "QN":
            sources, sinks = own, ahead[pins["QN"]]
        elif pin == "CLK":
            return False, False
        else:
            sources, sinks = behind[pins[pin]], own
    else:
        if number in model.clock_gate_set:
            return False, False
        gate = model.gates[number]
        if pin in inputs:
            sources = behind[gate["inputs"][inputs.index(pin)]]
        else:
            sources = 0
            for net in gate["inputs"]:
                sources |= behind[net]
        sinks = 0
        for net in gate["outputs"]:
            sinks |= ahead[net]
    across = any(sources >> first & 1 and sinks >> second & 1
                 for first in range(len(model.clocks)) for second in range(len(model.clocks)) if first != second)
    return across, across and not (sources & sinks)


def run(arguments, patterns_path, label=""):
    start = time.time()
    model = scan_model.Model(arguments.netlist, arguments.top)
    chains = scan_model.read_chain_report(arguments.report)
    test = scan_model.ScanTest(model, chains)
    patterns = scan_model.Patterns.read(patterns_path)
    if not arguments.any_netlist and patterns.netlist != scan_model.sha256(arguments.made_for or arguments.netlist):
        raise CheckError(f"{patterns_path} was written for another netlist")
    if patterns.shift_cycles != test.shift_cycles or patterns.inputs != test.forced \
            or patterns.outputs != test.measured:
        raise CheckError(f"{patterns_path} does not match the chains and ports of the netlist")
    if not any(pattern["clock"] == "none" for pattern in patterns.patterns):
        raise CheckError(f"{patterns_path} has no flush pattern")

    universe = model.fault_universe()
    if arguments.faults > len(universe):
        raise CheckError(f"a sample of {arguments.faults} from {len(universe)} faults")
    if arguments.cells:
        sample = [fault for fault in universe if model.fault_name(fault).startswith(arguments.cells)]
        if not sample:
            raise CheckError(f"no fault on a cell named {arguments.cells}*")
    else:
        sample = scan_model.fault_order(model, arguments.seed)[:arguments.faults]

    import scan_atpg
    sources, mask, capture_mask, output_masks, captures = test.sources(patterns.patterns)
    good = test.good(sources, mask)
    shifted, shift_mask, shift_outputs = test.unload_sources(patterns.patterns, sources, good)
    shift_good = test.good(shifted, shift_mask)
    test.check_shift(shifted, shift_good)
    sequential_patterns = [pattern for pattern in patterns.patterns if pattern["pulses"] > 1]
    sequential = None
    if sequential_patterns:
        sys.setrecursionlimit(100000)
        sequential = scan_sequential.Sequential(test)
        sequential_good = sequential.good(sequential_patterns)
        sequential_outputs = {name: sequential_good["mask"] for name in test.measured}
    behind, ahead = domains(model, test)
    detected = 0
    by_sequential = 0
    undecided_faults = 0
    by_class = collections.Counter()
    across = collections.Counter()
    misses = []
    generator = scan_atpg.Generator(test)
    held = constants(model)
    for fault in sample:
        found, undecided = model.fault_effect(fault, good, mask, mask, output_masks)
        if not found:
            found, more = model.fault_effect(fault, shift_good, shift_mask, shift_mask, shift_outputs)
            undecided |= more
        if not found and sequential:
            found, more = sequential.fault_effect(fault, sequential_good, sequential_outputs)
            undecided |= more
            by_sequential += bool(found)
        if found:
            outcome, reason = "detected", ""
            detected += 1
        elif undecided:
            undecided_faults += 1
            outcome, reason = "not detected", "X at a compared bit"
        else:
            outcome, reason = classify(model, generator, fault, held, arguments.budget)
        if not found:
            by_class[(outcome, reason)] += 1
            if outcome != "untestable":
                misses.append((model.fault_name(fault), outcome, reason))
        on_path, only = crossing(model, test, fault, behind, ahead)
        if on_path:
            across[("any", outcome)] += 1
            if only:
                across[("only", outcome)] += 1

    untestable, fault_coverage, test_coverage = coverages(detected, len(sample), by_class)
    atpg_untestable = sum(count for (outcome, reason), count in by_class.items() if outcome == "ATPG untestable")
    not_detected = len(sample) - detected - untestable - atpg_untestable
    single = sum(pattern["pulses"] == 1 for pattern in patterns.patterns)
    lines = [
        f"scan_coverage{label}: {len(universe)} stuck-at faults on the pins of {len(model.cells)} standard cells, "
        + (f"all {len(sample)} on the cells named {arguments.cells}*" if arguments.cells else
           f"sample of {len(sample)}, the head of their random order of seed {arguments.seed}"),
        f"scan_coverage{label}: {len(patterns.patterns)} patterns ({single} single-pulse captures, "
        f"{len(sequential_patterns)} sequential captures and the flush), every pattern at once in one word per "
        f"net, each fault simulated alone from its site through its fanout and dropped when detected; the "
        f"sequential captures are simulated frame by frame with the macros written and read; the shift credits "
        f"a fault that changes a flop's shifted value in one of {len(test.FLUSH)} shift cycles of the flush or at "
        f"the first shift edge of a single-pulse capture's unload",
        f"scan_coverage{label}: detected {detected} ({by_sequential} only by sequential captures), untestable "
        f"{untestable}, ATPG untestable {atpg_untestable}, not detected {not_detected}, of which "
        f"{undecided_faults} faults reached a compared bit only as X",
    ]
    for outcome, key, description in CLASSES:
        count = by_class.get((outcome, key), 0)
        lines.append(f"scan_coverage{label}:   {outcome}, {key}: {count} ({description})")
    for (outcome, reason), count in sorted(by_class.items()):
        if outcome == "not detected":
            lines.append(f"scan_coverage{label}:   not detected, {reason}: {count}")
    for scope, text in (("any", "on a path from a flop of one clock domain to a flop of the other"),
                        ("only", "on such paths and on no path within one domain")):
        counts = {outcome: count for (kind, outcome), count in across.items() if kind == scope}
        lines.append(f"scan_coverage{label}: {sum(counts.values())} sampled faults {text}: "
                     + ", ".join(f"{outcome} {counts.get(outcome, 0)}"
                                 for outcome in ("detected", "untestable", "ATPG untestable", "not detected")))
    lines.append(f"scan_coverage{label}: fault coverage {100 * fault_coverage[0]:.2f}% "
                 f"(95% interval {100 * fault_coverage[1]:.2f} to {100 * fault_coverage[2]:.2f})")
    lines.append(f"scan_coverage{label}: test coverage {100 * test_coverage[0]:.2f}% "
                 f"(95% interval {100 * test_coverage[1]:.2f} to {100 * test_coverage[2]:.2f}), "
                 f"target {arguments.target:g}%, over every fault but the untestable")
    for name, outcome, reason in misses[:arguments.list]:
        lines.append(f"scan_coverage{label}:   missed {name} ({outcome}, {reason})")
    lines.append(f"scan_coverage{label}: {time.time() - start:.0f} s")
    for line in lines:
        print(line, flush=True)
    return lines, 100 * test_coverage[0], by_class


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch step")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--top", default="bwe")
    parser.add_argument("--faults", type=int, default=2500)
    parser.add_argument("--cells", help="every fault on the cells whose names begin so, in place of a sample")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=float, required=True, help="test coverage asked for, in percent")
    parser.add_argument("--budget", type=int, default=200000, help="SAT conflicts a proof may take")
    parser.add_argument("--list", type=int, default=20, help="missed faults listed")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--any-netlist", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--made-for", help="the netlist that the patterns were written for, when they are "
                        "applied to another one, such as a netlist with spare cells added")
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
            lines, coverage, by_class = run(arguments, short, " self-test")
            failures = []
            if coverage >= arguments.target:
                failures.append(f"the self-test's {len(patterns.patterns)} patterns reach the target")

            # the same tally with the macro-input faults taken out of the denominator must be refused
            moved = collections.Counter(by_class)
            count = moved.pop(("ATPG untestable", "macro inputs"), 0)
            if not count:
                failures.append("the self-test's sample holds no macro-input fault")
            moved[("untestable", "macro inputs")] = count
            try:
                coverages(0, sum(moved.values()), moved)
                failures.append(f"{count} macro-input faults counted as untestable were accepted")
            except CheckError as error:
                print(f"scan_coverage self-test: {count} macro-input faults counted as untestable: refused, {error}")
            if failures:
                print(f"scan_coverage: FAIL, {'; '.join(failures)}")
                return 1
            print(f"scan_coverage: self-test PASS, {len(patterns.patterns)} patterns fall short of the target and "
                  f"macro-input faults may not leave the denominator")
            return 0
        lines, coverage, by_class = run(arguments, arguments.patterns)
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
