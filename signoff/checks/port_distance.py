#!/usr/bin/env python3
"""Distance from each port to the registers right behind it, in a placed DEF.

A port's registers are those that it feeds, or that drive it, through at
most a chain of buffers and inverters.  A port with no such register is
followed through up to --logic-levels gates to the first registers, and the
table marks it.  Distances are Manhattan, from the pin's centre to the
register's centre, in um.
"""

import argparse
import os
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB[0-9]|INV)")
CLOCK_PINS = {"CLK"}
INTERFACES = ("fh", "bf", "st", "scan", "other")
DEFAULT_LIMITS = {"bf": 30.0, "st": 30.0}


class CheckError(Exception):
    pass


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    names += ["fakeram_256x64.lef", "fakeregfile_128x64.lef"]
    return [os.path.join(platform, name) for name in names]


def read_lefs(paths):
    """{macro: {"size": (w, h), "block": bool, "pins": {pin: direction}}}."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no LEF %s" % path)
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"size": None, "block": False, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        raise CheckError("no MACRO in the LEFs")
    return macros


def statements(stream, section):
    """Statements of one DEF section, each a list of tokens without the leading '-'."""
    current = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if current is not None:
                raise CheckError("statement without ';' at the end of %s" % section)
            return
        if current is None:
            if words[0] != "-":
                raise CheckError("line not understood in %s: %s" % (section, line.strip()))
            current = []
            words = words[1:]
        current.extend(words)
        if current and current[-1] == ";":
            yield current[:-1]
            current = None
    raise CheckError("section %s has no END" % section)


def transform(offset, orientation):
    x, y = offset
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError("no DEF %s" % path)
    units = None
    die = None
    components = {}
    pins = {}
    nets = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                for tokens in statements(stream, "COMPONENTS"):
                    name, master = tokens[0], tokens[1]
                    place = None
                    for index, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED"):
                            place = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
                    components[name] = {"master": master, "place": place}
            elif words[0] == "PINS":
                for tokens in statements(stream, "PINS"):
                    name = tokens[0]
                    direction = None
                    box = None
                    place = None
                    for index, token in enumerate(tokens):
                        if token == "DIRECTION":
                            direction = tokens[index + 1]
                        elif token == "LAYER" and box is None:
                            start = tokens.index("(", index)
                            box = [float(tokens[start + offset]) for offset in (1, 2, 5, 6)]
                        elif token in ("PLACED", "FIXED") and place is None:
                            place = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
                    if "SPECIAL" in tokens or "POWER" in tokens or "GROUND" in tokens:
                        continue
                    if place is None or box is None:
                        raise CheckError("pin %s is not placed" % name)
                    centre = transform(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), place[2])
                    pins[name] = {"direction": direction, "at": (place[0] + centre[0], place[1] + centre[1])}
            elif words[0] == "NETS":
                for tokens in statements(stream, "NETS"):
                    name = tokens[0]
                    connections = []
                    index = 1
                    while index + 3 < len(tokens) + 1 and tokens[index] == "(":
                        if tokens[index + 3] != ")":
                            raise CheckError("net %s: connection not understood" % name)
                        connections.append((tokens[index + 1], tokens[index + 2]))
                        index += 4
                    nets[name] = connections
    if units is None or die is None:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    if not components or not pins or not nets:
        raise CheckError("%s lacks components, pins or nets" % path)
    return units, die, components, pins, nets


class Design:
    def __init__(self, def_path, lef_paths):
        self.units, self.die, self.components, self.pins, self.nets = read_def(def_path)
        self.macros = read_lefs(lef_paths)
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        missing = {value["master"] for value in self.components.values()} - set(self.macros)
        if missing:
            raise CheckError("masters without LEF: %s" % ", ".join(sorted(missing)[:5]))

    def master(self, instance):
        return self.components[instance]["master"]

    def direction(self, instance, pin):
        return self.macros[self.master(instance)]["pins"].get(pin)

    def centre(self, instance):
        component = self.components[instance]
        if component["place"] is None:
            raise CheckError("instance %s is not placed" % instance)
        x, y, orientation = component["place"]
        width, height = self.macros[component["master"]]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.units + width / 2, y / self.units + height / 2)

    def pins_of(self, instance, direction):
        master = self.macros[self.master(instance)]
        return [pin for pin, kind in master["pins"].items() if kind == direction and (instance, pin) in self.net_of]

    def fanout_registers(self, net, logic_levels):
        found = set()
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, level = frontier.pop()
            if (net, level) in seen:
                continue
            seen.add((net, level))
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN" or self.direction(instance, pin) != "INPUT":
                    continue
                master = self.master(instance)
                if REGISTER.match(master):
                    if pin not in CLOCK_PINS:
                        found.add(instance)
                    continue
                if self.macros[master]["block"]:
                    continue
                step = 0 if BUFFER.match(master) else 1
                if level + step > logic_levels:
                    continue
                for output in self.pins_of(instance, "OUTPUT"):
                    frontier.append((self.net_of[(instance, output)], level + step))
        return found

    def fanin_registers(self, net, logic_levels):
        found = set()
        constant = False
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, level = frontier.pop()
            if (net, level) in seen:
                continue
            seen.add((net, level))
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN" or self.direction(instance, pin) != "OUTPUT":
                    continue
                master = self.master(instance)
                if REGISTER.match(master):
                    found.add(instance)
                    continue
                if master.startswith("TIE"):
                    constant = True
                    continue
                if self.macros[master]["block"]:
                    continue
                step = 0 if BUFFER.match(master) else 1
                if level + step > logic_levels:
                    continue
                for source in self.pins_of(instance, "INPUT"):
                    frontier.append((self.net_of[(instance, source)], level + step))
        return found, constant


def interface_of(port):
    for prefix in INTERFACES[:-1]:
        if port.startswith(prefix + "_"):
            return prefix
    return "other"


def measure(design, logic_levels, clocks):
    rows = []
    for port in sorted(design.pins):
        pin = design.pins[port]
        net = design.net_of.get(("PIN", port))
        row = {"port": port, "interface": interface_of(port), "registers": 0, "distance": None,
               "register": "-", "path": "-"}
        rows.append(row)
        if port in clocks:
            row["path"] = "clock"
            continue
        if net is None:
            row["path"] = "unconnected"
            continue
        if pin["direction"] == "INPUT":
            registers = design.fanout_registers(net, 0)
            path = "buffers"
            if not registers:
                registers = design.fanout_registers(net, logic_levels)
                path = "logic"
            constant = False
        else:
            registers, constant = design.fanin_registers(net, 0)
            path = "buffers"
            if not registers and not constant:
                registers, constant = design.fanin_registers(net, logic_levels)
                path = "logic"
        if not registers:
            row["path"] = "constant" if constant else "none"
            continue
        x, y = pin["at"][0] / design.units, pin["at"][1] / design.units
        farthest = None
        for instance in registers:
            cx, cy = design.centre(instance)
            distance = abs(cx - x) + abs(cy - y)
            if farthest is None or distance > farthest[0]:
                farthest = (distance, instance)
        row.update(registers=len(registers), distance=farthest[0], register=farthest[1], path=path)
    return rows


def judge(rows, limits):
    problems = []
    summary = []
    for interface in INTERFACES:
        members = [row for row in rows if row["interface"] == interface]
        if not members:
            continue
        measured = [row for row in members if row["distance"] is not None]
        worst = max(measured, key=lambda row: row["distance"]) if measured else None
        limit = limits.get(interface)
        over = [row for row in measured if limit is not None and row["distance"] > limit]
        unmeasured = [row for row in members if row["distance"] is None]
        if limit is not None:
            for row in over:
                problems.append("%s at %.1f um from %s, limit %.0f um" % (row["port"], row["distance"],
                                                                         row["register"], limit))
            for row in unmeasured:
                if row["path"] not in ("constant", "clock"):
                    problems.append("%s: no register found (%s)" % (row["port"], row["path"]))
        summary.append((interface, len(members), len(measured), worst, limit, len(over)))
    return summary, problems


def print_summary(summary):
    print("%-10s %5s %8s %9s %6s %5s  %-16s %s" % ("interface", "ports", "measured", "worst_um", "limit",
                                                 "over", "worst port", "register"))
    for interface, ports, measured, worst, limit, over in summary:
        print("%-10s %5d %8d %9s %6s %5d  %-16s %s" % (
            interface, ports, measured,
            "%.1f" % worst["distance"] if worst else "-",
            "%.0f" % limit if limit is not None else "-", over,
            worst["port"] if worst else "-", worst["register"] if worst else "-"))


def write_ports(rows, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("%-18s %-9s %-9s %9s %9s  %s\n" % ("port", "interface", "path", "registers", "distance",
                                                       "farthest register"))
        for row in rows:
            stream.write("%-18s %-9s %-9s %9d %9s  %s\n" % (
                row["port"], row["interface"], row["path"], row["registers"],
                "%.1f" % row["distance"] if row["distance"] is not None else "-", row["register"]))


def run(def_path, lef_paths, limits, logic_levels, clocks, table):
    design = Design(def_path, lef_paths)
    rows = measure(design, logic_levels, clocks)
    summary, problems = judge(rows, limits)
    print("port_distance: %s, %d ports, %d components" % (def_path, len(rows), len(design.components)))
    print_summary(summary)
    if table:
        write_ports(rows, table)
        print("port_distance: every port in %s" % table)
    return rows, problems


def self_test(def_path, lef_paths, limits, logic_levels, clocks, work):
    """Move the register of the nearest limited port to the die's far corner, which must fail."""
    design = Design(def_path, lef_paths)
    rows = measure(design, logic_levels, clocks)
    candidates = [row for row in rows if row["interface"] in limits and row["distance"] is not None]
    if not candidates:
        raise CheckError("self-test: no limited port with a register to move")
    target = min(candidates, key=lambda row: row["distance"])
    pin_x, pin_y = design.pins[target["port"]]["at"]
    x0, y0, x1, y1 = design.die
    far_x = x0 if abs(pin_x - x0) > abs(pin_x - x1) else x1 - 2000
    far_y = y0 if abs(pin_y - y0) > abs(pin_y - y1) else y1 - 2000
    os.makedirs(work, exist_ok=True)
    bad = os.path.join(work, "self_test.def")
    pattern = re.compile(r"^(\s*-\s+%s\s+\S+.*?(PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)" % re.escape(target["register"]))
    moved = 0
    with open(def_path) as source, open(bad, "w") as sink:
        for line in source:
            found = pattern.match(line)
            if found and not moved:
                line = line[:found.start(3)] + "%d %d" % (far_x, far_y) + line[found.end(4):]
                moved += 1
            sink.write(line)
    if moved != 1:
        raise CheckError("self-test: register %s not found in the DEF" % target["register"])
    print("port_distance: self-test, %s of %s (%.1f um, limit %.0f) moved to (%.1f, %.1f) um"
          % (target["register"], target["port"], target["distance"], limits[target["interface"]],
             far_x / design.units, far_y / design.units))
    rows, problems = run(bad, lef_paths, limits, logic_levels, clocks, None)
    after = next(row for row in rows if row["port"] == target["port"])
    expected = abs(far_x - pin_x) / design.units + abs(far_y - pin_y) / design.units
    if abs(after["distance"] - expected) > 2.0 or not any(problem.startswith(target["port"] + " ") for problem in problems):
        print("port_distance: self-test FAIL, %s reads %.1f um, expected about %.1f um and a failure"
              % (target["port"], after["distance"], expected))
        return 1
    print("port_distance: self-test PASS, %s failed at %.1f um" % (target["port"], after["distance"]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF with the cells and macros (repeatable); default: the kit's")
    parser.add_argument("--limit", action="append", default=[], metavar="INTERFACE=UM",
                        help="farthest register for an interface; default bf=30 and st=30")
    parser.add_argument("--logic-levels", type=int, default=3,
                        help="gates followed where a port has no register behind buffers alone")
    parser.add_argument("--clock", action="append", default=["core_clk", "fh_clk"], help="a clock port, left out")
    parser.add_argument("--table", help="write every port's row here")
    parser.add_argument("--self-test", metavar="WORK", help="check that a register moved far from its pin fails")
    args = parser.parse_args()

    limits = dict(DEFAULT_LIMITS)
    for entry in args.limit:
        interface, _, value = entry.partition("=")
        if interface not in INTERFACES:
            parser.error("unknown interface %s" % interface)
        limits[interface] = float(value)
    lef_paths = args.lef or default_lefs()

    try:
        if args.self_test:
            return self_test(args.def_path, lef_paths, limits, args.logic_levels, args.clock, args.self_test)
        rows, problems = run(args.def_path, lef_paths, limits, args.logic_levels, args.clock, args.table)
    except (OSError, ValueError, IndexError, KeyError, CheckError) as error:
        print("port_distance: FAIL, %s: %s" % (type(error).__name__, error))
        return 1
    if problems:
        for problem in problems[:20]:
            print("port_distance: %s" % problem)
        print("port_distance: FAIL, %d ports over their limit or unmeasured" % len(problems))
        return 1
    print("port_distance: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
