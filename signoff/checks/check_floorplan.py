#!/usr/bin/env python3
"""Holds the placed layout and the flow's settings to the floorplan targets."""

import argparse
import glob
import importlib.util
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYERS = SIGNAL_LAYERS[1:]
SUPPLY_LAYERS = {"M8", "M9", "Pad"}
ROUTING_LAYERS = SIGNAL_LAYERS + ["M8", "M9", "Pad"]

# Cells that placement repair adds raise the utilization above the outline's,
# and synthesis may move the netlist after the outline is frozen.
UTILIZATION_TOLERANCE = 4.0
# A supply rail of the rows below the notch may touch its edge.
EDGE_TOLERANCE = 0.02

# masters, roles and the side that each role's pins must face (R0 puts the pins west)
ROLES = [("fakeram_256x64", r"u_bank_?\[?(\d+)", "bank"),
         ("fakeregfile_128x64", r"u_grid_?\[?(\d+)", "grid"),
         ("fakeregfile_128x64", r"u_buffer_?\[?(\d+)", "buffer")]
COUNTS = {"bank": 8, "grid": 2, "buffer": 2}
PIN_SIDE = {"R0": "west", "N": "west", "MY": "east", "FN": "east"}


class Failures:
    def __init__(self):
        self.items = []

    def fail(self, text):
        self.items.append(text)
        print(f"FAIL {text}")


def read_config(path):
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        if re.match(r"\s*-?include\s", line):
            raise SystemExit(f"check_floorplan: FAIL, {path}: unread include '{line.strip()}'")
        found = re.match(r"\s*export\s+(\w+)\s*(\??)=\s*(.*?)\s*$", line)
        if found and not (found.group(2) and found.group(1) in settings):
            settings[found.group(1)] = found.group(3)
    return settings


def read_lefs(paths):
    """{master: (width, height, class)} in um, and {master: set of output pins}."""
    masters = {}
    outputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).strip() if kind else "")
            outputs[name] = {pin for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S)
                             if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    if not masters:
        raise SystemExit("check_floorplan: no LEF macros read")
    return masters, outputs


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else None


def read_def(path):
    text = open(path).read()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise SystemExit(f"check_floorplan: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = [int(value) / scale for value in die.groups()]

    layout["components"] = []
    components = section(text, "COMPONENTS")
    if components is None:
        raise SystemExit(f"check_floorplan: {path} has no COMPONENTS")
    for entry in components.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
        if not place:
            layout["components"].append((found.group(1), found.group(2), None, None, None))
            continue
        layout["components"].append((found.group(1).replace("\\", ""), found.group(2),
                                      int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)))

    layout["pins"] = {}
    pins = section(text, "PINS")
    for entry in (pins or "").split(";"):
        name = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        shapes = []
        for layer, x0, y0, x1, y1, px, py in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"(?:.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?", entry, re.S):
            shapes.append([layer] + [int(value) / scale for value in (x0, y0, x1, y1)] + [px, py])
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        boxes = []
        for layer, x0, y0, x1, y1, _, _ in shapes:
            if placed:
                px, py = int(placed.group(1)) / scale, int(placed.group(2)) / scale
                boxes.append((layer, px + x0, py + y0, px + x1, py + y1))
        layout["pins"][name.group(1)] = (name.group(2), boxes)

    layout["blockages"] = []
    blockages = section(text, "BLOCKAGES")
    for entry in (blockages or "").split(";"):
        found = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            kind = found.group(2) if found.group(2) else "PLACEMENT"
            layout["blockages"].append((kind, *[int(value) / scale for value in found.groups()[2:]]))

    layout["supply"] = []
    special = section(text, "SPECIALNETS")
    for entry in (special or "").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            half = int(width) / scale / 2
            x0, y0 = int(x0) / scale, int(y0) / scale
            x1 = x0 if x1 == "*" else int(x1) / scale
            y1 = y0 if y1 == "*" else int(y1) / scale
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            layout["supply"].append((name.group(1), layer, *box))

    layout["nets"] = {}
    layout["wire_layers"] = set()
    nets = section(text, "NETS")
    for entry in (nets or "").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        layout["nets"][name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                                         if not re.match(r"-?\d+$", inst)]
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", entry))
    return layout


def overlap(a, b, slack=0.0):
    """True where boxes (x0, y0, x1, y1) overlap by more than slack."""
    return min(a[2], b[2]) - max(a[0], b[0]) > slack and min(a[3], b[3]) - max(a[1], b[1]) > slack


def instance_box(component, masters):
    name, master, x, y, orient = component
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check(args):
    failures = Failures()
    config = read_config(args.config)
    lefs = args.lef or [os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(PLATFORM_LEF, "fakeram_256x64.lef"), os.path.join(PLATFORM_LEF, "fakeregfile_128x64.lef")]
    masters, outputs = read_lefs(lefs)
    layout = read_def(args.def_file)
    x0, y0, width, height = layout["die"]
    if x0 or y0:
        failures.fail("the die does not start at (0, 0)")
    notch = (width / 2, height / 2, width, height)
    margin = float(config.get("BWE_CORE_MARGIN", "nan"))
    if math.isnan(margin):
        failures.fail("flow/config.mk sets no BWE_CORE_MARGIN")
        margin = 0.0

    # outline and utilization
    aspect = width / height
    print(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    if not 1.5 <= aspect <= 1.8:
        failures.fail(f"the die's aspect ratio {aspect:.3f} is not about 5:3")
    l_area = (width - 2 * margin) * (height - 2 * margin) - (width / 2 - margin) * (height / 2 - margin)
    cell_area = macro_area = 0.0
    for component in layout["components"]:
        name, master, x, y, orient = component
        if master not in masters:
            failures.fail(f"{name}: master {master} is in no LEF read")
            continue
        cell_width, cell_height, kind = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += cell_width * cell_height
        elif kind == "CORE" and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += cell_width * cell_height
    utilization = 100 * (cell_area + macro_area) / l_area
    target = float(config.get("BWE_UTILIZATION", "nan"))
    print(f"L area {l_area:.1f} um2 (core), cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"utilization {utilization:.1f}% against {target:g}%")
    if not abs(utilization - target) <= UTILIZATION_TOLERANCE:
        failures.fail(f"utilization over the L {utilization:.1f}% is more than {UTILIZATION_TOLERANCE:g} points "
                      f"from the outline's {target:g}%")

    # notch: blockages, no cells, no supply wires, no pins
    kinds = {kind for kind, *box in layout["blockages"] if all(abs(a - b) < 1e-3 for a, b in zip(box, notch))}
    for kind in ["PLACEMENT"] + ROUTING_LAYERS:
        if kind not in kinds:
            failures.fail(f"the notch has no {'placement' if kind == 'PLACEMENT' else kind} blockage")
    unplaced = 0
    for component in layout["components"]:
        if component[2] is None:
            unplaced += 1
            continue
        if component[1] in masters and overlap(instance_box(component, masters), notch):
            failures.fail(f"{component[0]} lies in the notch")
    if unplaced:
        failures.fail(f"{unplaced} instances are not placed")
    for net, layer, *box in layout["supply"]:
        if overlap(box, notch, EDGE_TOLERANCE):
            failures.fail(f"a {net} wire on {layer} lies over the notch at ({box[0]:.3f}, {box[1]:.3f})")
            break

    # macros: roles, orientation, keep-outs
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    macros = {}
    for component in layout["components"]:
        name, master, x, y, orient = component
        if master not in masters or not masters[master][2].startswith("BLOCK") or x is None:
            continue
        for role_master, pattern, role in ROLES:
            found = re.search(pattern, name)
            if master == role_master and found:
                macros[(role, int(found.group(1)))] = component
                break
        else:
            failures.fail(f"{name} ({master}) is no bank, grid or transpose macro")
    for role, count in COUNTS.items():
        if sorted(index for kind, index in macros if kind == role) != list(range(count)):
            failures.fail(f"expected {count} {role} macros numbered from 0")
    boxes = {key: instance_box(component, masters) for key, component in macros.items()}
    core = (margin, margin, width - margin, height - margin)
    for key, box in boxes.items():
        name = macros[key][0]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.fail(f"{name} is not inside the core")
        if overlap(box, notch):
            failures.fail(f"{name} lies in the notch")
        for other, other_box in boxes.items():
            if other < key and overlap(box, other_box):
                failures.fail(f"{name} overlaps {macros[other][0]}")
    for (role, index), component in sorted(macros.items()):
        side = PIN_SIDE.get(component[4], component[4])
        wanted = {"bank": "west" if index % 2 == 0 else "east", "grid": "west", "buffer": "east"}[role]
        if side != wanted:
            failures.fail(f"{component[0]} has its pins {side} ({component[4]}), not {wanted}")
    for pair in range(4):
        low, high = boxes.get(("bank", 2 * pair)), boxes.get(("bank", 2 * pair + 1))
        if low and high and (abs(low[2] - high[0]) > 1e-3 or abs(low[1] - high[1]) > 1e-3):
            failures.fail(f"banks {2 * pair} and {2 * pair + 1} do not stand back to back")
    if all(("bank", index) in boxes for index in range(8)):
        if any(abs(boxes[("bank", index)][1] - core[1]) > 1e-3 for index in range(8)):
            failures.fail("the banks do not stand on the core's south edge")
        gap = (boxes[("bank", 4)][0] - boxes[("bank", 3)][2])
        print(f"centre gap between banks 3 and 4: {gap:.2f} um")
    for component in layout["components"]:
        name, master, x, y, orient = component
        if x is None or master not in masters or not masters[master][2].startswith("CORE"):
            continue
        box = instance_box(component, masters)
        for key, macro_box in boxes.items():
            keep_out = (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2] + halo_x, macro_box[3] + halo_y)
            if overlap(box, keep_out):
                failures.fail(f"{name} lies within the keep-out of {macros[key][0]}")

    # pins: sides from the pin order file, layers
    sides = {}
    edge = None
    for line in open(args.pins):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("edge "):
            edge = line.split()[1]
            continue
        sides[line] = edge
    for port, (net, pin_boxes) in layout["pins"].items():
        if net in ("VDD", "VSS"):
            for layer, *box in pin_boxes:
                if layer not in SUPPLY_LAYERS:
                    failures.fail(f"supply pin {port} on {layer}")
            continue
        if port not in sides:
            failures.fail(f"{port} is not in the pin order file")
            continue
        if len(pin_boxes) != 1:
            failures.fail(f"{port} has {len(pin_boxes)} pin shapes")
            continue
        layer, *box = pin_boxes[0]
        if layer not in PIN_LAYERS:
            failures.fail(f"{port} is on {layer}, outside {PIN_LAYERS[0]} to {PIN_LAYERS[-1]}")
        at = {"west": abs(box[0]) < 1e-6,
              "south": abs(box[1]) < 1e-6,
              "notch_south": abs(box[3] - notch[1]) < 1e-6 and box[0] >= notch[0] - 1e-6,
              "notch_west": abs(box[2] - notch[0]) < 1e-6 and box[1] >= notch[1] - 1e-6}
        if not at.get(sides[port], False):
            failures.fail(f"{port} is not on the {sides[port]} edge")
        if overlap(box, notch):
            failures.fail(f"{port} lies in the notch")
    missing = set(sides) - set(layout["pins"])
    if missing:
        failures.fail(f"ports of the pin order file without a pin: {sorted(missing)[:5]}")

    # routing layers
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        failures.fail(f"flow/config.mk routes signals on {low} to {high}, outside M1 to M7")
    if layout["wire_layers"] - set(SIGNAL_LAYERS):
        failures.fail(f"signal wires on {sorted(layout['wire_layers'] - set(SIGNAL_LAYERS))}")
    for net, layer, *box in layout["supply"]:
        if layer in SUPPLY_LAYERS and net not in ("VDD", "VSS"):
            failures.fail(f"{net} has a special wire on {layer}")

    # twiddle multipliers: their registers and the cells that feed them, clear of the inner corner
    clearance = float(config.get("BWE_CORNER_CLEARANCE", "nan"))
    if math.isnan(clearance):
        failures.fail("flow/config.mk sets no BWE_CORNER_CLEARANCE")
    else:
        placed = {component[0]: component for component in layout["components"] if component[2] is not None}
        driver = {}
        inputs = {}
        for net, pins in layout["nets"].items():
            for inst, pin in pins:
                if inst in placed and pin in outputs.get(placed[inst][1], ()):
                    driver[net] = inst
                elif inst in placed and pin != "CLK":
                    inputs.setdefault(inst, []).append(net)
        queue = [name for name in placed if re.match(r"u_(row|column)_engine\..*twiddle", name)]
        seeds = len(queue)
        cone = set()
        while queue:
            inst = queue.pop()
            if inst in cone:
                continue
            cone.add(inst)
            for net in inputs.get(inst, []):
                source = driver.get(net)
                if source and source not in cone and not re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", placed[source][1]) \
                        and not masters[placed[source][1]][2].startswith("BLOCK"):
                    queue.append(source)
        if not seeds:
            failures.fail("no twiddle multiplier register found")
        nearest = (math.inf, None)
        for inst in cone:
            box = instance_box(placed[inst], masters)
            distance = math.hypot((box[0] + box[2]) / 2 - notch[0], (box[1] + box[3]) / 2 - notch[1])
            nearest = min(nearest, (distance, inst))
        print(f"twiddle multipliers: {len(cone)} cells from {seeds} registers, nearest {nearest[0]:.1f} um "
              f"from the inner corner ({nearest[1]})")
        if nearest[0] < clearance:
            failures.fail(f"{nearest[1]} of a twiddle multiplier lies {nearest[0]:.1f} um from the inner corner, "
                          f"under {clearance:g} um")

    # bump sites of this outline
    spec = importlib.util.spec_from_file_location("bump_sources", os.path.join(ROOT, "flow", "bump_sources.py"))
    bumps = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(bumps)
    sites = bumps.sites(width, height)
    print(f"bump sites: {sum(site[4] == 'VDD' for site in sites)} VDD, {sum(site[4] == 'VSS' for site in sites)} VSS: " +
          " ".join(f"{site[4]}({site[2]:g},{site[3]:g})" for site in sites))

    print(f"check_floorplan: {'FAIL' if failures.items else 'PASS'} ({len(failures.items)} faults)")
    return 1 if failures.items else 0


def self_test(args):
    """Breaks a copy of the layout in known ways; each must fail."""
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    inside_notch = (int(die[2] * 0.75), int(die[3] * 0.75))
    cell = re.search(r"^(\s+-\s+(?!PHY_|TAP_)\S+\s+\S+_ASAP7_75t_\S+\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?PLACED\s+\(\s*)(\d+)\s+(\d+)", text, re.M)
    bank = re.search(r"^(\s+-\s+\S*u_bank_?\[?1\D\S*\s+fakeram_256x64\s+\+\s+FIXED\s+\(\s*\d+\s+\d+\s*\)\s+)(\S+)", text, re.M)
    pin = re.search(r"^(\s+-\s+st_tvalid\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*)(\d+)(\s+\d+\s*\))", text, re.M | re.S)
    twiddle = re.search(r"^(\s+-\s+u_(?:row|column)_engine\.\S*twiddle\S*\s+\S+\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?PLACED\s+\(\s*)(\d+)\s+(\d+)", text, re.M)
    if not (cell and bank and pin and twiddle):
        print("self test: the layout lacks a cell, bank 1, st_tvalid or a twiddle register to break")
        return 1
    corner = (die[2] // 2 - int(5 * scale), die[3] // 2 - int(5 * scale))
    cases = {
        "a cell in the notch": text[:cell.start(2)] + f"{inside_notch[0]} {inside_notch[1]}" + text[cell.end(3):],
        "bank 1 turned": text[:bank.start(2)] + "N" + text[bank.end(2):],
        "st_tvalid on the south edge": text[:pin.start(2)] + str(die[2] // 3) + " 250 )" + text[pin.end(3):],
        "a twiddle register by the inner corner": text[:twiddle.start(2)] + f"{corner[0]} {corner[1]}" + text[twiddle.end(3):],
        "no routing blockage on M7": re.sub(r"^\s+-\s+LAYER M7 RECT.*\n", "", text, count=1, flags=re.M),
    }
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        for case, broken in cases.items():
            path = os.path.join(folder, "broken.def")
            open(path, "w").write(broken)
            command = [sys.executable, os.path.abspath(__file__), "--def", path, "--config", args.config, "--pins", args.pins]
            result = subprocess.run(command, capture_output=True, text=True)
            caught = result.returncode == 1 and "FAIL " in result.stdout
            print(f"self test: {case}: {'caught' if caught else 'MISSED'}")
            for line in result.stdout.splitlines():
                if line.startswith("FAIL "):
                    print(f"  {line}")
                    break
            if not caught:
                missed.append(case)
    print(f"self test: {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--pins", required=True, help="flow/pin_order.txt")
    parser.add_argument("--lef", action="append", help="LEF files, the kit's by default")
    parser.add_argument("--self-test", action="store_true", help="check that broken copies of the layout fail")
    args = parser.parse_args()
    try:
        sys.exit(self_test(args) if args.self_test else check(args))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"check_floorplan: cannot run: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
