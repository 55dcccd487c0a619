#!/usr/bin/env python3
"""Write an eqcheck job that proves a gate netlist against gatesyn's reference of the RTL.

The folder gets job.yaml, and below it in/ with the reference (written
beforehand by gatesyn ref), a copy of the netlist and the hints.  eqcheck
refuses inputs in its working folder and paths through symbolic links, so
every path in the job is relative to the folder's real path.
"""

import argparse
import os
import re
import shutil
import sys

LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def drop_ports(text, top, ports):
    """The netlist with these outputs of the top turned into plain wires."""
    header = re.compile(r"(\bmodule\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    found = header.search(text)
    if not found:
        raise ValueError("no module %s in the netlist" % top)
    names = [name.strip() for name in found.group(2).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError("%s has no port %s" % (top, port))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:found.start(2)] + kept + text[found.end(2):]
    end = text.find("endmodule", found.start())
    body = text[found.start():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            raise ValueError("no output declaration of %s" % port)
    return text[:found.start()] + body + text[end:]


def finding_kinds(path):
    kinds = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith(("/*", "#")):
                kinds.add(words[0])
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="the job's folder, with in/ref.v from gatesyn ref")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, an input held in the check")
    parser.add_argument("--remove-port", action="append", default=[], help="an output left out of the check")
    parser.add_argument("--ignore-cell", action="append", default=[], help="a cell without function, such as fill")
    parser.add_argument("--hints", help="the stages or hints folder of the synthesis run")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free",
                        help="dont_care lets an x of the RTL take any value; free is the stronger claim")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    folder = os.path.realpath(args.dir)
    inputs = os.path.join(folder, "in")
    reference = os.path.join(inputs, "ref.v")
    for needed in (reference, reference + ".boxes", os.path.join(inputs, "ref.findings"), args.netlist):
        if not os.path.isfile(needed):
            sys.exit("error: %s is missing" % needed)

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        if args.remove_port:
            text = drop_ports(text, args.top, args.remove_port)
    except ValueError as error:
        sys.exit("error: %s" % error)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    hints = []
    if args.hints:
        if not os.path.isdir(args.hints):
            sys.exit("error: %s is missing" % args.hints)
        shutil.rmtree(os.path.join(inputs, "hints"), ignore_errors=True)
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        hints = ["in/hints"]

    loose = sorted(finding_kinds(os.path.join(inputs, "ref.findings")) & LOOSE_FINDINGS)
    if loose and args.golden_x == "free":
        print("eqcheck_job: the reference has %s; if the check fails on them, give --golden-x dont_care" % ", ".join(loose))

    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit("error: constant %s is not PORT=0 or PORT=1" % item)
        constants[port] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: %s" % args.golden_x,
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {%s}" % ", ".join("%s: %s" % item for item in constants.items()))
    if args.ignore_cell:
        lines.append("ignored_cells: %s" % quoted(args.ignore_cell))
    if hints:
        lines.append("hints: %s" % quoted(hints))
    lines += [
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("eqcheck_job: %s/job.yaml" % folder)


if __name__ == "__main__":
    main()
