#!/usr/bin/env python3
"""Reads the hand-off views back and checks that they agree and load.

The abstract and each corner's timing model are read by OpenROAD in a fresh
session with a small top that instantiates the block.  The abstract must
leave the notch, the north-east quarter of its outline, free on every layer,
block the rest of the L on every metal layer, and carry the pins of the
pin table and the supply pins on M9.  Each model must hold the arcs of the
port groups, the fast ones shorter than the slow ones.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

VIEWS = ["bwe.gds", "bwe.lef", "bwe_ss.lib", "bwe_ff.lib", "bwe_ss.spef", "bwe_ff.spef", "bwe.v",
         "bwe.sdc", "bwe_shift.sdc", "pin_order.txt", "bwe_pins.txt"]
CORNERS = {"ss": 0.63, "ff": 0.77}
METALS = ["M%d" % number for number in range(1, 10)]
INPUTS = {"bf_req_addr[0]": "core_clk", "bf_req_valid": "core_clk", "st_tready": "core_clk",
          "fh_tdata[0]": "fh_clk"}
OUTPUTS = {"bf_rsp_data[0]": "core_clk", "bf_rsp_data[127]": "core_clk", "bf_rsp_valid": "core_clk",
           "st_tvalid": "core_clk", "fh_tready": "fh_clk"}
PHYSICAL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s", re.M)
# The fast arcs come out near half the slow ones, so a bound of 90% still
# catches a fast model that took the slow clock-to-output.
FAST_SHARE = 0.9


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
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
    missing = [view for view in VIEWS if view not in listed or not os.path.isfile(os.path.join(args.dir, view))]
    wrong = [view for view in VIEWS if view in listed and os.path.isfile(os.path.join(args.dir, view))
             and sha256(os.path.join(args.dir, view)) != listed[view]]
    report.result("manifest", not missing and not wrong,
                  "%d views, missing %s, hash differs %s" % (len(VIEWS), missing or "none", wrong or "none"))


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
    report.result("sdc/functional", periods == {"core_clk": 1000.0, "fh_clk": 2560.0}
                  and held == ["scan_en", "scan_mode"],
                  "periods %s, held low %s" % (periods, held or "none"))
    return periods or {"core_clk": 1000.0, "fh_clk": 2560.0}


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


def check(args):
    report = Report()
    os.makedirs(args.work, exist_ok=True)
    check_files(args, report)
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
    """Breaks one view at a time in a copy of the folder; the named check must fail."""
    def edit(pattern, replacement):
        def apply(text):
            broken, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
            if not count:
                raise ValueError("self test: nothing matches %r" % pattern)
            return broken
        return apply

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
    ]
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        for case, expected, view, apply in cases:
            copy = os.path.join(folder, "views")
            shutil.rmtree(copy, ignore_errors=True)
            os.makedirs(copy)
            for name in VIEWS:
                os.symlink(os.path.abspath(os.path.join(args.dir, name)), os.path.join(copy, name))
            views_sdc = os.path.join(folder, "bwe_views.sdc")
            shutil.copy(args.views_sdc, views_sdc)
            after_manifest = view.startswith("#")
            view, _, source = view.lstrip("#").partition("<")
            if view == "@views":
                target, origin = views_sdc, args.views_sdc
            else:
                target, origin = os.path.join(copy, view), os.path.join(args.dir, source or view)
            broken = apply(open(origin).read())
            if not after_manifest:
                os.unlink(target)
                open(target, "w").write(broken)
            with open(os.path.join(copy, "MANIFEST.txt"), "w") as stream:
                for name in VIEWS:
                    stream.write("%s  %s\n" % (sha256(os.path.join(copy, name)), name))
            if after_manifest:
                os.unlink(target)
                open(target, "w").write(broken)
            command = [sys.executable, os.path.abspath(__file__), "--dir", copy, "--work", os.path.join(folder, "work"),
                       "--tech-lef", args.tech_lef, "--openroad", args.openroad, "--readback", args.readback,
                       "--views-sdc", views_sdc]
            result = subprocess.run(command, capture_output=True, text=True)
            failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
            caught = result.returncode == 1 and any(line.startswith("FAIL %s:" % expected) for line in failures)
            print("self test: %s: %s" % (case, "caught by %s" % expected if caught else "MISSED"))
            for line in failures[:2]:
                print("  %s" % line[:160])
            if not caught:
                missed.append(case)
                print("  exit %d; %s" % (result.returncode, result.stdout.strip().splitlines()[-1:] or result.stderr[-300:]))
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
    parser.add_argument("--self-test", action="store_true", help="check that broken copies of the views fail")
    args = parser.parse_args()
    try:
        sys.exit(self_test(args) if args.self_test else check(args))
    except (OSError, ValueError, KeyError, AttributeError, UnicodeDecodeError) as error:
        print("handoff_views: cannot run: %s" % error)
        sys.exit(2)


if __name__ == "__main__":
    main()
