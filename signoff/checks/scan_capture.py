#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (FLOP_DELAY_NS, ROOT, SHIFT_PERIOD_NS, CheckError, cell_models, flop_instances,
                        read_instances, read_ports, read_report)

FORMAT = "bwe-scan-patterns 2"
KINDS = ["flush", "random", "reset", "deterministic", "sequential"]
CAPTURE_CYCLES = 3
MISMATCHES_SHOWN = 20
MISMATCHES_LOGGED = 100000
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
RESET_PORT = r"rst_n$|reset_n$"
BYPASS_NET = "u_fh_core_reset_sync.bypass_reset"


class CaptureFailure(CheckError):

    def __init__(self, message, mismatches=()):
        super().__init__(message)
        self.mismatches = list(mismatches)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_patterns(path):
    if not os.path.isfile(path):
        raise CheckError(f"no pattern file {path}")
    header = {"chains": {}, "constants": [], "inputs": [], "outputs": []}
    patterns = []
    record = None
    started = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if not text.strip():
                continue
            if text.startswith("#"):
                if patterns or record:
                    raise CheckError(f"{where}: comment after the header")
                continue
            if not started:
                if text != FORMAT:
                    raise CheckError(f"{where}: the file does not start with '{FORMAT}'")
                started = True
                continue
            words = text.split(" ")
            if "" in words or re.search(r"[^\S ]", text):
                raise CheckError(f"{where}: line not understood: {text}")
            key = words[0]

            # header
            if record is None and not patterns and key != "pattern":
                if key in ("design", "netlist", "shift_period_ns", "shift_cycles", "patterns") and len(words) == 2:
                    if key in header:
                        raise CheckError(f"{where}: {key} given twice")
                    if key == "netlist" and not re.fullmatch(r"[0-9a-f]{64}", words[1]):
                        raise CheckError(f"{where}: the netlist sha256 is not 64 hex digits")
                    if key in ("shift_period_ns", "shift_cycles", "patterns") and not words[1].isdigit():
                        raise CheckError(f"{where}: {key} is not a whole number")
                    header[key] = int(words[1]) if key in ("shift_period_ns", "shift_cycles", "patterns") \
                        else words[1]
                    continue
                if key == "chain" and len(words) == 4 and words[1].isdigit() and words[3].isdigit():
                    index = int(words[1])
                    if index in header["chains"]:
                        raise CheckError(f"{where}: chain {index} given twice")
                    header["chains"][index] = (words[2], int(words[3]))
                    continue
                if key == "constant" and len(words) == 3 and words[2] in ("0", "1"):
                    header["constants"].append((words[1], words[2], where))
                    continue
                if key in ("input", "output") and len(words) == 2:
                    header[key + "s"].append((words[1], where))
                    continue
                raise CheckError(f"{where}: line not understood: {text}")

            # pattern records
            if key == "pattern":
                if record is not None:
                    raise CheckError(f"{where}: pattern {record['number']} has no end")
                if len(words) != 5 or not words[1].isdigit():
                    raise CheckError(f"{where}: line not understood: {text}")
                if int(words[1]) != len(patterns):
                    raise CheckError(f"{where}: pattern {words[1]} where {len(patterns)} was due")
                check_capture(where, *words[2:])
                record = {"number": int(words[1]), "kind": words[2], "clock": words[3], "pulses": int(words[4]),
                          "line": number, "loads": {}, "unloads": {}, "force": None, "measure": None}
                continue
            if record is None:
                raise CheckError(f"{where}: line outside a pattern: {text}")
            if key in ("load", "unload") and len(words) == 3 and words[1].isdigit():
                table = record[key + "s"]
                index = int(words[1])
                if index in table:
                    raise CheckError(f"{where}: {key} {index} given twice in pattern {record['number']}")
                table[index] = words[2]
                continue
            if key in ("force", "measure") and len(words) <= 2:
                if record[key] is not None:
                    raise CheckError(f"{where}: {key} given twice in pattern {record['number']}")
                record[key] = words[1] if len(words) == 2 else ""
                continue
            if key == "end" and len(words) == 1:
                patterns.append(record)
                record = None
                continue
            raise CheckError(f"{where}: line not understood: {text}")
    if not started:
        raise CheckError(f"{path} is empty")
    if record is not None:
        raise CheckError(f"{path}: pattern {record['number']} has no end")
    for key in ("design", "netlist", "shift_period_ns", "shift_cycles", "patterns"):
        if key not in header:
            raise CheckError(f"{path}: no {key} line")
    if not patterns:
        raise CheckError(f"{path}: no patterns")
    if len(patterns) != header["patterns"]:
        raise CheckError(f"{path}: {len(patterns)} patterns, the header announces {header['patterns']}")
    check_patterns(path, header, patterns)
    return header, patterns


def check_capture(where, kind, clock, pulses):
    if kind not in KINDS:
        raise CheckError(f"{where}: kind {kind} is none of {', '.join(KINDS)}")
    if not pulses.isdigit():
        raise CheckError(f"{where}: pulse count {pulses} is not a whole number")
    if kind == "flush":
        if clock != "none" or pulses != "0":
            raise CheckError(f"{where}: a flush pattern needs clock none and 0 pulses, not {clock} and {pulses}")
        return
    if clock == "none":
        raise CheckError(f"{where}: a {kind} pattern needs a capture clock, not none")
    if kind == "sequential" and pulses not in ("2", "3"):
        raise CheckError(f"{where}: a sequential pattern needs 2 or 3 pulses, not {pulses}")
    if kind != "sequential" and pulses != "1":
        raise CheckError(f"{where}: a {kind} pattern needs 1 pulse, not {pulses}")


def check_patterns(path, header, patterns):
    chains = header["chains"]
    width = len(chains)
    if sorted(chains) != list(range(width)):
        raise CheckError(f"{path}: chains are not numbered 0 to {width - 1}")
    shift = header["shift_cycles"]
    longest = max(length for clock, length in chains.values())
    if shift != longest:
        raise CheckError(f"{path}: shift_cycles {shift}, the longest chain {longest}")
    if header["shift_period_ns"] != SHIFT_PERIOD_NS:
        raise CheckError(f"{path}: shift_period_ns {header['shift_period_ns']}, the testbench runs "
                         f"{SHIFT_PERIOD_NS} ns")
    clocks = sorted({clock for clock, length in chains.values()})
    inputs = len(header["inputs"])
    outputs = len(header["outputs"])
    for pattern in patterns:
        where = f"{path}:{pattern['line']}: pattern {pattern['number']}"
        if pattern["clock"] not in clocks + ["none"]:
            raise CheckError(f"{where}: clock {pattern['clock']} clocks no chain")
        for key in ("loads", "unloads"):
            if sorted(pattern[key]) != list(range(width)):
                raise CheckError(f"{where}: {key[:-1]} lines for chains {sorted(pattern[key])}, "
                                 f"not 0 to {width - 1}")
            allowed = "01" if key == "loads" else "01X"
            for index, chars in pattern[key].items():
                if len(chars) != shift or chars.strip(allowed):
                    raise CheckError(f"{where}: {key[:-1]} {index} is not {shift} characters of {allowed}")
        if pattern["clock"] == "none":
            if pattern["force"] is not None or pattern["measure"] is not None:
                raise CheckError(f"{where}: force or measure without a capture clock")
            continue
        if pattern["force"] is None or pattern["measure"] is None:
            raise CheckError(f"{where}: a capture needs force and measure")
        if len(pattern["force"]) != inputs or pattern["force"].strip("01"):
            raise CheckError(f"{where}: force is not {inputs} characters of 01")
        if len(pattern["measure"]) != outputs or pattern["measure"].strip("01X"):
            raise CheckError(f"{where}: measure is not {outputs} characters of 01X")


def port_bit(name, ports, where, whole=False):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match or match.group(1) not in ports:
        raise CheckError(f"{where}: {name} is no port")
    base, index = match.group(1), match.group(2)
    direction, width = ports[base]
    if index is None:
        if width == 1:
            return [(base, None)]
        if whole:
            return [(base, bit) for bit in range(width)]
        raise CheckError(f"{where}: {name} is a bus, a bit is needed")
    if width == 1 or int(index) >= width:
        raise CheckError(f"{where}: {name} is outside port {base}")
    return [(base, int(index))]


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def plan_ports(header, ports):
    clocks = sorted({clock for clock, length in header["chains"].values()})
    controlled = set(clocks) | {"scan_en", "scan_in"}
    for port in controlled | {"scan_out"}:
        if port not in ports:
            raise CheckError(f"the netlist has no port {port}")

    sources = {}
    for name, value, where in header["constants"]:
        for bit in port_bit(name, ports, where, whole=True):
            if ports[bit[0]][0] != "input" or bit[0] in controlled:
                raise CheckError(f"{where}: {name} is no free input")
            if bit in sources:
                raise CheckError(f"{where}: {bit_name(bit)} given twice")
            sources[bit] = f"1'b{value}"
    if sources.get(("scan_mode", None)) != "1'b1":
        raise CheckError("the pattern file does not hold scan_mode at 1")
    inputs = []
    for name, where in header["inputs"]:
        bit, = port_bit(name, ports, where)
        if ports[bit[0]][0] != "input" or bit[0] in controlled:
            raise CheckError(f"{where}: {name} is no free input")
        if bit in sources:
            raise CheckError(f"{where}: {name} given twice")
        sources[bit] = f"forced[{len(inputs)}]"
        inputs.append(bit)
    outputs = []
    for name, where in header["outputs"]:
        bit, = port_bit(name, ports, where)
        if ports[bit[0]][0] != "output" or bit[0] == "scan_out":
            raise CheckError(f"{where}: {name} is no measurable output")
        if bit in outputs:
            raise CheckError(f"{where}: {name} given twice")
        outputs.append(bit)

    missing = []
    for port, (direction, width) in ports.items():
        if direction == "inout":
            raise CheckError(f"port {port} is bidirectional")
        if direction != "input" or port in controlled:
            continue
        bits = [(port, None)] if width == 1 else [(port, bit) for bit in range(width)]
        missing += [bit_name(bit) for bit in bits if bit not in sources]
    if missing:
        raise CheckError(f"the pattern file sets no value for {len(missing)} inputs: {', '.join(missing[:8])}")
    unmeasured = sum(width for port, (direction, width) in ports.items()
                     if direction == "output" and port != "scan_out") - len(outputs)
    return clocks, sources, inputs, outputs, unmeasured


def net_maps(instances):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def trace_chains(instances, drivers, loads, width, ports):
    chains = {}
    for index in range(width):
        flops = []
        parities = []
        net, parity = f"scan_in[{index}]", 0
        while True:
            reached = []
            stack = [(net, parity)]
            seen = set()
            while stack:
                net, parity = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net == f"scan_out[{index}]":
                    reached.append((None, parity))
                for name, pin in loads.get(net, []):
                    master, pins = instances[name]
                    if master.startswith("SDFH") and pin == "SI":
                        reached.append((name, parity))
                    elif re.match(r"(BUF|HB)\w*_ASAP7", master) and pin == "A" and "Y" in pins:
                        stack.append((pins["Y"], parity))
                    elif re.match(r"(INV|CKINV)\w*_ASAP7", master) and pin == "A" and "Y" in pins:
                        stack.append((pins["Y"], parity ^ 1))
            if len(reached) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise CheckError(f"chain {index} does not go on from {where} to one scan input "
                                 f"({len(reached)} found)")
            name, parity = reached[0]
            if name is None:
                break
            if name in flops:
                raise CheckError(f"chain {index} loops at {name}")
            flops.append(name)
            parities.append(parity)
            net, parity = instances[name][1].get("QN"), parity ^ 1
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        chains[index] = {"flops": flops, "parities": parities, "out_parity": parity,
                         "clock": clock_port(flops[0], instances, drivers, ports)}
        for name in flops:
            clock = clock_port(name, instances, drivers, ports)
            if clock != chains[index]["clock"]:
                raise CheckError(f"chain {index} mixes {chains[index]['clock']} and {clock} at {name}")
    return chains


def clock_port(flop, instances, drivers, ports):
    net = instances[flop][1].get("CLK")
    for step in range(200):
        if net in ports and ports[net][0] == "input":
            return net
        name, pin = drivers.get(net, (None, None))
        if name is None:
            break
        master, pins = instances[name]
        if re.match(r"(BUF|HB|INV|CKINV)\w*_ASAP7", master):
            net = pins.get("A")
        elif master.startswith("ICG"):
            net = pins.get("CLK")
        else:
            break
    raise CheckError(f"the clock of {flop} does not lead back to a clock port")


def check_chains(header, traced):
    for index, (clock, length) in sorted(header["chains"].items()):
        chain = traced[index]
        if len(chain["flops"]) != length or chain["clock"] != clock:
            raise CheckError(f"chain {index}: the pattern file gives {clock} and {length} flops, "
                             f"the netlist {chain['clock']} and {len(chain['flops'])}")


def compare_report(report, traced):
    chains, pairs = read_report(report)
    for index, chain in sorted(chains.items()):
        if index not in traced:
            raise CheckError(f"the report's chain {index} is not in the netlist")
        if chain["flops"] != traced[index]["flops"]:
            position = next((number for number, (left, right) in
                             enumerate(zip(chain["flops"], traced[index]["flops"])) if left != right),
                            min(len(chain["flops"]), len(traced[index]["flops"])))
            raise CheckError(f"chain {index}: the report's order leaves the netlist's at position {position}")
        if chain["inversions"] != traced[index]["parities"]:
            raise CheckError(f"chain {index}: the report's inversions differ from the netlist's")
        if chain["domain"] != traced[index]["clock"]:
            raise CheckError(f"chain {index}: the report gives {chain['domain']}, the netlist "
                             f"{traced[index]['clock']}")
    if sorted(chains) != sorted(traced):
        raise CheckError(f"the report holds {len(chains)} chains, the netlist {len(traced)}")
    return chains


def pack(columns):
    return int("".join(reversed(columns)), 2)


def write_data(work, header, patterns, clocks, width):
    shift = header["shift_cycles"]
    digits = (3 * width + 3) // 4
    banner = "// written by signoff/checks/scan_capture.py\n"
    zeros = ["0" * shift] * width
    with open(os.path.join(work, "shift.hex"), "w") as stream:
        stream.write(banner)
        for number in range(len(patterns) + 1):
            loads = [patterns[number]["loads"][index] for index in range(width)] \
                if number < len(patterns) else zeros
            if number:
                unloads = [patterns[number - 1]["unloads"][index] for index in range(width)]
                values = [chars.replace("X", "0") for chars in unloads]
                masks = [chars.replace("0", "1").replace("X", "0") for chars in unloads]
            else:
                values = masks = zeros
            for load, mask, value in zip(zip(*loads), zip(*masks), zip(*values)):
                word = (pack(load) << 2 * width) | (pack(mask) << width) | pack(value)
                stream.write(f"{word:0{digits}x}\n")

    inputs = max(len(header["inputs"]), 1)
    outputs = max(len(header["outputs"]), 1)
    files = {"pattern_info.hex": 10, "force.hex": (inputs + 3) // 4,
             "measure_value.hex": (outputs + 3) // 4, "measure_mask.hex": (outputs + 3) // 4}
    streams = {name: open(os.path.join(work, name), "w") for name in files}
    try:
        for stream in streams.values():
            stream.write(banner)
        for pattern in patterns:
            clock = 0 if pattern["clock"] == "none" else clocks.index(pattern["clock"]) + 1
            info = (pattern["number"] << 12) | (pattern["pulses"] << 8) | (KINDS.index(pattern["kind"]) << 4) | clock
            force = pattern["force"] or ""
            measure = pattern["measure"] or ""
            words = {"pattern_info.hex": info,
                     "force.hex": pack(force) if force else 0,
                     "measure_value.hex": pack(measure.replace("X", "0")) if measure else 0,
                     "measure_mask.hex": pack(measure.replace("0", "1").replace("X", "0")) if measure else 0}
            for name, word in words.items():
                streams[name].write(f"{word:0{files[name]}x}\n")
    finally:
        for stream in streams.values():
            stream.close()


def write_testbench(work, top, ports, header, count, clocks, sources, outputs):
    width = len(header["chains"])
    shift = header["shift_cycles"]
    inputs = max(len(header["inputs"]), 1)
    measured = max(len(outputs), 1)
    # before the first force every input is 0 and every reset is released
    forced_bits = sorted((int(source[7:-1]), bit) for bit, source in sources.items() if source.startswith("forced"))
    initial = "".join("1" if re.search(RESET_PORT, bit[0]) else "0" for index, bit in reversed(forced_bits)) or "0"

    lines = ["// written by signoff/checks/scan_capture.py", "`timescale 1ns/1ps", "module scan_capture_tb;", ""]
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
    lines.append("  reg scan_en = 1'b1;")
    lines.append(f"  reg [{width - 1}:0] scan_in = {width}'b0;")
    lines.append(f"  reg [{inputs - 1}:0] forced = {inputs}'b{initial};")
    lines.append(f"  wire [{measured - 1}:0] measured;")
    connections = []
    for port, (direction, bits) in ports.items():
        if direction == "output":
            vector = f"[{bits - 1}:0] " if bits > 1 else ""
            lines.append(f"  wire {vector}{port};")
            connections.append(f"    .{port}({port})")
        elif port in clocks or port in ("scan_en", "scan_in"):
            connections.append(f"    .{port}({port})")
        elif bits == 1:
            connections.append(f"    .{port}({sources[(port, None)]})")
        else:
            members = ", ".join(sources[(port, bit)] for bit in reversed(range(bits)))
            connections.append(f"    .{port}({{{members}}})")
    if not outputs:
        lines.append("  assign measured = 1'b0;")
    for number, bit in enumerate(outputs):
        lines.append(f"  assign measured[{number}] = {bit_name(bit)};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    lines += [
        f"  reg [{3 * width - 1}:0] shift_data [0:{(count + 1) * shift - 1}];",
        f"  reg [39:0] pattern_info [0:{count - 1}];",
        f"  reg [{inputs - 1}:0] force_data [0:{count - 1}];",
        f"  reg [{measured - 1}:0] measure_value [0:{count - 1}];",
        f"  reg [{measured - 1}:0] measure_mask [0:{count - 1}];",
        "",
    ]
    for name in ("compared", "masked", "mismatches", "first_pattern", "first_cycle"):
        lines.append(f"  integer {name} [0:{width - 1}];")
    for name in ("unload_compared", "unload_masked", "unload_mismatches", "measure_compared",
                 "measure_masked", "measure_mismatches", "kind_first"):
        lines.append(f"  integer {name} [0:{len(KINDS) - 1}];")
    lines += [
        "  integer logged;",
        "  integer mismatch_log;",
        "  integer unknown;",
        "  integer applied;",
        "  integer shift;",
        "  integer cycle;",
        "  integer chain;",
        "  integer output_index;",
        "  integer kind;",
        "  integer number;",
        "  integer pulse;",
        f"  reg [{3 * width - 1}:0] word;",
        f"  reg [{width - 1}:0] actual;",
        f"  reg [{measured - 1}:0] actual_outputs;",
        f"  reg [{measured - 1}:0] expected_outputs;",
        f"  reg [{measured - 1}:0] output_mask;",
        "",
        "  task note_mismatch(input is_unknown);",
        "    begin",
        "      if (is_unknown) unknown = unknown + 1;",
        "      if (kind_first[kind] < 0) kind_first[kind] = number;",
        "    end",
        "  endtask",
        "",
        f"  task compare_unload(input integer index, input integer step, input [{width - 1}:0] mask,",
        f"                      input [{width - 1}:0] value);",
        "    begin",
        "      actual = scan_out;",
        "      kind = pattern_info[index][7:4];",
        "      number = pattern_info[index][39:12];",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "        if (mask[chain] === 1'b1) begin",
        "          compared[chain] = compared[chain] + 1;",
        "          unload_compared[kind] = unload_compared[kind] + 1;",
        "          if (actual[chain] !== value[chain]) begin",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "            unload_mismatches[kind] = unload_mismatches[kind] + 1;",
        "            note_mismatch(actual[chain] !== 1'b0 && actual[chain] !== 1'b1);",
        "            if (first_pattern[chain] < 0) begin",
        "              first_pattern[chain] = number;",
        "              first_cycle[chain] = step;",
        "            end",
        f"            if (logged < {MISMATCHES_LOGGED}) begin",
        "              $fdisplay(mismatch_log, \"unload pattern %0d chain %0d cycle %0d expected %b actual %b\",",
        "                       number, chain, step, value[chain], actual[chain]);",
        "              logged = logged + 1;",
        "            end",
        "          end",
        "        end",
        "        else begin",
        "          masked[chain] = masked[chain] + 1;",
        "          unload_masked[kind] = unload_masked[kind] + 1;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  task compare_outputs(input integer index);",
        "    begin",
        "      actual_outputs = measured;",
        "      expected_outputs = measure_value[index];",
        "      output_mask = measure_mask[index];",
        "      kind = pattern_info[index][7:4];",
        "      number = pattern_info[index][39:12];",
        f"      for (output_index = 0; output_index < {len(outputs)}; output_index = output_index + 1) begin",
        "        if (output_mask[output_index] === 1'b1) begin",
        "          measure_compared[kind] = measure_compared[kind] + 1;",
        "          if (actual_outputs[output_index] !== expected_outputs[output_index]) begin",
        "            measure_mismatches[kind] = measure_mismatches[kind] + 1;",
        "            note_mismatch(actual_outputs[output_index] !== 1'b0 && actual_outputs[output_index] !== 1'b1);",
        f"            if (logged < {MISMATCHES_LOGGED}) begin",
        "              $fdisplay(mismatch_log, \"measure pattern %0d output %0d expected %b actual %b\",",
        "                       number, output_index, expected_outputs[output_index], actual_outputs[output_index]);",
        "              logged = logged + 1;",
        "            end",
        "          end",
        "        end",
        "        else begin",
        "          measure_masked[kind] = measure_masked[kind] + 1;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    $readmemh(\"shift.hex\", shift_data);",
        "    $readmemh(\"pattern_info.hex\", pattern_info);",
        "    $readmemh(\"force.hex\", force_data);",
        "    $readmemh(\"measure_value.hex\", measure_value);",
        "    $readmemh(\"measure_mask.hex\", measure_mask);",
        f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "      compared[chain] = 0;",
        "      masked[chain] = 0;",
        "      mismatches[chain] = 0;",
        "      first_pattern[chain] = -1;",
        "      first_cycle[chain] = -1;",
        "    end",
        f"    for (kind = 0; kind < {len(KINDS)}; kind = kind + 1) begin",
        "      unload_compared[kind] = 0;",
        "      unload_masked[kind] = 0;",
        "      unload_mismatches[kind] = 0;",
        "      measure_compared[kind] = 0;",
        "      measure_masked[kind] = 0;",
        "      measure_mismatches[kind] = 0;",
        "      kind_first[kind] = -1;",
        "    end",
        "    logged = 0;",
        "    mismatch_log = $fopen(\"mismatches.txt\", \"w\");",
        "    unknown = 0;",
        "    applied = 0;",
        "",
        "    // each shift loads one pattern and unloads the one before",
        f"    for (shift = 0; shift <= {count}; shift = shift + 1) begin",
        "      scan_en = 1'b1;",
        f"      for (cycle = 0; cycle < {shift}; cycle = cycle + 1) begin",
        f"        word = shift_data[shift * {shift} + cycle];",
        f"        scan_in = word[{3 * width - 1}:{2 * width}];",
        "        #4;",
        f"        if (shift > 0) compare_unload(shift - 1, cycle, word[{2 * width - 1}:{width}], "
        f"word[{width - 1}:0]);",
        "        #1;",
    ]
    lines += [f"        {clock} = 1'b1;" for clock in clocks]
    lines.append("        #4;")
    lines += [f"        {clock} = 1'b0;" for clock in clocks]
    lines += [
        "        #1;",
        "      end",
        "",
        "      // capture: inputs, a settling cycle, the strobe and the pulses, scan_en back",
        f"      if (shift < {count}) begin",
        "        if (pattern_info[shift][3:0] != 0) begin",
        "          scan_en = 1'b0;",
        f"          scan_in = {width}'b0;",
        "          forced = force_data[shift];",
        "          #14;",
        "          compare_outputs(shift);",
        "          #1;",
        "          for (pulse = 0; pulse < pattern_info[shift][11:8]; pulse = pulse + 1) begin",
        f"            if (pulse > 0) #{SHIFT_PERIOD_NS - 4};",
        "            case (pattern_info[shift][3:0])",
    ]
    for number, clock in enumerate(clocks, 1):
        lines.append(f"              {number}: {clock} = 1'b1;")
    lines += [
        "              default: $error(\"pattern %0d names no clock\", shift);",
        "            endcase",
        "            #4;",
    ]
    lines += [f"            {clock} = 1'b0;" for clock in clocks]
    lines += [
        "          end",
        "          #1;",
        "          scan_en = 1'b1;",
        f"          #{SHIFT_PERIOD_NS};",
        "        end",
        "        applied = applied + 1;",
        "      end",
        "    end",
        "",
        f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "      $display(\"CHAIN %0d compared %0d masked %0d mismatches %0d first %0d %0d\", chain, compared[chain],",
        "               masked[chain], mismatches[chain], first_pattern[chain], first_cycle[chain]);",
        "    end",
        f"    for (kind = 0; kind < {len(KINDS)}; kind = kind + 1) begin",
        "      $display(\"KIND %0d unload %0d %0d %0d measure %0d %0d %0d first %0d\", kind, unload_compared[kind],",
        "               unload_masked[kind], unload_mismatches[kind], measure_compared[kind],",
        "               measure_masked[kind], measure_mismatches[kind], kind_first[kind]);",
        "    end",
        "    $fclose(mismatch_log);",
        "    $display(\"UNKNOWN %0d\", unknown);",
        "    $display(\"APPLIED %0d\", applied);",
        "    $display(\"CAPTURE DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(work, "scan_capture_tb.v"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def delayed_models(files, work, masters):
    # The flop outputs get their delay in run-time copies of the models, and the
    # simulator runs without specify blocks. An SDF on the specify paths gives the
    # same results but ran 60 to 200 times slower.
    delayed = set()
    copies = []
    for path in files:
        if "_SEQ_" not in os.path.basename(path):
            copies.append(path)
            continue
        source = open(path).read()

        def delay(module):
            body = module.group(0)
            name = re.match(r"module\s+(\w+)", body).group(1)
            if not re.match(r"(SDF|DFF)\w*_ASAP7", name):
                return body
            body, count = re.subn(r"\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\);",
                                  rf"buf #({FLOP_DELAY_NS}) (\1, \2);", body)
            if count == 1:
                delayed.add(name)
            return body

        source = re.sub(r"^module\b.*?^endmodule\b", delay, source, flags=re.M | re.S)
        copy = os.path.join(work, "models", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as stream:
            stream.write(source)
        copies.append(copy)
    missing = sorted(master for master in masters if re.match(r"(SDF|DFF)", master) and master not in delayed)
    if missing:
        raise CheckError(f"no delayed model for the flops {', '.join(missing)}")
    return copies


def expected_counts(patterns, width, shift):
    chains = {index: [0, 0] for index in range(width)}
    kinds = {kind: [0, 0, 0, 0] for kind in KINDS}
    for pattern in patterns:
        counts = kinds[pattern["kind"]]
        for index, chars in pattern["unloads"].items():
            unknown = chars.count("X")
            chains[index][0] += shift - unknown
            chains[index][1] += unknown
            counts[0] += shift - unknown
            counts[1] += unknown
        if pattern["measure"] is not None:
            unknown = pattern["measure"].count("X")
            counts[2] += len(pattern["measure"]) - unknown
            counts[3] += unknown
    return chains, kinds


# the netlist that the patterns were written for, where they are applied to another
MADE_FOR = None


def run(netlist, patterns_path, top, work, report=None, select=None, max_patterns=None, check_sha=True,
        parsed=None):
    made_for = MADE_FOR
    work = os.path.abspath(work)
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    header, patterns = parsed or read_patterns(patterns_path)
    if header["design"] != top:
        raise CheckError(f"the pattern file is for {header['design']}, not {top}")
    if check_sha:
        digest = sha256(made_for or netlist)
        if digest != header["netlist"]:
            raise CheckError(f"the pattern file was made for netlist {header['netlist'][:12]}..., "
                             f"{made_for or netlist} is {digest[:12]}...")
        if made_for:
            print(f"patterns of {made_for}, applied to {netlist}")
    else:
        print(f"netlist sha256 not checked: {netlist} is a modified copy")

    text = open(netlist).read()
    ports = read_ports(text, top)
    clocks, sources, inputs, outputs, unmeasured = plan_ports(header, ports)
    width = len(header["chains"])
    if ports["scan_in"][1] != width or ports["scan_out"][1] != width:
        raise CheckError(f"the pattern file has {width} chains, the netlist {ports['scan_in'][1]} scan inputs")
    instances = read_instances(text, top)
    drivers, loads = net_maps(instances)
    traced = trace_chains(instances, drivers, loads, width, ports)
    check_chains(header, traced)
    flops = flop_instances(text)
    in_chains = sum(len(chain["flops"]) for chain in traced.values())
    if in_chains != len(flops):
        raise CheckError(f"the chains hold {in_chains} of the netlist's {len(flops)} scan flops")
    if report:
        compare_report(report, traced)

    total = len(patterns)
    if select is not None:
        chosen = [patterns[number] for number in select]
    elif max_patterns is not None:
        chosen = patterns[:max_patterns]
    else:
        chosen = patterns
    if not chosen:
        raise CheckError("no pattern selected")

    os.makedirs(work, exist_ok=True)
    shift = header["shift_cycles"]
    write_data(work, header, chosen, clocks, width)
    write_testbench(work, top, ports, header, len(chosen), clocks, sources, outputs)
    models = delayed_models(cell_models(text, work), work, {master for master, pins in instances.values()})
    macros = sorted(os.path.join(ROOT, "tb", "macros", name)
                    for name in os.listdir(os.path.join(ROOT, "tb", "macros")) if name.endswith(".v"))
    with open(os.path.join(work, "files.f"), "w") as stream:
        for path in models + macros + [os.path.abspath(netlist), os.path.join(work, "scan_capture_tb.v")]:
            stream.write(path + "\n")

    captures = sum(pattern["clock"] != "none" for pattern in chosen)
    extra = sum(pattern["pulses"] - 1 for pattern in chosen if pattern["pulses"] > 1)
    cycles = (len(chosen) + 1) * shift + captures * CAPTURE_CYCLES + extra
    print(f"{len(chosen)} of {total} patterns, {captures} captures of {CAPTURE_CYCLES} cycles and {extra} "
          f"more pulses of one cycle, {shift} shift cycles a load, {cycles} cycles of {SHIFT_PERIOD_NS} ns: "
          f"{cycles * SHIFT_PERIOD_NS / 1000:.1f} us of test time")
    print(f"{len(inputs)} inputs forced, {len(outputs)} outputs measured, {unmeasured} outputs not measured")

    log = os.path.join(work, "simulation.log")
    mismatch_log = os.path.join(work, "mismatches.txt")
    if os.path.exists(mismatch_log):
        os.remove(mismatch_log)
    command = ["make", "-s", "-f", os.path.join(ROOT, "tools", "scan_capture.mk"), "simulate-capture",
               f"SCAN_CAPTURE_WORK={work}"]
    started = time.time()
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1800 + 20 * len(chosen))
    except subprocess.TimeoutExpired:
        raise CheckError("the simulator ran out of time")
    elapsed = time.time() - started
    with open(log, "w") as stream:
        stream.write(result.stdout)
    print(f"simulation took {elapsed:.0f} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"the simulator stopped with exit code {result.returncode}, see {log}")
    if "CAPTURE DONE" not in result.stdout:
        raise CheckError(f"the simulation did not finish, see {log}")
    if not os.path.isfile(mismatch_log):
        raise CheckError(f"the simulation wrote no {mismatch_log}")
    return judge(result.stdout, mismatch_log, header, chosen, log)


def judge(output, mismatch_log, header, chosen, log):
    width = len(header["chains"])
    shift = header["shift_cycles"]
    chain_results = {}
    kind_results = {}
    mismatches = []
    unknown = applied = None
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "CHAIN" and len(words) == 11:
            chain_results[int(words[1])] = [int(words[index]) for index in (3, 5, 7, 9, 10)]
        elif words[0] == "KIND" and len(words) == 12:
            kind_results[KINDS[int(words[1])]] = [int(word) for word in words[3:6] + words[7:10] + words[11:12]]
        elif words[0] == "UNKNOWN" and len(words) == 2:
            unknown = int(words[1])
        elif words[0] == "APPLIED" and len(words) == 2:
            applied = int(words[1])
    if sorted(chain_results) != list(range(width)) or sorted(kind_results) != sorted(KINDS) \
            or unknown is None or applied is None:
        raise CheckError(f"the simulation printed no full summary, see {log}")

    failures = []
    chain_counts, kind_counts = expected_counts(chosen, width, shift)
    patterns_of = {kind: sum(pattern["kind"] == kind for pattern in chosen) for kind in KINDS}
    for kind in KINDS:
        compared, masked, errors, measure_compared, measure_masked, measure_errors, first = kind_results[kind]
        if not patterns_of[kind] and not compared + masked + measure_compared + measure_masked:
            continue
        status = "pass" if errors + measure_errors == 0 else "FAIL"
        print(f"kind {kind:13s} {patterns_of[kind]:5d} patterns  unload compared {compared:8d} masked {masked:7d} "
              f"mismatches {errors:6d}  measure compared {measure_compared:6d} masked {measure_masked:6d} "
              f"mismatches {measure_errors:5d}  {status}" + (f", first pattern {first}" if first >= 0 else ""))
        if [compared, masked, measure_compared, measure_masked] != kind_counts[kind]:
            failures.append(f"kind {kind}: compared and masked bits {compared}/{masked} and {measure_compared}/"
                            f"{measure_masked}, the file holds {kind_counts[kind][0]}/{kind_counts[kind][1]} and "
                            f"{kind_counts[kind][2]}/{kind_counts[kind][3]}")
        if errors + measure_errors:
            failures.append(f"{errors + measure_errors} {kind} mismatches from pattern {first}")
    for index in range(width):
        compared, masked, errors, first, cycle = chain_results[index]
        clock, length = header["chains"][index]
        status = "pass" if errors == 0 else f"FAIL, first at pattern {first} cycle {cycle}"
        print(f"chain {index:2d} {clock:9s} length {length:4d}  compared {compared:8d} masked {masked:7d} "
              f"mismatches {errors:6d}  {status}")
        if [compared, masked] != chain_counts[index]:
            failures.append(f"chain {index}: compared and masked bits {compared}/{masked}, the file holds "
                            f"{chain_counts[index][0]}/{chain_counts[index][1]}")

    with open(mismatch_log) as stream:
        mismatches = [line.split() for line in stream if line.strip()]
    total = sum(kind_results[kind][2] + kind_results[kind][5] for kind in KINDS)
    if len(mismatches) != min(total, MISMATCHES_LOGGED):
        failures.append(f"{mismatch_log} lists {len(mismatches)} of {total} mismatches")
    outputs = [name for name, where in header["outputs"]]
    for words in mismatches[:MISMATCHES_SHOWN]:
        if words[0] == "unload":
            print(f"mismatch: pattern {words[2]} chain {words[4]} shift cycle {words[6]} "
                  f"expected {words[8]} actual {words[10]}")
        else:
            print(f"mismatch: pattern {words[2]} output {outputs[int(words[4])]} "
                  f"expected {words[6]} actual {words[8]}")
    if len(mismatches) > MISMATCHES_SHOWN:
        print(f"{len(mismatches) - MISMATCHES_SHOWN} more mismatches in {mismatch_log}")
    if unknown:
        failures.append(f"{unknown} compared bits were X or Z")
    if applied != len(chosen):
        failures.append(f"{applied} of {len(chosen)} patterns applied")
    if failures:
        raise CaptureFailure("; ".join(failures), mismatches)
    return sum(counts[0] + counts[2] for counts in kind_counts.values())


def write_flipped(path, copy, pattern, index, cycle):
    chars = pattern["unloads"][index]
    lines = open(path).read().split("\n")
    line = next(number for number in range(pattern["line"], len(lines))
                if lines[number].startswith(f"unload {index} "))
    flipped = chars[:cycle] + ("1" if chars[cycle] == "0" else "0") + chars[cycle + 1:]
    lines[line] = f"unload {index} {flipped}"
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as stream:
        stream.write("\n".join(lines))


def flip_bit(path, work, header, patterns):
    width = len(header["chains"])
    for pattern in patterns:
        if pattern["clock"] == "none":
            continue
        for index in range(width):
            chars = pattern["unloads"][index]
            cycle = next((number for number, char in enumerate(chars) if char != "X"), None)
            if cycle is None:
                continue
            copy = os.path.join(work, "flipped_bit.patterns")
            write_flipped(path, copy, pattern, index, cycle)
            return copy, pattern["number"], index, cycle
    raise CheckError("self-test: no capture pattern with a compared unload bit")


def read_macro_tests(path, header, patterns):
    if path is None:
        raise CheckError("self-test: --macro-tests is needed for the read bit and write data cases")
    if not os.path.isfile(path):
        raise CheckError(f"self-test: no macro test file {path}")
    macros = []
    read_bits = []
    write_faults = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if text.startswith("#"):
                continue
            words = text.split(" ")
            if re.search(r"[^\S ]", text) or "" in words:
                raise CheckError(f"{where}: line not understood: {text}")
            counts = words[3::2] == ["patterns", "writes", "reads", "read_bits"]
            if words[0] == "macro" and len(words) == 11 and counts and all(word.isdigit() for word in words[4::2]):
                macros.append(words[1].lstrip("\\"))
            elif words[0] == "read_bit" and len(words) == 4 and all(word.isdigit() for word in words[1:]):
                read_bits.append((tuple(int(word) for word in words[1:]), where))
            elif words[0] == "write_fault" and len(words) == 6 and words[3].isdigit() and words[4] in ("0", "1") \
                    and words[5].isdigit():
                write_faults.append(((words[1].lstrip("\\"), words[2], int(words[3]), words[4], int(words[5])),
                                     where))
            else:
                raise CheckError(f"{where}: line not understood: {text}")
    if not read_bits or not write_faults:
        raise CheckError(f"{path}: {len(read_bits)} read_bit and {len(write_faults)} write_fault lines, "
                         f"at least one of each is needed")

    (number, index, cycle), where = read_bits[0]
    if number >= len(patterns) or patterns[number]["kind"] != "sequential":
        raise CheckError(f"{where}: pattern {number} is not a sequential pattern of the pattern file")
    if index not in patterns[number]["unloads"] or cycle >= header["shift_cycles"]:
        raise CheckError(f"{where}: no chain {index} cycle {cycle} in pattern {number}")
    if patterns[number]["unloads"][index][cycle] == "X":
        raise CheckError(f"{where}: pattern {number} expects X at chain {index} cycle {cycle}")
    fault, where = write_faults[0]
    if fault[4] >= len(patterns) or patterns[fault[4]]["kind"] != "sequential":
        raise CheckError(f"{where}: pattern {fault[4]} is not a sequential pattern of the pattern file")
    if fault[0] not in macros:
        raise CheckError(f"{where}: {fault[0]} has no macro line")
    return read_bits[0][0], fault


def choose_flop(patterns, chains, shift):
    # a flop that must turn from its loaded 0 to a captured 1, so that its clock
    # is known to have run in that capture
    for index in sorted(chains):
        chain = chains[index]
        length = len(chain["flops"])
        for position, flop in enumerate(chain["flops"]):
            step = length - 1 - position
            into_unload = chain["inversions"][position] ^ chain["inversions"][-1] ^ 1
            for pattern in patterns:
                if pattern["clock"] != chain["domain"] or pattern["pulses"] != 1:
                    continue
                expected = pattern["unloads"][index][step]
                if expected == "X":
                    continue
                loaded = int(pattern["loads"][index][shift - 1 - position]) ^ chain["inversions"][position]
                captured = int(expected) ^ into_unload
                if loaded == 0 and captured == 1:
                    return flop, index, position, step, pattern["number"]
    raise CheckError("self-test: no flop is expected to capture a 1 over a loaded 0")


def write_tied_copy(netlist, flop, path):
    text = open(netlist).read()
    match = re.search(r"^(\s*SDFHx\d_ASAP7_75t_\w+\s+\\?%s\s*\()(.*?)\);" % re.escape(flop), text, re.M | re.S)
    if not match:
        raise CheckError(f"self-test: {flop} not found in the netlist")
    pins, count = re.subn(r"\.D\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".D(1'b0)", match.group(2))
    if count != 1:
        raise CheckError(f"self-test: {flop} has no single D connection")
    with open(path, "w") as stream:
        stream.write(text[:match.start(2)] + pins + text[match.end(2):])


def write_cut_copy(netlist, top, path):
    text = open(netlist).read()
    instances = read_instances(text, top)
    nets = sorted({net for master, pins in instances.values() for pin, net in pins.items()
                   if pin in OUTPUT_PINS and net.lstrip("\\").endswith("reset_sync.bypass_reset")})
    target = "\\" + BYPASS_NET
    if target not in nets:
        if not nets:
            raise CheckError("self-test: the netlist has no reset bypass net")
        target = nets[0]
    drivers = [(name, master) for name, (master, pins) in instances.items()
               if any(pin in OUTPUT_PINS and net == target for pin, net in pins.items())]
    if len(drivers) != 1:
        raise CheckError(f"self-test: {target} has {len(drivers)} drivers")
    name, master = drivers[0]
    match = re.search(r"^(\s*%s\s+\\?%s\s*\()(.*?)\);" % (re.escape(master), re.escape(name)), text, re.M | re.S)
    escaped = re.escape(target) + r"\s"
    pins, count = re.subn(r"(\.(?:%s)\s*\(\s*)%s" % ("|".join(sorted(OUTPUT_PINS)), escaped),
                          r"\1" + target.replace("\\", "\\\\") + "_cut ", match.group(2))
    if count != 1:
        raise CheckError(f"self-test: the output of {name} was not moved")
    header_end = text.find(";", re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M).end()) + 1
    module_end = text.find("endmodule", match.end())
    cut = (text[:header_end] + f"\n wire {target}_cut ;" + text[header_end:match.start(2)] + pins
           + text[match.end(2):module_end] + f" assign {target} = 1'b0;\n" + text[module_end:])
    with open(path, "w") as stream:
        stream.write(cut)
    return target.lstrip("\\"), name


def pin_width(master, pin):
    for name in sorted(os.listdir(os.path.join(ROOT, "tb", "macros"))):
        model = open(os.path.join(ROOT, "tb", "macros", name)).read()
        match = re.search(r"^\s*module\s+%s\s*\((.*?)\);" % re.escape(master), model, re.M | re.S)
        if not match:
            continue
        port = re.search(r"\b(?:input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?%s\b" % re.escape(pin),
                         match.group(1))
        if not port:
            raise CheckError(f"self-test: the model of {master} has no pin {pin}")
        return abs(int(port.group(1)) - int(port.group(2))) + 1 if port.group(1) else 1
    raise CheckError(f"self-test: no model of {master} in tb/macros")


def write_macro_copy(netlist, fault, path):
    instance, pin, bit, value = fault[:4]
    text = open(netlist).read()
    match = re.search(r"^\s*(\w+)\s+\\?%s\s*\((.*?)\);" % re.escape(instance), text, re.M | re.S)
    if not match:
        raise CheckError(f"self-test: {instance} not found in the netlist")
    width = pin_width(match.group(1), pin)
    if bit >= width:
        raise CheckError(f"self-test: {pin} of {instance} has {width} bits, not bit {bit}")
    connection = re.search(r"\.%s\s*\(\s*(\{(?:\\\S+\s|[^{}\\])*\}|\\\S+\s|[^(){}\s]+)\s*\)" % re.escape(pin),
                           match.group(2))
    if not connection:
        raise CheckError(f"self-test: {instance} has no connection on {pin}")

    # members of the concatenation, most significant first
    start = match.start(2) + connection.start(1)
    members = list(re.finditer(r"\\\S+\s|[^{},\s]+", connection.group(1)))
    if len(members) != width:
        raise CheckError(f"self-test: {pin} of {instance} is connected to {len(members)} nets, not {width} bits")
    member = members[width - 1 - bit]
    tied = f"1'b{value}" + (" " if member.group(0).startswith("\\") else "")
    with open(path, "w") as stream:
        stream.write(text[:start + member.start()] + tied + text[start + member.end():])
    return member.group(0).strip()


def self_test(netlist, patterns_path, top, work, report, macro_tests):
    outcomes = []

    def expect(label, should_pass, check, *arguments, **options):
        mismatches = []
        try:
            run(*arguments, **options)
            passed, reason = True, "no mismatch"
        except CaptureFailure as error:
            passed, reason, mismatches = False, str(error), error.mismatches
        except CheckError as error:
            passed, reason = False, str(error)
        ok = passed == should_pass and (passed or check(mismatches))
        outcomes.append(ok)
        verdict = "as expected" if ok else "WRONG"
        print(f"self-test {label}: {'pass' if passed else 'fail'} ({reason}), {verdict}")
        return mismatches

    header, patterns = read_patterns(patterns_path)
    parsed = (header, patterns)
    read_bit, fault = read_macro_tests(macro_tests, header, patterns)
    expect("good run", True, None, netlist, patterns_path, top, os.path.join(work, "good"),
           report=report, parsed=parsed)

    # one expected unload bit of a capture pattern flipped
    copy, number, index, cycle = flip_bit(patterns_path, work, header, patterns)
    print(f"self-test: pattern {number} chain {index} unload bit {cycle} flipped in {copy}, "
          f"run on patterns 0 to {number}")
    flipped = ["unload", "pattern", str(number), "chain", str(index), "cycle", str(cycle)]
    expect("flipped bit", False, lambda found: [words[:7] for words in found] == [flipped],
           netlist, copy, top, os.path.join(work, "flipped_bit"), select=list(range(number + 1)))

    # the functional input of one scan flop tied low; earlier patterns run too,
    # so that the macros hold what they hold in the good run
    chains, pairs = read_report(report)
    flop, index, position, step, number = choose_flop(patterns, chains, header["shift_cycles"])
    tied = os.path.join(work, "scan_mux_input.v")
    write_tied_copy(netlist, flop, tied)
    print(f"self-test: D of {flop} (chain {index} position {position}) tied to 1'b0 in {tied}, "
          f"pattern {number} expects it to capture 1 over a loaded 0, run on patterns 0 to {number}")
    # A second pulse carries the tied value on into other flops, so mismatches
    # elsewhere are allowed in sequential patterns only.
    several = {str(pattern["number"]) for pattern in patterns if pattern["pulses"] > 1}
    expect("scan mux input", False,
           lambda found: ["unload", "pattern", str(number), "chain", str(index), "cycle", str(step)]
           in [words[:7] for words in found]
           and all(words[3:7] == ["chain", str(index), "cycle", str(step)] for words in found
                   if words[2] not in several),
           tied, patterns_path, top, os.path.join(work, "scan_mux_input"), select=list(range(number + 1)),
           check_sha=False, parsed=parsed)

    # one reset bypass cut, on the reset patterns and two others, which must still pass
    cut = os.path.join(work, "reset_bypass_cut.v")
    net, driver = write_cut_copy(netlist, top, cut)
    resets = [pattern["number"] for pattern in patterns if pattern["kind"] == "reset"]
    others = [pattern["number"] for pattern in patterns if pattern["kind"] != "reset"
              and pattern["pulses"] == 1][:2]
    print(f"self-test: {net} cut from its driver {driver} and tied to 1'b0 in {cut}, "
          f"run on {len(resets)} reset patterns and patterns {', '.join(map(str, others)) or 'none'}")
    if not resets:
        outcomes.append(False)
        print("self-test reset bypass cut: not run, the pattern file holds no reset pattern, WRONG")
    else:
        reset_numbers = {str(number) for number in resets}
        mismatches = expect("reset bypass cut", False,
                            lambda found: any(words[2] in reset_numbers for words in found)
                            and all(words[2] in reset_numbers for words in found),
                            cut, patterns_path, top, os.path.join(work, "reset_bypass_cut"),
                            select=sorted(resets + others), check_sha=False, parsed=parsed)
        failed = sorted({int(words[2]) for words in mismatches if words[2] in reset_numbers})
        print(f"self-test: reset patterns {', '.join(map(str, resets))}, of which "
              f"{', '.join(map(str, failed)) or 'none'} failed")

    # an expected bit that a macro read delivers flipped, its pattern alone
    number, index, cycle = read_bit
    copy = os.path.join(work, "flipped_read_bit.patterns")
    write_flipped(patterns_path, copy, patterns[number], index, cycle)
    print(f"self-test: read bit of pattern {number} chain {index} unload bit {cycle} flipped in {copy}, "
          f"run on pattern {number} alone")
    flipped = ["unload", "pattern", str(number), "chain", str(index), "cycle", str(cycle)]
    expect("flipped read bit", False, lambda found: [words[:7] for words in found] == [flipped],
           netlist, copy, top, os.path.join(work, "flipped_read_bit"), select=[number])

    # one bit of a macro's write data tied, on the sequential patterns up to the
    # one predicted to fail first and on two single-pulse captures
    instance, pin, bit, value, number = fault
    faulty = os.path.join(work, "write_data_fault.v")
    net = write_macro_copy(netlist, fault, faulty)
    sequential = [pattern["number"] for pattern in patterns[:number + 1] if pattern["kind"] == "sequential"]
    single = [pattern["number"] for pattern in patterns if pattern["pulses"] == 1][:2]
    print(f"self-test: {pin}[{bit}] of {instance} ({net}) tied to 1'b{value} in {faulty}, run on "
          f"{len(sequential)} sequential patterns to {number} and patterns {', '.join(map(str, single))}")
    numbers = {str(pattern["number"]) for pattern in patterns if pattern["kind"] == "sequential"}
    mismatches = expect("write data fault", False,
                        lambda found: bool(found) and min(int(words[2]) for words in found) == number
                        and all(words[2] in numbers for words in found),
                        faulty, patterns_path, top, os.path.join(work, "write_data_fault"),
                        select=sorted(set(sequential + single)), check_sha=False, parsed=parsed)
    failed = sorted({int(words[2]) for words in mismatches})
    print(f"self-test: write data fault, patterns {', '.join(map(str, failed)) or 'none'} failed, "
          f"the first predicted is {number}")
    return all(outcomes)


def main():
    with open(os.path.join(ROOT, "design.json")) as stream:
        top = json.load(stream)["top"]
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/results/asap7/bwe/eco/6_final.v"))
    parser.add_argument("--patterns", default=os.path.join(ROOT, "build/scan/patterns/bwe_scan.patterns"))
    parser.add_argument("--top", default=top)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan/capture"))
    parser.add_argument("--report", help="chain report, whose order is compared with the netlist's chains")
    parser.add_argument("--max-patterns", type=int, help="apply only the first patterns of the file")
    parser.add_argument("--made-for", help="the netlist that the patterns were written for, when they are "
                        "applied to another one, such as a netlist with spare cells added")
    parser.add_argument("--self-test", action="store_true",
                        help="also run two flipped expected bits and three broken netlists, each of which must fail")
    parser.add_argument("--macro-tests", help="macro read bits and write data faults of the pattern generator, "
                        "needed by the self-test")
    arguments = parser.parse_args()
    global MADE_FOR
    MADE_FOR = arguments.made_for

    if shutil.which("make") is None:
        print("scan_capture: FAIL, make is not installed")
        return 1
    if arguments.max_patterns is not None and arguments.max_patterns < 1:
        print("scan_capture: FAIL, --max-patterns must be 1 or more")
        return 1
    if arguments.max_patterns is not None and arguments.self_test:
        print("scan_capture: FAIL, the self-test runs every pattern, so --max-patterns does not go with it")
        return 1
    try:
        if arguments.self_test:
            report = arguments.report or os.path.join(ROOT, "build/flow/scan_chains.txt")
            if self_test(arguments.netlist, arguments.patterns, arguments.top, arguments.work, report,
                         arguments.macro_tests):
                print("scan_capture: PASS, the good run passed and every broken input failed")
                return 0
            print("scan_capture: FAIL, the self-test went wrong")
            return 1
        passed = os.path.join(arguments.work, "passed.txt")
        if os.path.exists(passed):
            os.remove(passed)
        header, patterns = read_patterns(arguments.patterns)
        compared = run(arguments.netlist, arguments.patterns, arguments.top, arguments.work,
                       report=arguments.report, max_patterns=arguments.max_patterns, parsed=(header, patterns))
    except CheckError as error:
        print(f"scan_capture: FAIL, {error}")
        return 1
    applied = min(len(patterns), arguments.max_patterns or len(patterns))
    scope = "" if applied == len(patterns) else f" (only the first {applied} of {len(patterns)}, by --max-patterns)"
    print(f"scan_capture: PASS, {applied} patterns{scope}, {compared} expected bits compared, no mismatch")

    # what passed, for the hand-off check of the pattern view
    if applied == len(patterns):
        with open(os.path.join(arguments.work, "passed.txt"), "w") as stream:
            stream.write(f"patterns {sha256(arguments.patterns)}\nnetlist {sha256(arguments.netlist)}\n"
                         f"count {applied}\ncompared {compared}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
