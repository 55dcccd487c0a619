#!/usr/bin/env python3
"""Faults of the coverage sample planted in netlist copies and run in the simulator.

A fault that the fault simulator detects must make the capture simulation
fail first at the pattern that the fault simulator names.  A fault that the
coverage check calls redundant, or that reaches only macro inputs, must pass
every pattern.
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
    file_index = [number for number, pattern in enumerate(patterns.patterns) if pattern["clock"] != "none"]
    generator = scan_atpg.Generator(test)
    held = scan_coverage.constants(model)
    detected = []
    undetectable = {"redundant": [], "macro inputs": []}
    for fault in scan_model.fault_order(model, arguments.seed)[:arguments.faults]:
        cell, pin, value = fault
        name, base, inputs, outputs, kind, number = model.cells[cell]
        if kind != "gate" or number in model.clock_gate_set:
            continue
        found, undecided = model.fault_effect(fault, good, mask, mask, output_masks)
        if found & capture_mask:
            if len(detected) < arguments.detected:
                first = (found & -found).bit_length() - 1
                detected.append((fault, file_index[first]))
            continue
        if found or undecided:
            continue
        shift_found, shift_undecided = model.fault_effect(fault, shift_good, shift_mask, shift_mask, shift_outputs)
        if shift_found or shift_undecided:
            continue
        outcome, reason = scan_coverage.classify(model, generator, fault, held, arguments.budget)
        if reason in undetectable and len(undetectable[reason]) < arguments.undetectable:
            undetectable[reason].append(fault)
        if len(detected) >= arguments.detected and all(len(faults) >= arguments.undetectable
                                                        for faults in undetectable.values()):
            break
    return detected, undetectable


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
        detected, undetectable = choose(arguments, model, test, patterns)
        if len(detected) < arguments.detected or any(len(faults) < arguments.undetectable
                                                     for faults in undetectable.values()):
            raise CheckError(f"the sample holds too few faults to plant: {len(detected)} detected, "
                             + ", ".join(f"{len(faults)} {reason}" for reason, faults in undetectable.items()))
        cases = [(fault, "detected", first) for fault, first in detected]
        for reason, faults in undetectable.items():
            cases.extend((fault, reason, None) for fault in faults)
        if arguments.self_test:
            cases = [(detected[0][0], "claimed to pass", None)]

        wrong = []
        os.makedirs(arguments.work, exist_ok=True)
        for number, (fault, label, first) in enumerate(cases):
            copy = os.path.join(arguments.work, f"fault_{number}.v")
            plant(arguments.netlist, model, fault, copy)
            last = first if first is not None else len(patterns.patterns) - 1
            if arguments.self_test:
                last = detected[0][1]
            seen = simulate(copy, arguments.patterns, parsed, arguments.top,
                            os.path.join(arguments.work, f"fault_{number}"), list(range(last + 1)))
            good = seen == first
            verdict = "as predicted" if good else "NOT AS PREDICTED"
            expected = f"first fails at pattern {first}" if first is not None else "passes every pattern"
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
    print(f"scan_fault_check: PASS, {len(detected)} detected faults failed first at their predicted pattern "
          f"and {len(cases) - len(detected)} undetectable faults passed every pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
