#!/usr/bin/env python3
"""Reads the hand-off views back and checks that they agree, load and are the signed-off layout.

The abstract and each corner's timing model are read by OpenROAD in a fresh
session with a small top that instantiates the block.  The abstract must
leave the notch, the north-east quarter of its outline, free on every layer,
block the rest of the L on every metal layer, and carry the pins of the
pin table and the supply pins on M9.  Each model must hold the arcs of the
port groups, the fast ones shorter than the slow ones.

The GDS must be the file that the sign-off configuration names, the netlist
must connect the instances of its DEF as the DEF does, and each corner
session's worst slack, timed with the specification's input driver, must
agree with the sign-off report's at that corner.
"""

import argparse
import collections
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

VIEWS = ["bwe.gds", "bwe.lef", "bwe_ss.lib", "bwe_ff.lib", "bwe_ss.spef", "bwe_ff.spef", "bwe.v",
         "bwe.sdc", "bwe_shift.sdc", "pin_order.txt", "bwe_pins.txt"]
CORNERS = {"ss": 0.63, "ff": 0.77}
METALS = ["M%d" % number for number in range(1, 10)]
INPUTS = {"bf_req_addr[0]": "core_clk", "bf_req_valid": "core_clk", "st_tready": "core_clk",
          "fh_tdata[0]": "fh_clk"}
OUTPUTS = {"bf_rsp_data[0]": "core_clk", "bf_rsp_data[127]": "core_clk", "bf_rsp_valid": "core_clk",
           "st_tvalid": "core_clk", "fh_tready": "fh_clk"}
PHYSICAL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s", re.M)
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*$")
IR_MAPS = ["ir_vdd.png", "ir_vss.png"]
PATTERNS = "bwe_scan.patterns"
PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"
# The corner sessions extract with the router's own extractor, whose wire
# capacitance came out 9.5% above sign-off's over all nets, and SS setup
# slack 6.2 ps below.  A session without the input driver moves hold by
# 14 ps or more, so 10 ps (1% of the core clock period) allows the first
# and catches the second.
SLACK_TOLERANCE_PS = 10.0
DIFFERENCES_SHOWN = 5
# The fast arcs come out near half the slow ones, so a bound of 90% still
# catches a fast model that took the slow clock-to-output.
FAST_SHARE = 0.9


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, good, detail, lines=()):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        for line in lines:
            print("  %s" % line)
        if not good:
            self.failed.append(name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


def covered_area(boxes, window):
    """Area of window covered by the union of boxes."""
    clipped = [(max(b[0], window[0]), max(b[1], window[1]), min(b[2], window[2]), min(b[3], window[3]))
               for b in boxes]
    clipped = [b for b in clipped if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({value for b in clipped for value in (b[0], b[2])})
    ys = sorted({value for b in clipped for value in (b[1], b[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in clipped):
                area += (right - left) * (top - bottom)
    return area


def lef_ports(path):
    """[(pin, direction)] of the signal pins, from the LEF text, for the small top."""
    text = open(path).read()
    ports = re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)\s*;\s*\n\s*USE\s+SIGNAL", text, re.M)
    if not ports:
        raise ValueError("no signal pins in %s" % path)
    return ports


def write_top(ports, path):
    scalars = []
    buses = {}
    for name, direction in ports:
        bit = re.match(r"(.+)\[(\d+)\]$", name)
        if bit:
            width = buses.setdefault(bit.group(1), [direction, 0])
            width[1] = max(width[1], int(bit.group(2)))
        else:
            scalars.append((name, direction))
    names = [name for name, _ in scalars] + list(buses)
    lines = ["module bwe_top (%s);" % ", ".join(names)]
    lines += ["  %s %s;" % (direction.lower(), name) for name, direction in scalars]
    lines += ["  %s [%d:0] %s;" % (direction.lower(), high, name) for name, (direction, high) in buses.items()]
    lines.append("  bwe u_bwe (")
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in names))
    lines += ["  );", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def read_back(args, lib, top, log):
    environment = dict(os.environ, HANDOFF_TECH_LEF=args.tech_lef, HANDOFF_LEF=os.path.join(args.dir, "bwe.lef"),
                       HANDOFF_LIB=lib, HANDOFF_TOP=top, HANDOFF_INPUTS=" ".join(INPUTS),
                       HANDOFF_OUTPUTS=" ".join(OUTPUTS))
    command = [args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", args.readback]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    text = result.stdout + result.stderr
    open(log, "w").write(text)
    if result.returncode != 0 or "readback: done" not in text or re.search(r"^\[ERROR", text, re.M):
        error = re.search(r"^\[ERROR.*$", text, re.M)
        return None, "exit %d, %s" % (result.returncode, error.group(0) if error else "no end of the read-back")
    return text, ""


def paths(text):
    """{(side, direction, port): report text} of the read-back's reports."""
    found = {}
    for part in re.split(r"^readback: path ", text, flags=re.M)[1:]:
        head, _, body = part.partition("\n")
        side, word, port = head.split()
        found[(side, word, port)] = body.split("readback:")[0]
    return found


def number(pattern, text):
    match = re.search(pattern, text, re.M)
    return float(match.group(1)) if match else None


def arcs(text):
    """{port: {setup|hold|late|early: ps}} of the model as the timer reads it."""
    reports = paths(text)
    values = {}
    for port in INPUTS:
        setup = number(r"^\s*(-?[\d.]+)\s+\S+\s+library setup time", reports.get(("max", "from", port), ""))
        hold = number(r"^\s*(-?[\d.]+)\s+\S+\s+library hold time", reports.get(("min", "from", port), ""))
        values[port] = {"setup": None if setup is None else -setup, "hold": hold}
    for port in OUTPUTS:
        line = r"^\s*(-?[\d.]+)\s+\S+\s+[v^]\s+u_bwe/%s \(bwe\)" % re.escape(port)
        values[port] = {"late": number(line, reports.get(("max", "to", port), "")),
                        "early": number(line, reports.get(("min", "to", port), ""))}
    return values


def readback_geometry(text):
    master = re.search(r"^readback: master (\S+) (\S+) ([\d.]+) ([\d.]+)", text, re.M)
    pins = {}
    for name, use, direction, layer, *box in re.findall(
            r"^readback: pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
        pins.setdefault(name, {"use": use, "shapes": []})["shapes"].append((layer, tuple(map(float, box))))
    obstructions = [(layer, tuple(map(float, box))) for layer, *box in
                    re.findall(r"^readback: obs (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M)]
    lib_pins = set(re.findall(r"^readback: lib_pin (\S+) ", text, re.M))
    return master, pins, obstructions, lib_pins


def pin_table(path):
    rows = {}
    for line in open(path):
        words = line.split()
        if not words or line.startswith("#") or words[0] == "pin":
            continue
        if len(words) != 5:
            raise ValueError("unparsed pin table line: %s" % line.strip())
        rows[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
    return rows


def check_files(args, report):
    manifest = os.path.join(args.dir, "MANIFEST.txt")
    listed = {}
    for line in open(manifest):
        words = line.split()
        if len(words) != 2:
            raise ValueError("unparsed MANIFEST line: %s" % line.strip())
        listed[words[1]] = words[0]
    expected = VIEWS + (IR_MAPS if args.ir_maps else []) + ([PATTERNS] if args.patterns_passed else []) + args.extra
    missing = [view for view in expected if view not in listed or not os.path.isfile(os.path.join(args.dir, view))]
    wrong = [view for view in expected if view in listed and os.path.isfile(os.path.join(args.dir, view))
             and sha256(os.path.join(args.dir, view)) != listed[view]]
    extra = sorted(set(listed) - set(expected))
    report.result("manifest", not missing and not wrong and not extra,
                  "%d views, missing %s, hash differs %s, not expected %s"
                  % (len(expected), missing or "none", wrong or "none", extra or "none"))
    if args.ir_maps:
        pictures = []
        for name in IR_MAPS:
            path = os.path.join(args.dir, name)
            head = open(path, "rb").read(8) if os.path.isfile(path) else b""
            pictures.append("%s %s" % (name, "PNG" if head == PNG_SIGNATURE else "not a PNG"))
        report.result("ir_maps", all(picture.endswith(" PNG") for picture in pictures), ", ".join(pictures))


def check_abstract(geometry, table, report):
    master, pins, obstructions, _ = geometry
    if not master:
        report.result("lef/master", False, "no master bwe in the read-back")
        return
    width, height = float(master.group(3)), float(master.group(4))
    report.result("lef/master", master.group(2) == "BLOCK", "%s %s, %.3f x %.3f um"
                  % (master.group(1), master.group(2), width, height))
    notch = (width / 2, height / 2, width, height)
    inside = ["%s %s" % (layer, box) for layer, box in obstructions if overlap(box, notch)]
    report.result("lef/notch", not inside and bool(obstructions),
                  "%d obstructions, %d over the notch (%.3f, %.3f)-(%.3f, %.3f) um %s"
                  % (len(obstructions), len(inside), *notch, inside[:3]))
    l_area = width * height - (width - notch[0]) * (height - notch[1])
    short = []
    for layer in METALS:
        boxes = [box for name, box in obstructions if name == layer]
        area = covered_area(boxes, (0, 0, width, height)) - covered_area(boxes, notch)
        if abs(area - l_area) > 1e-3:
            short.append("%s %.1f" % (layer, area))
    report.result("lef/obstructions", not short, "L of %.1f um2 blocked on %s%s"
                  % (l_area, ", ".join(METALS), "; short: %s" % short if short else ""))
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supplies.values())
    straps = {name: sum(1 for layer, box in pin["shapes"] if layer == "M9" and max(box[2] - box[0], box[3] - box[1]) > 10)
              for name, pin in supplies.items()}
    layers = {}
    for pin in supplies.values():
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    intruding = [name for name, pin in pins.items() for _, box in pin["shapes"] if overlap(box, notch)]
    report.result("lef/supply", uses == ["GROUND", "POWER"] and all(straps.values()),
                  "%s; M9 straps %s; shapes by layer %s" % (", ".join(sorted(supplies)) or "no supply pins",
                                                           straps, layers))
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    mismatched = []
    for name, (layer, x, y, _) in table.items():
        shapes = signals.get(name, {"shapes": []})["shapes"]
        if not any(shape_layer == layer and box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3
                   for shape_layer, box in shapes):
            mismatched.append(name)
    extra = sorted(set(signals) - set(table))
    report.result("lef/pins", not mismatched and not extra and not intruding,
                  "%d signal pins against %d in the pin table; unmatched %s, extra %s, in the notch %s"
                  % (len(signals), len(table), mismatched[:5] or "none", extra[:5] or "none", intruding[:5] or "none"))


def check_model(corner, text, lib_path, signals, report):
    _, _, _, lib_pins = readback_geometry(text)
    bits = {name for name in lib_pins if not any(other.startswith(name + "[") for other in lib_pins)}
    report.result("lib_%s/pins" % corner, bits == signals,
                  "%d pins; missing %s, extra %s" % (len(bits), sorted(signals - bits)[:5] or "none",
                                                     sorted(bits - signals)[:5] or "none"))
    head = open(lib_path).read(4000)
    name = re.search(r"^\s*library\s*\(\s*\"?(\w+)", head, re.M)
    voltage = number(r"^\s*nom_voltage\s*:\s*([\d.]+)", head)
    report.result("lib_%s/corner" % corner, bool(name) and name.group(1) == "bwe_%s" % corner
                  and voltage == CORNERS[corner],
                  "library %s, nom_voltage %s V (%s V expected)" % (name.group(1) if name else None, voltage,
                                                                  CORNERS[corner]))
    values = arcs(text)
    missing = [port for port, times in values.items() if None in times.values()]
    report.result("lib_%s/arcs" % corner, not missing,
                  "%d of %d port arcs found%s" % (len(values) - len(missing), len(values),
                                                 "; missing %s" % missing if missing else ""))
    return values


def check_corners(models, periods, report):
    slow, fast = models.get("ss"), models.get("ff")
    if not slow or not fast:
        report.result("lib/sanity", False, "a corner's model did not read back")
        return
    wrong = []
    for corner, values in models.items():
        for port, clock in INPUTS.items():
            setup, hold = values[port]["setup"], values[port]["hold"]
            if setup is None or hold is None or abs(setup) >= periods[clock] or abs(hold) >= periods[clock] \
                    or setup + hold <= 0:
                wrong.append("%s %s setup %s hold %s" % (corner, port, setup, hold))
        for port, clock in OUTPUTS.items():
            late, early = values[port]["late"], values[port]["early"]
            if late is None or early is None or not 0 < early <= late < periods[clock]:
                wrong.append("%s %s early %s late %s" % (corner, port, early, late))
    report.result("lib/sanity", not wrong, "setup and hold within a period with a positive window, "
                  "0 < early <= late < period%s" % ("; %s" % wrong[:4] if wrong else ""))
    slower = [port for port in OUTPUTS if None in (fast[port]["late"], slow[port]["late"])
              or fast[port]["late"] > FAST_SHARE * slow[port]["late"]]
    report.result("lib/corners", not slower,
                  "fast clock-to-output under %.0f%% of the slow one%s"
                  % (100 * FAST_SHARE, "; not so for %s" % slower if slower else ""))
    print("\n%-18s %-8s %10s %10s" % ("port", "arc", "SS (ps)", "FF (ps)"))
    for port in INPUTS:
        for arc in ("setup", "hold"):
            print("%-18s %-8s %10.1f %10.1f" % (port, arc, slow[port][arc] or 0, fast[port][arc] or 0))
    for port in OUTPUTS:
        for arc in ("late", "early"):
            print("%-18s %-8s %10.1f %10.1f" % (port, "c2o " + arc, slow[port][arc] or 0, fast[port][arc] or 0))
    print()


def check_constraints(args, report):
    views = open(args.views_sdc).read()
    driving = re.findall(r"^.*set_driving_cell.*$", views, re.M)
    clocks = re.findall(r"^\s*create_clock\s.*-name\s+(\w+)", views, re.M)
    report.result("sdc/views", not driving and sorted(clocks) == ["core_clk", "fh_clk"],
                  "clocks %s, set_driving_cell lines %d" % (", ".join(clocks) or "none", len(driving)))
    written = open(os.path.join(args.dir, "bwe.sdc")).read()
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", written, re.M)}
    held = sorted(re.findall(r"^set_case_analysis 0 \[get_ports \{(scan_en|scan_mode)\}\]", written, re.M))
    expected = {"core_clk": args.core_period, "fh_clk": 2560.0}
    report.result("sdc/functional", periods == expected and held == ["scan_en", "scan_mode"],
                  "periods %s, held low %s" % (periods, held or "none"))
    return periods or expected


def check_netlist(args, signals, report):
    text = open(os.path.join(args.dir, "bwe.v")).read()
    module = re.search(r"^module bwe\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        report.result("netlist", False, "no module bwe")
        return
    ports = set()
    for direction, high, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", module.group(2), re.M):
        ports |= {"%s[%d]" % (name, bit) for bit in range(int(high) + 1)} if high else {name}
    physical = PHYSICAL.findall(module.group(2))
    scan = len(re.findall(r"^\s*SDFH\w+\s", module.group(2), re.M))
    macros = len(re.findall(r"^\s*fake(?:ram|regfile)_\w+\s", module.group(2), re.M))
    report.result("netlist", ports == signals and not physical and scan > 0 and macros == 12,
                  "%d ports (%s), %d scan flops, %d macros, %d physical-only cells"
                  % (len(ports), "as the abstract" if ports == signals else "differ from the abstract", scan, macros,
                     len(physical)))


def check_parasitics(args, report):
    counts = {}
    for corner in CORNERS:
        path = os.path.join(args.dir, "bwe_%s.spef" % corner)
        with open(path) as stream:
            head = stream.read(2000)
            stream.seek(0)
            counts[corner] = sum(1 for line in stream if line.startswith("*D_NET"))
        if not re.search(r'^\*DESIGN "bwe"', head, re.M):
            counts[corner] = 0
    same = sha256(os.path.join(args.dir, "bwe_ss.spef")) == sha256(os.path.join(args.dir, "bwe_ff.spef"))
    report.result("spef", all(counts.values()), "nets %s; the two files are %s"
                  % (", ".join("%s %d" % item for item in counts.items()), "the same" if same else "different"))


def configuration_name(path):
    with open(path, "rb") as stream:
        name = tomllib.load(stream).get("name")
    return name if isinstance(name, str) else os.path.splitext(os.path.basename(path))[0]


def signed_off_files(args):
    """{gds|def: path} of the layout that the sign-off configuration names."""
    with open(args.toml, "rb") as stream:
        files = tomllib.load(stream).get("files", {})
    found = {}
    for kind in ("gds", "def"):
        if not isinstance(files.get(kind), str):
            raise ValueError("%s names no [files] %s" % (args.toml, kind))
        found[kind] = (files[kind], os.path.join(args.root, files[kind]))
    return found


def check_gds(args, layout, report):
    name, path = layout["gds"]
    ours, theirs = sha256(os.path.join(args.dir, "bwe.gds")), sha256(path)
    report.result("gds/signed_off", ours == theirs, "bwe.gds %s, %s %s%s"
                  % (ours[:16], name, theirs[:16], "" if ours == theirs else ": not the signed-off layout"))


def check_patterns(args, layout, report):
    """The pattern view is the file that the capture simulation passed on the signed-off netlist."""
    record = {}
    for line in open(args.patterns_passed):
        words = line.split()
        if len(words) != 2:
            raise ValueError("unparsed line of %s: %s" % (args.patterns_passed, line.strip()))
        record[words[0]] = words[1]
    view = os.path.join(args.dir, PATTERNS)
    netlist = os.path.join(os.path.dirname(layout["def"][1]), "6_final.v")
    header = ""
    with open(view) as stream:
        for line in stream:
            if line.startswith("netlist "):
                header = line.split()[1]
                break
    ours, signed_off = sha256(view), sha256(netlist)
    # patterns written for another netlist, such as revision 02's for the spare base
    made_for = sha256(args.patterns_made_for) if args.patterns_made_for else signed_off
    good = record.get("patterns") == ours and record.get("netlist") == signed_off and header == made_for
    report.result("patterns/capture", good, "%s %s, passed %s; for netlist %s, passed on %s, signed off %s"
                  % (PATTERNS, ours[:16], record.get("patterns", "none")[:16], header[:16],
                     record.get("netlist", "none")[:16], signed_off[:16]))


def signoff_figures(args, layout, report):
    """Sign-off's figures, if its report is of the layout named now and passed."""
    path = os.path.join(args.signoff, "report.json")
    try:
        with open(path) as stream:
            signoff = json.load(stream)
        figures, inputs, verdict = signoff["figures"], signoff["inputs"], signoff["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.result("signoff/report", False, "%s unreadable: %s" % (path, error))
        return None
    stale = [name for name, file in layout.values() if inputs.get(name) != sha256(file)]
    report.result("signoff/report", verdict == "PASS" and not stale,
                  "%s: verdict %s, %s" % (path, verdict, "made from %s" % ", ".join(name for name, _ in layout.values())
                                          if not stale else "not made from the present %s" % ", ".join(stale)))
    return figures


def def_section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = text.find("\nEND %s" % name, start.end()) if start else -1
    if end < 0:
        raise ValueError("no %s section in the DEF" % name)
    return text[start.end():end]


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def layout_connectivity(path):
    """Instances {name: master}, ports {name: direction} and nets [{(instance, pin)}] of a DEF."""
    text = open(path).read()
    instances = {def_name(name): master for name, master in
                 re.findall(r"^\s*-\s+(\S+)\s+(\S+)", def_section(text, "COMPONENTS"), re.M)}
    ports = {}
    for statement in re.split(r"^\s*-\s+", def_section(text, "PINS"), flags=re.M)[1:]:
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if not direction:
            raise ValueError("DEF pin without direction: %s" % statement[:60])
        if re.search(r"\+\s+SPECIAL\b", statement) or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        ports[def_name(statement.split()[0])] = direction.group(1).lower()
    nets, supplies = [], 0
    section = def_section(text, "NETS")
    use = re.compile(r"\s*\+\s+USE\s+(\w+)")
    for head in re.finditer(r"^\s*-\s+(\S+)((?:\s*\([^()]*\))*)", section, re.M):
        kind = use.match(section, head.end())
        if kind and kind.group(1) in ("POWER", "GROUND"):
            supplies += 1
            continue
        members = set()
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2)):
            members.add(("PIN", def_name(pin)) if owner == "PIN" else (def_name(owner), def_name(pin)))
        nets.append(members)
    if not instances or not nets:
        raise ValueError("no components or nets in %s" % path)
    return instances, ports, nets, supplies


VERILOG_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    for escaped, name, constant, digits, mark in VERILOG_TOKEN.findall(text):
        if escaped or name:
            yield ("name", escaped or name)
        elif constant or digits:
            yield ("number", constant or digits)
        else:
            yield ("mark", mark)


def netlist_connectivity(path):
    """Instances, ports and nets of a flat structural netlist, as layout_connectivity gives them."""
    statements, current = [], []
    for token in verilog_tokens(open(path).read()):
        if token == ("mark", ";"):
            statements.append(current)
            current = []
        elif token == ("name", "endmodule") and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise ValueError("netlist ends inside a statement")
    modules = [words[1][1] for words in statements if words[0] == ("name", "module")]
    if modules != ["bwe"]:
        raise ValueError("netlist holds modules %s, not bwe alone" % modules)

    def reference(words, position):
        """(net, next position) of a name, a bit of a bus or a constant."""
        kind, value = words[position]
        if kind == "number" and "'" in value:
            return "constant " + value, position + 1
        if kind != "name":
            raise ValueError("unparsed reference at %s" % value)
        if position + 3 < len(words) and words[position + 1] == ("mark", "[") and words[position + 3] == ("mark", "]"):
            return "%s[%s]" % (value, words[position + 2][1]), position + 4
        return value, position + 1

    instances, ports, connections, joined = {}, {}, collections.defaultdict(set), []
    for words in statements:
        head = words[0][1]
        if head in ("module", "wire", "endmodule"):
            continue
        if head in ("input", "output", "inout"):
            position, bits = 1, None
            if words[1] == ("mark", "["):
                if len(words) < 6 or words[3] != ("mark", ":") or words[5] != ("mark", "]"):
                    raise ValueError("unparsed port range: %s" % words[:6])
                high, low = int(words[2][1]), int(words[4][1])
                bits = range(min(high, low), max(high, low) + 1)
                position = 6
            for kind, name in words[position:]:
                if kind == "name":
                    for bit in ([name] if bits is None else ["%s[%d]" % (name, index) for index in bits]):
                        ports[bit] = head
            continue
        if head == "assign":
            left, position = reference(words, 1)
            if words[position] != ("mark", "="):
                raise ValueError("unparsed assign: %s" % words[:6])
            right, _ = reference(words, position + 1)
            joined.append((left, right))
            continue
        if len(words) < 4 or words[1][0] != "name" or words[2] != ("mark", "(") or words[-1] != ("mark", ")"):
            raise ValueError("unparsed statement: %s" % " ".join(value for _, value in words[:8]))
        master, instance = head, words[1][1]
        instances[instance] = master
        position = 3
        while position < len(words) - 1:
            if words[position] == ("mark", ","):
                position += 1
                continue
            if words[position] != ("mark", ".") or words[position + 2] != ("mark", "("):
                raise ValueError("unparsed connection of %s" % instance)
            pin, position = words[position + 1][1], position + 3
            if words[position] == ("mark", "{"):
                bits, position = [], position + 1
                while words[position] != ("mark", "}"):
                    if words[position] == ("mark", ","):
                        position += 1
                        continue
                    net, position = reference(words, position)
                    bits.append(net)
                # the concatenation runs from the highest bit to bit 0
                for index, net in enumerate(bits):
                    connections[net].add((instance, "%s[%d]" % (pin, len(bits) - 1 - index)))
                position += 1
            elif words[position] != ("mark", ")"):
                net, position = reference(words, position)
                connections[net].add((instance, pin))
            if words[position] != ("mark", ")"):
                raise ValueError("unparsed connection %s of %s" % (pin, instance))
            position += 1

    for port in ports:
        connections[port].add(("PIN", port))
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net
    for left, right in joined:
        parent[root(left)] = root(right)
    nets = collections.defaultdict(set)
    for net, members in connections.items():
        nets[root(net)] |= members
    return instances, ports, list(nets.values())


def check_connectivity(args, layout, report):
    name, path = layout["def"]
    placed, layout_ports, layout_nets, supplies = layout_connectivity(path)
    written, netlist_ports, netlist_nets = netlist_connectivity(os.path.join(args.dir, "bwe.v"))
    physical = collections.Counter(re.sub(r"_ASAP7\w*$", "", master) for master in placed.values()
                                   if PHYSICAL_MASTER.match(master))
    logical = {instance: master for instance, master in placed.items() if not PHYSICAL_MASTER.match(master)}
    differences = []
    for instance in sorted(set(logical) | set(written)):
        if logical.get(instance) != written.get(instance):
            differences.append("instance %s: %s in the layout, %s in the netlist"
                               % (instance, logical.get(instance, "absent"), written.get(instance, "absent")))
    for port in sorted(set(layout_ports) | set(netlist_ports)):
        if layout_ports.get(port) != netlist_ports.get(port):
            differences.append("port %s: %s in the layout, %s in the netlist"
                               % (port, layout_ports.get(port, "absent"), netlist_ports.get(port, "absent")))

    # nets are compared as sets of pins, so that their names don't matter
    layout_sets = collections.Counter(frozenset(net) for net in layout_nets if net)
    netlist_sets = collections.Counter(frozenset(net) for net in netlist_nets if net)
    netlist_of = {member: net for net in netlist_sets for member in net}
    layout_of = {member: net for net in layout_sets for member in net}

    def shown(net):
        pins = sorted("/".join(member) for member in net)
        return "{%s%s}" % (", ".join(pins[:4]), ", +%d" % (len(pins) - 4) if len(pins) > 4 else "")
    for net in sorted(layout_sets - netlist_sets, key=shown):
        other = {netlist_of[member] for member in net if member in netlist_of}
        differences.append("net %s of the layout is %s in the netlist"
                           % (shown(net), " and ".join(shown(part) for part in other) or "absent"))
    for net in sorted(netlist_sets - layout_sets, key=shown):
        if not any(member in layout_of for member in net):
            differences.append("net %s of the netlist is absent from the layout" % shown(net))
    empty = sum(1 for net in layout_nets if not net)
    report.result("netlist/layout", not differences,
                  "%d instances, %d ports and %d nets against %s%s; %d physical-only cells left out (%s)%s%s"
                  % (len(written), len(netlist_ports), sum(netlist_sets.values()), name,
                     "" if differences else ", the same", sum(physical.values()),
                     ", ".join("%s %d" % item for item in sorted(physical.items())),
                     "; %d empty and %d supply nets of the DEF not compared" % (empty, supplies),
                     "; %d differences, the first:" % len(differences) if differences else ""),
                  differences[:DIFFERENCES_SHOWN])


def corner_slack(path, corner):
    """{'views sdc'|'with driver': (setup, hold)} in ps, from a corner session's log."""
    found = {}
    for label, setup, hold in re.findall(r"^handoff: %s (views sdc|with driver): worst setup (-?[\d.]+) ps, "
                                         r"hold (-?[\d.]+) ps$" % corner, open(path).read(), re.M):
        if label in found:
            raise ValueError("%s reports %s twice" % (path, label))
        found[label] = (float(setup), float(hold))
    return found


def check_slack(args, figures, report):
    rows = []
    for corner in CORNERS:
        name = "slack_%s" % corner
        path = os.path.join(args.logs, "corner_%s.log" % corner)
        try:
            logged = corner_slack(path, corner)
        except (OSError, ValueError) as error:
            report.result(name, False, "cannot read the corner session's slack: %s" % error)
            continue
        keys = ["%s_slack_func_%s_ns" % (side, corner.upper()) for side in ("setup", "hold")]
        if figures is None or not all(isinstance(figures.get(key), (int, float)) for key in keys):
            report.result(name, False, "sign-off's %s missing" % " and ".join(keys))
            continue
        signed = tuple(1000.0 * figures[key] for key in keys)
        missing = [label for label in ("views sdc", "with driver") if label not in logged]
        if missing:
            report.result(name, False, "no %s line in %s" % (" or ".join(missing), path))
            continue
        driven = logged["with driver"]
        apart = max(abs(driven[0] - signed[0]), abs(driven[1] - signed[1]))
        report.result(name, apart <= args.tolerance,
                      "worst setup %.2f, hold %.2f ps with the specification's driver; sign-off %.2f, %.2f ps; "
                      "%.2f ps apart (at most %.1f)" % (*driven, *signed, apart, args.tolerance))
        rows.append((corner.upper(), *logged["views sdc"], *driven, *signed))
    if rows:
        print("\n%-6s %22s %22s %22s" % ("corner", "views sdc (ps)", "with driver (ps)", "sign-off func (ps)"))
        for corner, *values in rows:
            print("%-6s %10.2f %11.2f %10.2f %11.2f %10.2f %11.2f" % (corner, *values))
        print("%-6s %10s %11s %10s %11s %10s %11s\n" % ("", "setup", "hold", "setup", "hold", "setup", "hold"))


def check(args):
    report = Report()
    os.makedirs(args.work, exist_ok=True)
    check_files(args, report)
    try:
        layout = signed_off_files(args)
    except (OSError, ValueError) as error:
        report.result("gds/signed_off", False, "no signed-off layout: %s" % error)
        return finish(report)
    check_gds(args, layout, report)
    if args.patterns_passed:
        try:
            check_patterns(args, layout, report)
        except (OSError, ValueError) as error:
            report.result("patterns/capture", False, "cannot compare: %s" % error)
    figures = signoff_figures(args, layout, report)
    try:
        check_connectivity(args, layout, report)
    except (OSError, ValueError, IndexError) as error:
        report.result("netlist/layout", False, "cannot compare: %s" % error)
    check_slack(args, figures, report)
    table = pin_table(os.path.join(args.dir, "bwe_pins.txt"))
    signals = set(table)
    periods = check_constraints(args, report)
    check_netlist(args, signals, report)
    check_parasitics(args, report)
    top = os.path.join(args.work, "bwe_top.v")
    try:
        write_top(lef_ports(os.path.join(args.dir, "bwe.lef")), top)
    except ValueError as error:
        report.result("lef/read", False, str(error))
        return finish(report)
    models = {}
    for corner in CORNERS:
        lib = os.path.join(args.dir, "bwe_%s.lib" % corner)
        text, error = read_back(args, lib, top, os.path.join(args.work, "readback_%s.log" % corner))
        report.result("readback_%s" % corner, text is not None, error or "abstract and model linked under a top")
        if text is None:
            continue
        if corner == "ss":
            check_abstract(readback_geometry(text), table, report)
        models[corner] = check_model(corner, text, lib, signals, report)
    check_corners(models, periods, report)
    return finish(report)


def finish(report):
    print("handoff_views: %s%s" % ("FAIL" if report.failed else "PASS",
                                   " (%s)" % ", ".join(report.failed) if report.failed else ""))
    return 1 if report.failed else 0


def strip_timing(pin):
    """Edit that removes the timing groups of one pin of a Liberty file."""
    def apply(text):
        start = text.find('pin("%s") {' % pin)
        if start < 0:
            raise ValueError("self test: the model has no pin %s" % pin)
        depth, end = 0, start
        while True:
            brace = min(position for position in (text.find("{", end), text.find("}", end)) if position >= 0)
            depth += 1 if text[brace] == "{" else -1
            end = brace + 1
            if depth == 0:
                break
        body = re.sub(r"\n\s*timing\(\) \{(?:[^{}]*\{[^{}]*\})*[^{}]*\}", "", text[start:end])
        if body == text[start:end]:
            raise ValueError("self test: pin %s has no timing group" % pin)
        return text[:start] + body + text[end:]
    return apply


def self_test(args):
    """Checks an unbroken copy of the folder, then breaks one view at a time; the named check must turn
    from PASS to FAIL."""
    def edit(pattern, replacement):
        def apply(text):
            broken, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
            if not count:
                raise ValueError("self test: nothing matches %r" % pattern)
            return broken
        return apply

    signed_off_gds = signed_off_files(args)["gds"][0]
    cases = [
        ("an obstruction over the notch", "lef/notch", "bwe.lef",
         edit(r"^    LAYER M4 ;\n", "    LAYER M4 ;\n      RECT 150.000 100.000 160.000 110.000 ;\n")),
        ("no obstruction on M6", "lef/obstructions", "bwe.lef", edit(r"^    LAYER M6 ;\n(      RECT .*?\n)+", "")),
        ("no VDD pin", "lef/supply", "bwe.lef", edit(r"^  PIN VDD\n.*?^  END VDD\n", "")),
        ("a pin on another layer than the table's", "lef/pins", "bwe_pins.txt", edit(r"^(fh_clk\s+)M5", r"\1M4")),
        ("an abstract cut short", "readback_ss", "bwe.lef", lambda text: text[:len(text) // 2]),
        ("the slow model as the fast one", "lib/corners", "bwe_ff.lib<bwe_ss.lib",
         lambda text: text.replace("bwe_ss", "bwe_ff").replace("nom_voltage : 0.63", "nom_voltage : 0.77")),
        ("the fast model at the slow voltage", "lib_ff/corner", "bwe_ff.lib",
         edit(r"nom_voltage : 0\.77", "nom_voltage : 0.63")),
        ("no arc to bf_rsp_valid", "lib_ss/arcs", "bwe_ss.lib", strip_timing("bf_rsp_valid")),
        ("a model of another cell", "lib_ff/pins", "bwe_ff.lib", edit(r'cell \("bwe"\)', 'cell ("bwe_block")')),
        ("a driving cell in the views' constraints", "sdc/views", "@views",
         lambda text: text + "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]\n"),
        ("scan controls left free", "sdc/functional", "bwe.sdc",
         edit(r"^set_case_analysis 0 \[get_ports \{scan_en\}\]\n", "")),
        ("a fill cell in the netlist", "netlist", "bwe.v",
         edit(r"^endmodule", " FILLER_ASAP7_75t_R FILLER_0_0 ();\nendmodule")),
        ("a view changed after the manifest", "manifest", "#pin_order.txt", lambda text: text + "\n"),
        ("IR maps asked for and not written", "manifest", "@ir", None),
        ("a GDS other than the signed-off one", "gds/signed_off", "bwe.gds", lambda text: text + "\0"),
        ("a pattern file that did not pass the capture simulation", "patterns/capture", PATTERNS,
         edit(r"^(pattern \d+ (?!flush\b).*?^unload 0 X*)([01])",
              lambda found: found.group(1) + "10"[int(found.group(2))])),
        ("two pins of a gate swapped in the netlist", "netlist/layout", "bwe.v",
         edit(r"^( AND2x2_ASAP7_75t_R \S+ \(\.A\()(\S+?)(\),\n\s*\.B\()(\S+?)\)", r"\1\4\3\2)")),
        ("a cell missing from the netlist", "netlist/layout", "bwe.v",
         edit(r"^ BUFx2_ASAP7_75t_R hold\d+ \(.*?\);\n", "")),
        ("a sign-off report of another layout", "signoff/report", "@report",
         edit(r'("%s": ")[0-9a-f]+' % re.escape(signed_off_gds), r"\g<1>%s" % ("0" * 64))),
        ("no sign-off report", "signoff/report", "@report", lambda text: None),
        ("a sign-off figure missing", "slack_ff", "@report", edit(r'^\s*"hold_slack_func_FF_ns": [-\d.e]+,\n', "")),
        ("an SS hold 20 ps off sign-off's", "slack_ss", "@log_ss",
         lambda text: re.sub(r"(with driver: worst setup \S+ ps, hold )(-?[\d.]+)",
                             lambda found: "%s%.2f" % (found.group(1), float(found.group(2)) + 20), text)),
        ("no slack with the driver in the FF log", "slack_ff", "@log_ff", edit(r"^handoff: ff with driver: .*?\n", "")),
    ]
    views = VIEWS + ([PATTERNS] if args.patterns_passed else []) + args.extra
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        copy, logs, signoff = (os.path.join(folder, name) for name in ("views", "logs", "signoff"))
        views_sdc = os.path.join(folder, "bwe_views.sdc")
        places = {"@views": (views_sdc, args.views_sdc),
                  "@report": (os.path.join(signoff, "report.json"), os.path.join(args.signoff, "report.json")),
                  "@log_ss": (os.path.join(logs, "corner_ss.log"), os.path.join(args.logs, "corner_ss.log")),
                  "@log_ff": (os.path.join(logs, "corner_ff.log"), os.path.join(args.logs, "corner_ff.log"))}

        def run(view="", apply=None):
            """(result, {check: PASS|FAIL}) of the check on a fresh copy, with one view broken by apply."""
            for place in (copy, logs, signoff):
                shutil.rmtree(place, ignore_errors=True)
                os.makedirs(place)
            for name in views:
                os.symlink(os.path.abspath(os.path.join(args.dir, name)), os.path.join(copy, name))
            for corner in CORNERS:
                shutil.copy(os.path.join(args.logs, "corner_%s.log" % corner), logs)
            shutil.copy(os.path.join(args.signoff, "report.json"), signoff)
            shutil.copy(args.views_sdc, views_sdc)
            after_manifest = view.startswith("#")
            view, _, source = view.lstrip("#").partition("<")
            target, origin = places.get(view, (os.path.join(copy, view), os.path.join(args.dir, source or view)))
            broken = None
            if apply:
                # latin-1 carries the GDS's bytes through the text edits unchanged
                with open(origin, encoding="latin-1", newline="") as stream:
                    broken = apply(stream.read())

            def write_broken():
                os.unlink(target)
                if broken is not None:
                    with open(target, "w", encoding="latin-1", newline="") as stream:
                        stream.write(broken)
            if apply and not after_manifest:
                write_broken()
            with open(os.path.join(copy, "MANIFEST.txt"), "w") as stream:
                for name in views:
                    stream.write("%s  %s\n" % (sha256(os.path.join(copy, name)), name))
            if apply and after_manifest:
                write_broken()
            command = [sys.executable, os.path.abspath(__file__), "--dir", copy, "--work", os.path.join(folder, "work"),
                       "--tech-lef", args.tech_lef, "--openroad", args.openroad, "--readback", args.readback,
                       "--views-sdc", views_sdc, "--logs", logs, "--root", args.root, "--toml", args.toml,
                       "--signoff", signoff, "--tolerance", str(args.tolerance),
                       "--core-period", str(args.core_period)] + (["--ir-maps"] if view == "@ir" else [])
            if args.patterns_passed:
                command += ["--patterns-passed", os.path.abspath(args.patterns_passed)]
            for name in args.extra:
                command += ["--extra", name]
            if args.patterns_made_for:
                command += ["--patterns-made-for", os.path.abspath(args.patterns_made_for)]
            result = subprocess.run(command, capture_output=True, text=True)
            verdicts = {}
            for state, name in re.findall(r"^(PASS|FAIL) (\S+): ", result.stdout, re.M):
                if verdicts.get(name) != "FAIL":
                    verdicts[name] = state
            return result, verdicts

        def last_words(result):
            return (result.stdout.strip().splitlines() or [result.stderr.strip()[-300:]])[-1]

        # the cases mean nothing unless the copy passes as it stands
        result, unbroken = run()
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        if result.returncode != 0 or failures:
            print("self test: unbroken copy: FAIL, exit %d" % result.returncode)
            for line in failures[:5]:
                print("  %s" % line[:160])
            if not failures:
                print("  %s" % last_words(result))
            print("self test: FAIL (the unbroken copy does not pass, so no case was run)")
            return 1
        print("self test: unbroken copy: PASS, %d checks passed" % len(unbroken))

        for case, expected, view, apply in cases:
            if view == PATTERNS and not args.patterns_passed:
                print("self test: %s: MISSED" % case)
                print("  no capture record given (--patterns-passed), so the pattern view is not checked")
                missed.append(case)
                continue
            result, verdicts = run(view, apply)
            failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
            reasons = []
            if unbroken.get(expected) != "PASS":
                reasons.append("%s printed no PASS on the unbroken copy" % expected)
            if verdicts.get(expected) != "FAIL":
                reasons.append("%s printed %s on the broken copy" % (expected, verdicts.get(expected, "nothing")))
            if result.returncode != 1:
                reasons.append("exit %d" % result.returncode)
            print("self test: %s: %s" % (case, "MISSED" if reasons else "caught by %s (passed unbroken)" % expected))
            for line in failures[:2]:
                print("  %s" % line[:160])
            if reasons:
                missed.append(case)
                print("  %s; %s" % ("; ".join(reasons), last_words(result)))
    print("self test: %s" % ("FAIL (%s)" % ", ".join(missed) if missed else "PASS"))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views, with MANIFEST.txt")
    parser.add_argument("--work", required=True, help="folder for the small top and the read-back logs")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--openroad", required=True, help="OpenROAD executable")
    parser.add_argument("--readback", required=True, help="flow/handoff_readback.tcl")
    parser.add_argument("--views-sdc", required=True, help="the constraints that the models were written from")
    parser.add_argument("--logs", required=True, help="folder of the corner sessions' logs")
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."),
                        help="repository root, against which the sign-off configuration's paths count")
    parser.add_argument("--toml", help="sign-off configuration (default signoff/bwe.toml under the root)")
    parser.add_argument("--signoff", help="sign-off output folder (default build/signoff/NAME under the root, "
                        "NAME being the configuration's name, or its file's stem if it has none)")
    parser.add_argument("--tolerance", type=float, default=SLACK_TOLERANCE_PS,
                        help="ps by which a corner's worst slack may differ from sign-off's")
    parser.add_argument("--core-period", type=float, default=1000.0, help="the grade's core clock period in ps")
    parser.add_argument("--ir-maps", action="store_true", help="the set holds the IR maps")
    parser.add_argument("--patterns-passed", help="the capture simulation's record; the set holds the patterns")
    parser.add_argument("--patterns-made-for", help="the netlist that the pattern view was written for, "
                        "where it passed the capture simulation on the signed-off one")
    parser.add_argument("--extra", action="append", default=[],
                        help="a further view of the level, such as its spare list; listed in the manifest")
    parser.add_argument("--self-test", action="store_true",
                        help="check that an unbroken copy of the views passes and broken copies fail")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    args.toml = os.path.abspath(args.toml or os.path.join(args.root, "signoff", "bwe.toml"))
    try:
        args.signoff = args.signoff or os.path.join(args.root, "build", "signoff", configuration_name(args.toml))
        sys.exit(self_test(args) if args.self_test else check(args))
    except (OSError, ValueError, KeyError, AttributeError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        print("handoff_views: cannot run: %s" % error)
        sys.exit(2)


if __name__ == "__main__":
    main()
