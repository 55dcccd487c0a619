#!/usr/bin/env python3
"""Faults of the coverage sample planted in netlist copies and run in the simulator.

A fault that the fault simulator detects in a capture, single-pulse or
sequential, must make the capture simulation fail first at the pattern that
the fault simulator names, or at an earlier pattern where the fault
simulator sees the fault only as an unknown value.  A fault that the coverage check credits at the
first shift edge of an unload must fail at that pattern or before.  A fault
that the coverage check calls redundant or write masked, or that reaches
only macro inputs and no pattern sees, must pass every pattern.
"""

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_model  # noqa: E402
import scan_atpg  # noqa: E402
import scan_capture  # noqa: E402
import scan_coverage  # noqa: E402
import scan_sequential  # noqa: E402


class CheckError(Exception):
    pass


def plant(netlist, model, fault, path):
    """A copy of the netlist with the stuck-at fault at a standard cell's pin."""
    cell, pin, value = fault
    name, base, inputs, outputs, kind, number = model.cells[cell]
    text = open(netlist).read()
    match = re.search(r"^(\s*\w+\s+\\?%s\s*\()(.*?)\);" % re.escape(name), text, re.M | re.S)
    if not match:
        raise CheckError(f"{name} not found in {netlist}")
    constant = f"1'b{value}"
    connection = r"(\.%s\s*\(\s*)(\\\S+\s|[^()\s]*)(\s*\))" % re.escape(pin)
    found = re.search(connection, match.group(2))
    if not found:
        raise CheckError(f"{name} has no connection on {pin}")
    if pin in inputs:
        pins = match.group(2)[:found.start(2)] + constant + match.group(2)[found.end(2):]
        planted = text[:match.start(2)] + pins + text[match.end(2):]
    else:
        net = found.group(2).strip()
        spare = "\\planted_fault_open "
        pins = match.group(2)[:found.start(2)] + spare + match.group(2)[found.end(2):]
        header_end = text.find(";", re.search(r"^\s*module\s+\\?%s\b" % re.escape(model.netlist.top),
                                              text, re.M).end()) + 1
        module_end = text.find("endmodule", match.end())
        planted = (text[:header_end] + f"\n wire {spare};" + text[header_end:match.start(2)] + pins
                   + text[match.end(2):module_end] + f" assign {net} = {constant};\n" + text[module_end:])
    with open(path, "w") as stream:
        stream.write(planted)


def simulate(netlist, patterns_path, parsed, top, work, select):
    """First failing pattern of the capture simulation, or None when it passes."""
    try:
        scan_capture.run(netlist, patterns_path, top, work, select=select, check_sha=False, parsed=parsed)
    except scan_capture.CaptureFailure as failure:
        if not failure.mismatches:
            raise CheckError(f"the simulation failed without a mismatch: {failure}")
        return min(int(words[2]) for words in failure.mismatches)
    return None


def choose(arguments, model, test, patterns):
    sources, mask, capture_mask, output_masks, captures = test.sources(patterns.patterns)
    good = test.good(sources, mask)
    shifted, shift_mask, shift_outputs = test.unload_sources(patterns.patterns, sources, good)
    shift_good = test.good(shifted, shift_mask)
    file_index = [number for number, pattern in enumerate(patterns.patterns) if pattern["pulses"] == 1]
    sequential_index = [number for number, pattern in enumerate(patterns.patterns) if pattern["pulses"] > 1]
    sequential = None
    if sequential_index:
        sys.setrecursionlimit(100000)
        sequential = scan_sequential.Sequential(test)
        sequential_good = sequential.good([patterns.patterns[number] for number in sequential_index])
        sequential_outputs = {name: sequential_good["mask"] for name in test.measured}
    generator = scan_atpg.Generator(test)
    held = scan_coverage.constants(model)
    wanted = {"detected": arguments.detected, "sequential": arguments.sequential, "shift": arguments.shift,
              "redundant": arguments.undetectable, "write masked": arguments.undetectable,
              "macro inputs": arguments.undetectable}
    chosen = {kind: [] for kind in wanted}

    def full(kind):
        return len(chosen[kind]) >= wanted[kind]

    for fault in scan_model.fault_order(model, arguments.seed)[:arguments.faults]:
        if all(full(kind) for kind in wanted):
            break
        cell, pin, value = fault
        name, base, inputs, outputs, kind, number = model.cells[cell]
        if number in model.clock_gate_set and kind == "gate":
            continue
        if kind == "flop" and pin != "SE":
            continue
        found, undecided = model.fault_effect(fault, good, mask, mask, output_masks)
        if found & capture_mask:
            if kind == "gate" and not full("detected"):
                first = (found & -found).bit_length() - 1
                unknown = {file_index[bit] for bit in range(first) if undecided >> bit & 1}
                chosen["detected"].append((fault, file_index[first], unknown))
            continue
        if found or undecided:
            continue
        shift_found, shift_undecided = model.fault_effect(fault, shift_good, shift_mask, shift_mask, shift_outputs)
        if shift_found:
            if not full("shift"):
                first = (shift_found & -shift_found).bit_length() - 1
                chosen["shift"].append((fault, file_index[first], set()))
            continue
        if shift_undecided or kind != "gate":
            continue
        if sequential:
            sequential_found, sequential_undecided = sequential.fault_effect(fault, sequential_good,
                                                                             sequential_outputs)
            if sequential_found:
                if not full("sequential"):
                    first = (sequential_found & -sequential_found).bit_length() - 1
                    unknown = {sequential_index[bit] for bit in range(first) if sequential_undecided >> bit & 1}
                    chosen["sequential"].append((fault, sequential_index[first], unknown))
                continue
            if sequential_undecided:
                continue
        if full("redundant") and full("write masked") and full("macro inputs"):
            continue
        outcome, reason = scan_coverage.classify(model, generator, fault, held, arguments.budget)
        if reason in ("redundant", "write masked", "macro inputs") and not full(reason):
            chosen[reason].append((fault, None, set()))
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch step")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--top", default="bwe")
    parser.add_argument("--work", required=True)
    parser.add_argument("--faults", type=int, default=2500, help="size of the coverage sample")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected", type=int, default=6, help="detected faults to plant")
    parser.add_argument("--sequential", type=int, default=2, help="faults that only sequential captures detect")
    parser.add_argument("--shift", type=int, default=2, help="faults that the first shift edge of an unload detects")
    parser.add_argument("--undetectable", type=int, default=2, help="faults to plant of each undetectable class")
    parser.add_argument("--budget", type=int, default=200000)
    parser.add_argument("--self-test", action="store_true",
                        help="claim that the first detected fault passes, which must fail")
    arguments = parser.parse_args()

    try:
        model = scan_model.Model(arguments.netlist, arguments.top)
        test = scan_model.ScanTest(model, scan_model.read_chain_report(arguments.report))
        patterns = scan_model.Patterns.read(arguments.patterns)
        if patterns.netlist != scan_model.sha256(arguments.netlist):
            raise CheckError(f"{arguments.patterns} was written for another netlist")
        parsed = scan_capture.read_patterns(arguments.patterns)
        chosen = choose(arguments, model, test, patterns)
        wanted = {"detected": arguments.detected, "sequential": arguments.sequential, "shift": arguments.shift,
                  "redundant": arguments.undetectable, "write masked": arguments.undetectable,
                  "macro inputs": arguments.undetectable}
        if any(len(chosen[kind]) < count for kind, count in wanted.items()):
            raise CheckError("the sample holds too few faults to plant: "
                             + ", ".join(f"{len(chosen[kind])} of {count} {kind}" for kind, count in wanted.items()))
        cases = [(fault, kind, first, unknown) for kind in wanted for fault, first, unknown in chosen[kind]]
        if arguments.self_test:
            cases = [(chosen["detected"][0][0], "claimed to pass", None, set())]

        wrong = []
        os.makedirs(arguments.work, exist_ok=True)
        for number, (fault, label, first, unknown) in enumerate(cases):
            copy = os.path.join(arguments.work, f"fault_{number}.v")
            plant(arguments.netlist, model, fault, copy)
            last = first if first is not None else len(patterns.patterns) - 1
            if arguments.self_test:
                last = chosen["detected"][0][1]
            seen = simulate(copy, arguments.patterns, parsed, arguments.top,
                            os.path.join(arguments.work, f"fault_{number}"), list(range(last + 1)))

            # a broken shift path may already spoil an earlier load or unload, and
            # a pattern where the fault simulator sees only X may fail or pass
            if label == "shift":
                good = seen is not None and seen <= first
                expected = f"fails at pattern {first} or before"
            else:
                good = seen == first or (seen is not None and first is not None and seen < first
                                         and seen in unknown)
                expected = f"first fails at pattern {first}" if first is not None else "passes every pattern"
                if unknown:
                    expected += f", or at one of the {len(unknown)} earlier patterns where it is seen only as X"
            verdict = "as predicted" if good else "NOT AS PREDICTED"
            outcome = f"first failed at pattern {seen}" if seen is not None else f"passed patterns 0 to {last}"
            print(f"scan_fault_check: {model.fault_name(fault)}, {label}: {expected}; {outcome}, {verdict}",
                  flush=True)
            if not good:
                wrong.append(model.fault_name(fault))
    except (CheckError, scan_capture.CheckError, scan_model.ModelError) as error:
        print(f"scan_fault_check: FAIL, {error}")
        return 1
    if arguments.self_test:
        if wrong:
            print("scan_fault_check: self-test PASS, a detected fault claimed to pass fails the check")
            return 0
        print("scan_fault_check: FAIL, the self-test's wrong claim was not caught")
        return 1
    if wrong:
        print(f"scan_fault_check: FAIL, {len(wrong)} of {len(cases)} planted faults not as predicted")
        return 1
    print(f"scan_fault_check: PASS, {len(cases)} planted faults as predicted: "
          + ", ".join(f"{len(chosen[kind])} {kind}" for kind in chosen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
