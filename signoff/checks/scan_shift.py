#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MAX_LENGTH = 600
EXTRA_CYCLES = 128
SYNC_FIRST_STAGE = r"_sync\.stage1\b"
SHIFT_PERIOD_NS = 10
FLOP_DELAY_NS = 0.05


class CheckError(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    pairs = []
    order = {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                section = None
                continue
            if words == ["chain", "domain", "length", "scan_in", "scan_out", "first", "last"]:
                section = "chains"
                continue
            if words == ["first_stage", "second_stage", "chain", "position"]:
                section = "pairs"
                continue
            if words == ["chain", "position", "inversion", "flop"]:
                section = "order"
                continue
            if section == "chains" and len(words) == 7 and words[0].isdigit() and words[2].isdigit():
                index = int(words[0])
                if words[3] != f"scan_in[{index}]" or words[4] != f"scan_out[{index}]":
                    raise CheckError(f"{path}:{number}: chain {index} names other ports")
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} given twice")
                chains[index] = {"domain": words[1], "length": int(words[2]),
                                 "first": words[5], "last": words[6]}
                continue
            if section == "pairs" and len(words) == 4 and words[2].isdigit() and words[3].isdigit():
                pairs.append(words)
                continue
            if section == "order" and len(words) == 4 and all(word.isdigit() for word in words[:3]):
                order.setdefault(int(words[0]), []).append((int(words[1]), int(words[2]), words[3]))
                continue
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for index, chain in chains.items():
        if chain["length"] < 1:
            raise CheckError(f"{path}: chain {index} is empty")
        flops = order.get(index, [])
        if [row[0] for row in flops] != list(range(chain["length"])):
            raise CheckError(f"{path}: the order of chain {index} does not list {chain['length']} positions")
        if flops[0][2] != chain["first"] or flops[-1][2] != chain["last"]:
            raise CheckError(f"{path}: the order of chain {index} does not run from its first to its last flop")
        chain["flops"] = [name for position, inversion, name in flops]
        chain["inversions"] = [inversion for position, inversion, name in flops]
    return chains, pairs


def read_ports(text, top):
    match = re.search(r"^\s*module\s+\\?%s\s*[(#;]" % re.escape(top), text, re.M)
    if not match:
        raise CheckError(f"the netlist has no module {top}")
    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   body, re.M):
        direction, high, low, names = declaration.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        if high is not None and int(low) != 0:
            raise CheckError(f"port range [{high}:{low}] not handled")
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError(f"no ports found in module {top}")
    return ports


def cell_models(text, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models are not found")
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = [os.path.join(model_dir, name) for name in MODEL_FILES]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing cell model {path}")

    # the kit models only the RVT cells; other flavours get renamed run-time copies
    flavours = set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", text, re.M)) - {"R"}
    for flavour in sorted(flavours):
        for path in list(files[:len(MODEL_FILES)]):
            source = open(path).read()
            source = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.M | re.S)
            source = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source)
            copy = os.path.join(work, "models", os.path.basename(path).replace("_RVT_", f"_{flavour}_")
                                .replace("empty.v", f"empty_{flavour}.v"))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as stream:
                stream.write(source)
            files.append(copy)
    return files


def flop_instances(text):
    return re.findall(r"^\s*(SDFHx\d_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M)


def read_instances(text, top):
    match = re.search(r"^\s*module\s+\\?%s\s*[(#;]" % re.escape(top), text, re.M)
    body = text[match.end():text.find("endmodule", match.end())]
    instances = {}
    for instance in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = instance.groups()
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        connections = {pin: net.strip() for pin, net in
                       re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins)}
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def check_synchronizers(instances, chains, pairs):
    first_stages = {name for name, (master, pins) in instances.items()
                    if master.startswith("SDFH") and re.search(SYNC_FIRST_STAGE, name)
                    and "reset_sync" not in name}
    listed = {pair[0]: pair[1] for pair in pairs}
    if set(listed) != first_stages:
        raise CheckError(f"the report pairs {len(listed)} synchronizer first stages, the netlist has "
                         f"{len(first_stages)}: {sorted(set(listed) ^ first_stages)[:5]}")
    for index, chain in chains.items():
        if chain["last"] in first_stages:
            raise CheckError(f"chain {index} ends on the first stage {chain['last']}")

    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for first, second in listed.items():
        nets = [instances[first][1].get("QN")]
        reached = False
        for net in nets:
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if name == second and pin == "SI":
                    reached = True
                elif re.match(r"(BUF|HB)\w*x", master) and pin == "A":
                    nets.append(pins.get("Y"))
        if not reached:
            raise CheckError(f"the first stage {first} does not shift straight into {second}")
    return len(listed)


def write_testbench(path, top, ports, chains, flops):
    width = ports["scan_in"][1]
    clocks = sorted({chain["domain"] for chain in chains.values()})
    depth = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, bits) in ports.items():
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input":
            if name in clocks:
                value = "1'b0"
            elif name in ("scan_en", "scan_mode"):
                value = "1'b1"
            elif re.search(r"rst_n$|reset_n$", name):
                value = f"{{{bits}{{1'b1}}}}"
            else:
                value = f"{{{bits}{{1'b0}}}}"
            lines.append(f"  reg {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{depth - 1}];")
    for array in ("length", "domain", "errors", "first_error"):
        lines.append(f"  integer {array} [0:{width - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  integer seed;")
    lines.append("  reg expected;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $sdf_annotate(\"{os.path.basename(path).replace('.v', '.sdf')}\", dut);")
    lines.append("  end")
    lines.append("")
    lines.append("  task compare(input integer clock);")
    lines.append("    begin")
    lines.append(f"      for (chain = 0; chain < {width}; chain = chain + 1) begin")
    lines.append("        if (domain[chain] == clock && cycle >= length[chain] - 1) begin")
    lines.append("          expected = pattern[cycle - length[chain] + 1][chain] ^ length[chain][0];")
    lines.append("          if (scan_out[chain] !== expected) begin")
    lines.append("            errors[chain] = errors[chain] + 1;")
    lines.append("            if (first_error[chain] < 0) first_error[chain] = cycle;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    seed = 1;")
    lines.append(f"    for (cycle = 0; cycle < {depth}; cycle = cycle + 1) begin")
    lines.append("      pattern[cycle] = $random(seed);")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {width}; chain = chain + 1) begin")
    lines.append("      domain[chain] = -1;")
    lines.append("      length[chain] = 0;")
    lines.append("      errors[chain] = 0;")
    lines.append("      first_error[chain] = -1;")
    lines.append("    end")
    for index, chain in sorted(chains.items()):
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    domain[{index}] = {clocks.index(chain['domain'])};")

    # one clock at a time, so that a flop of the other clock stops its chain
    for number, clock in enumerate(clocks):
        lines.append(f"    for (cycle = 0; cycle < {depth}; cycle = cycle + 1) begin")
        lines.append("      scan_in = pattern[cycle];")
        lines.append(f"      #{SHIFT_PERIOD_NS * 0.2:g} {clock} = 1'b1;")
        lines.append(f"      #{SHIFT_PERIOD_NS * 0.6:g} compare({number});")
        lines.append(f"      #{SHIFT_PERIOD_NS * 0.2:g} {clock} = 1'b0;")
        lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {width}; chain = chain + 1) begin")
    lines.append("      if (length[chain] > 0)")
    lines.append(f"        $display(\"CHAIN %0d length %0d compared %0d mismatches %0d first %0d\", chain, "
                 f"length[chain], {depth + 1} - length[chain], errors[chain], first_error[chain]);")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # a little delay on every flop output keeps a zero-delay clock tree free of races
    sdf = ['(DELAYFILE', ' (SDFVERSION "3.0")', ' (DESIGN "scan_shift_tb")', ' (TIMESCALE 1ns)']
    for master, flop in flops:
        name = flop[1:] if flop.startswith("\\") else flop
        name = re.sub(r"([\[\]\.\$])", r"\\\1", name)
        sdf.append(f' (CELL (CELLTYPE "{master}") (INSTANCE {name})')
        sdf.append(f'  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN ({FLOP_DELAY_NS}) ({FLOP_DELAY_NS})))))')
    sdf.append(")")
    with open(path.replace(".v", ".sdf"), "w") as stream:
        stream.write("\n".join(sdf) + "\n")


def run(netlist, report, top, work):
    work = os.path.abspath(work)
    chains, pairs = read_report(report)
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    text = open(netlist).read()
    ports = read_ports(text, top)
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in ports:
            raise CheckError(f"{top} has no port {port}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise CheckError("scan_in and scan_out differ in width")
    missing = sorted(set(range(width)) - set(chains))
    if missing:
        raise CheckError(f"no chain in the report for scan_in{missing}")
    extra = sorted(set(chains) - set(range(width)))
    if extra:
        raise CheckError(f"chains {extra} have no scan port")
    for chain in chains.values():
        if chain["domain"] not in ports:
            raise CheckError(f"clock {chain['domain']} is no port of {top}")
    flops = flop_instances(text)
    total = sum(chain["length"] for chain in chains.values())
    if total != len(flops):
        raise CheckError(f"the report holds {total} flops, the netlist {len(flops)} scan flops")

    for index, chain in chains.items():
        if chain["length"] > MAX_LENGTH:
            raise CheckError(f"chain {index} holds {chain['length']} flops, over {MAX_LENGTH}")
    instances = read_instances(text, top)
    plain = [name for name, (master, pins) in instances.items()
             if re.match(r"(DFF|DHL|DLL|SDFL)\w*_ASAP7", master) and "reset_sync" not in name]
    # a spare flop has its clock tied low and is on no chain
    tied = {pins.get("L") for master, pins in instances.values() if master.startswith("TIELO")}
    spares = [name for name in plain if instances[name][1].get("CLK") in tied]
    plain = [name for name in plain if name not in spares]
    if spares:
        print(f"scan_shift: {len(spares)} spare flops with the clock tied low, on no chain")
    if plain:
        raise CheckError(f"{len(plain)} flops outside the reset synchronizers are not scan flops: {plain[:5]}")
    for index, chain in chains.items():
        for end in ("first", "last"):
            if not instances.get(chain[end], ("",))[0].startswith("SDFH"):
                raise CheckError(f"chain {index}: {chain[end]} is no scan flop of the netlist")
    check_synchronizers(instances, chains, pairs)

    os.makedirs(work, exist_ok=True)
    testbench = os.path.join(work, "scan_shift_tb.v")
    write_testbench(testbench, top, ports, chains, flops)
    macros = sorted(os.path.join(ROOT, "tb", "macros", name)
                    for name in os.listdir(os.path.join(ROOT, "tb", "macros")) if name.endswith(".v"))
    with open(os.path.join(work, "files.f"), "w") as stream:
        for path in cell_models(text, work) + macros + [os.path.abspath(netlist), testbench]:
            stream.write(path + "\n")

    log = os.path.join(work, "simulation.log")
    command = ["make", "-s", "-f", os.path.join(ROOT, "tools", "scan_shift.mk"), "simulate",
               f"SCAN_SHIFT_WORK={os.path.abspath(work)}"]
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError("the simulator ran out of time")
    with open(log, "w") as stream:
        stream.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"the simulator stopped with exit code {result.returncode}, see {log}")
    if "SHIFT DONE" not in result.stdout:
        raise CheckError(f"the simulation did not finish, see {log}")

    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)",
                             result.stdout, re.M):
        index, length, compared, errors, first = (int(value) for value in match.groups())
        results[index] = (length, compared, errors, first)
    failures = []
    for index, chain in sorted(chains.items()):
        if index not in results:
            failures.append(f"chain {index}: no result")
            continue
        length, compared, errors, first = results[index]
        status = "pass" if errors == 0 else "FAIL"
        print(f"chain {index:2d} {chain['domain']:10s} length {length:4d} compared {compared:4d} "
              f"mismatches {errors:4d} {status}")
        if errors:
            failures.append(f"chain {index}: {errors} mismatches from cycle {first}")
    if failures:
        raise CheckError("; ".join(failures))
    return len(chains), total, len(pairs)


def self_test(netlist, report, top, work):
    outcomes = []

    def expect(label, should_pass, *arguments):
        try:
            run(*arguments)
            passed, reason = True, ""
        except CheckError as error:
            passed, reason = False, str(error)
        ok = passed == should_pass
        outcomes.append(ok)
        verdict = "as expected" if ok else "WRONG"
        print(f"self-test {label}: {'pass' if passed else 'fail'} ({reason or 'no mismatch'}), {verdict}")

    expect("good netlist", True, netlist, report, top, os.path.join(work, "good"))

    # one SI tied low, in the middle of the netlist's scan flops
    text = open(netlist).read()
    flops = list(re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
    if not flops:
        raise CheckError("self-test: no scan flops in the netlist")
    victim = flops[len(flops) // 2]
    body = victim.group(2)
    broken_body, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", ".SI(1'b0)", body)
    if count != 1:
        raise CheckError(f"self-test: no SI connection on {victim.group(1)}")
    broken = os.path.join(work, "broken_si.v")
    os.makedirs(work, exist_ok=True)
    with open(broken, "w") as stream:
        stream.write(text[:victim.start(2)] + broken_body + text[victim.end(2):])
    print(f"self-test: SI of {victim.group(1)} tied low in {broken}")
    expect("broken SI", False, broken, report, top, os.path.join(work, "broken_si"))

    # the second stage of a synchronizer shifted from elsewhere
    chains, pairs = read_report(report)
    if pairs:
        second = pairs[0][1]
        flop = re.search(r"^(\s*SDFHx\d_ASAP7_75t_\w+\s+\\?%s\s*\()(.*?)\);" % re.escape(second), text,
                         re.M | re.S)
        if not flop:
            raise CheckError(f"self-test: {second} not found in the netlist")
        moved = os.path.join(work, "moved_second_stage.v")
        with open(moved, "w") as stream:
            stream.write(text[:flop.start(2)] + re.sub(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", flop.group(2))
                         + text[flop.end(2):])
        expect("second stage apart", False, moved, report, top, os.path.join(work, "moved_second_stage"))

    # a chain credited to the other clock
    clocks = sorted({chain["domain"] for chain in chains.values()})
    if len(clocks) > 1:
        lines = open(report).read().splitlines()
        for number, line in enumerate(lines):
            words = line.split()
            if len(words) == 7 and words[0].isdigit():
                words[1] = clocks[(clocks.index(words[1]) + 1) % len(clocks)]
                lines[number] = " ".join(words)
                break
        wrong_clock = os.path.join(work, "wrong_clock.txt")
        with open(wrong_clock, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        expect("wrong clock", False, netlist, wrong_clock, top, os.path.join(work, "wrong_clock"))

    expect("missing report", False, netlist, os.path.join(work, "no_such_report.txt"), top,
           os.path.join(work, "missing"))

    # A plain flop on a live clock is no spare, however it sits: a spare
    # flop's tied clock pin, where the netlist has spares, is moved onto the
    # clock net of the first scan flop, else a plain flop on that net is added.
    instances = read_instances(text, top)
    clock = next((pins.get("CLK") for master, pins in instances.values()
                  if master.startswith("SDFH") and pins.get("CLK")), None)
    if not clock:
        raise CheckError("self-test: no scan flop with a clock net")
    tied = {pins.get("L") for master, pins in instances.values() if master.startswith("TIELO")}
    spare = next((name for name, (master, pins) in instances.items()
                  if master.startswith("DFF") and pins.get("CLK") in tied), None)
    if spare:
        flop = re.search(r"^(\s*\w+\s+\\?%s\s*\()(.*?)\);" % re.escape(spare), text, re.M | re.S)
        body, count = re.subn(r"\.CLK\s*\([^()]*\)", lambda _: f".CLK({clock} )", flop.group(2))
        if count != 1:
            raise CheckError(f"self-test: no CLK connection on {spare}")
        live = text[:flop.start(2)] + body + text[flop.end(2):]
        label = f"spare flop {spare} on the clock {clock.strip()}"
    else:
        match = re.search(r"^\s*module\s+\\?%s\s*[(#;]" % re.escape(top), text, re.M)
        end = text.find("endmodule", match.end())
        live = (text[:end] + f"  DFFHQNx1_ASAP7_75t_R self_test_live_flop (.CLK({clock} ), .D({clock} ), .QN());\n"
                + text[end:])
        label = f"a plain flop added on the clock {clock.strip()}"
    live_path = os.path.join(work, "live_clock_flop.v")
    with open(live_path, "w") as stream:
        stream.write(live)
    print(f"self-test: {label} in {live_path}")
    expect("plain flop on a live clock", False, live_path, report, top, os.path.join(work, "live_clock_flop"))

    # one chain a flop longer and another a flop shorter than the report says
    lines = open(report).read().splitlines()
    rows = [number for number, line in enumerate(lines)
            if len(line.split()) == 7 and line.split()[0].isdigit() and line.split()[2].isdigit()]
    for number, change in zip(rows[:2], (1, -1)):
        words = lines[number].split()
        words[2] = str(int(words[2]) + change)
        lines[number] = " ".join(words)
    wrong_length = os.path.join(work, "wrong_length.txt")
    with open(wrong_length, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    expect("lengths off by one", False, netlist, wrong_length, top, os.path.join(work, "wrong_length"))

    # a cell that has no model stops the simulator
    unknown = os.path.join(work, "unknown_cell.v")
    with open(unknown, "w") as stream:
        stream.write(re.sub(r"^(\s*)INVx1_ASAP7_75t_R\b", r"\1INVx1_NO_SUCH_CELL", text, count=1, flags=re.M))
    expect("cell without model", False, unknown, report, top, os.path.join(work, "unknown_cell"))

    lines = [line for line in open(report).read().splitlines()
             if not (len(line.split()) == 7 and line.split()[0] == "0")]
    missing_chain = os.path.join(work, "missing_chain.txt")
    with open(missing_chain, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    expect("missing chain", False, netlist, missing_chain, top, os.path.join(work, "missing_chain"))

    return all(outcomes)


def main():
    with open(os.path.join(ROOT, "design.json")) as stream:
        top = json.load(stream)["top"]
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/results/asap7/bwe/base/6_final.v"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build/flow/scan_chains.txt"))
    parser.add_argument("--top", default=top)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan/shift"))
    parser.add_argument("--self-test", action="store_true",
                        help="also run on broken copies of the inputs, each of which must fail")
    arguments = parser.parse_args()

    if shutil.which("make") is None:
        print("scan_shift: FAIL, make is not installed")
        return 1
    try:
        if arguments.self_test:
            if self_test(arguments.netlist, arguments.report, arguments.top, arguments.work):
                print("scan_shift: PASS, the good netlist passed and every broken input failed")
                return 0
            print("scan_shift: FAIL, the self-test went wrong")
            return 1
        chains, flops, pairs = run(arguments.netlist, arguments.report, arguments.top, arguments.work)
    except CheckError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    print(f"scan_shift: PASS, {chains} chains, {flops} flops, {pairs} synchronizer pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
