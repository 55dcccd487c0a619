#!/usr/bin/env python3
"""The spare list against the cluster plan and the spare base's DEF."""
import argparse
import os
import re
import sys
import tempfile

MIX = {
    "TIELOx1": 1, "NAND2x1": 2, "NOR2x1": 2, "INVx2": 2, "AOI21x1": 1, "OAI21x1": 1, "XNOR2x1": 1,
    "AO22x1": 1, "BUFx4": 1, "DFFHQNx1": 1,
}
REACH_UM = 6.0
SHARE = 0.01
OUTPUTS = {"Y", "QN", "L"}


def read_list(path):
    spares = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            name, master, x, y, cluster = words
            spares[name] = (master, float(x), float(y), int(cluster))
    if not spares:
        raise ValueError(f"{path}: no spare")
    return spares


def read_plan(path):
    plan = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            cluster, x, y, area = line.split()
            plan[int(cluster)] = (float(x), float(y))
    return plan


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = {}
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            name, master, x, y = found.groups()
            cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            pins[(inst.replace("\\", ""), pin)] = head.group(1).replace("\\", "")
    return cells, pins


def check(spares, plan, cells, pins, start_cells):
    faults = []
    by_cluster = {}
    for name, (master, x, y, cluster) in spares.items():
        by_cluster.setdefault(cluster, []).append(name)
        kind = master.split("_ASAP7")[0]
        if kind not in MIX:
            faults.append(f"{name}: {master} is not in the spare mix")
        if cluster not in plan:
            faults.append(f"{name}: cluster {cluster} is not in the plan")
            continue
        if name not in cells:
            faults.append(f"{name}: not in the DEF")
            continue
        placed_master, placed_x, placed_y = cells[name]
        if placed_master != master or abs(placed_x - x) > 1e-3 or abs(placed_y - y) > 1e-3:
            faults.append(f"{name}: the DEF has {placed_master} at {placed_x:.3f} {placed_y:.3f}")
        plan_x, plan_y = plan[cluster]
        if abs(x - plan_x) + abs(y - plan_y) > REACH_UM:
            faults.append(f"{name}: {abs(x - plan_x) + abs(y - plan_y):.2f} um from its cluster's point")
    for cluster in plan:
        kinds = {}
        for name in by_cluster.get(cluster, []):
            kind = spares[name][0].split("_ASAP7")[0]
            kinds[kind] = kinds.get(kind, 0) + 1
        if kinds != MIX:
            faults.append(f"cluster {cluster:02d}: {kinds} is not the spare mix")
        ties = [name for name in by_cluster.get(cluster, []) if spares[name][0].startswith("TIELO")]
        tie_net = pins.get((ties[0], "L")) if ties else None
        for name in by_cluster.get(cluster, []):
            if name in ties:
                continue
            for (inst, pin), net in pins.items():
                if inst != name:
                    continue
                if pin in OUTPUTS:
                    faults.append(f"{name}/{pin}: output on net {net}, not open")
                elif net != tie_net:
                    faults.append(f"{name}/{pin}: on net {net}, not the cluster's tie net")
    listed = sum(1 for name, value in spares.items() if not value[0].startswith("TIELO"))
    logic = sum(1 for master, _, _ in start_cells.values() if not master.startswith(("FILLER", "DECAP")))
    if listed < SHARE * logic:
        faults.append(f"{listed} spares, fewer than 1% of the {logic} placed cells")
    spare_cells = sum(1 for name in cells if name.startswith("spare_"))
    if spare_cells != len(spares):
        faults.append(f"the DEF has {spare_cells} spare and tie cells, the list {len(spares)}")
    return faults, listed, logic


def run(list_path, args):
    spares = read_list(list_path)
    plan = read_plan(args.plan)
    cells, pins = read_def(args.def_path)
    start_cells, _ = read_def(args.start_def)
    faults, listed, logic = check(spares, plan, cells, pins, start_cells)
    for fault in faults[:20]:
        print(f"spare_list: {fault}")
    if faults:
        print(f"spare_list: FAIL, {len(faults)} faults")
        return 1
    print(f"spare_list: PASS, {len(plan)} clusters, {listed} spares ({100.0 * listed / logic:.2f}% of "
          f"{logic} placed cells), each within {REACH_UM} um of its cluster's point, inputs tied, outputs open")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    for path in (args.list, args.plan, args.def_path, args.start_def):
        if not os.path.isfile(path):
            sys.exit(f"spare_list: missing {path}")
    if not args.self_test:
        return run(args.list, args)
    lines = open(args.list).read().splitlines()
    body = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    cases = {"one spare dropped from the list": None, "one spare listed 8 um away": None}
    with tempfile.TemporaryDirectory() as work:
        for case in cases:
            changed = list(lines)
            words = changed[body[1]].split()
            if case.startswith("one spare dropped"):
                del changed[body[1]]
            else:
                words[2] = f"{float(words[2]) + 8.0:.3f}"
                changed[body[1]] = " ".join(words)
            path = os.path.join(work, "list.txt")
            with open(path, "w") as stream:
                stream.write("\n".join(changed) + "\n")
            cases[case] = run(path, args)
    if all(result == 1 for result in cases.values()):
        print("spare_list: self-test PASS, " + " and ".join(cases) + " each fail")
        return 0
    print("spare_list: self-test FAIL, " + ", ".join(case for case, result in cases.items() if result != 1) + " passed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
