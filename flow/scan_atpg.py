"""Test generation and proofs for single stuck-at faults, by SAT.

The capture cycle of the scan test is written as clauses in two rails (a net
is a known 1, a known 0, or unknown), once for the good circuit and once for
the fault's fanout cone.  A model of the clauses is a test: a load, the forced
inputs and the clock to pulse.  No model means that no capture of the test's
protocol can detect the fault with the macros' outputs unknown.
"""

from pysat.solvers import Solver

from scan_model import ModelError

TRUE = 1
FALSE = -1
SOLVER = "cadical153"


class Clauses:
    def __init__(self):
        self.count = 1
        self.clauses = [[TRUE]]

    def new(self):
        self.count += 1
        return self.count

    def both(self, a, b):
        if a == FALSE or b == FALSE or a == -b:
            return FALSE
        if a == TRUE or a == b:
            return b
        if b == TRUE:
            return a
        y = self.new()
        self.clauses += [[-y, a], [-y, b], [y, -a, -b]]
        return y

    def either(self, a, b):
        return -self.both(-a, -b)

    # three values in two rails: (known one, known zero)

    def and3(self, a, b):
        return self.both(a[0], b[0]), self.either(a[1], b[1])

    def or3(self, a, b):
        return self.either(a[0], b[0]), self.both(a[1], b[1])

    def xor3(self, a, b):
        return (self.either(self.both(a[0], b[1]), self.both(a[1], b[0])),
                self.either(self.both(a[0], b[0]), self.both(a[1], b[1])))

    def mux3(self, select, when_one, when_zero):
        one = self.either(self.either(self.both(select[0], when_one[0]), self.both(select[1], when_zero[0])),
                          self.both(when_one[0], when_zero[0]))
        zero = self.either(self.either(self.both(select[0], when_one[1]), self.both(select[1], when_zero[1])),
                           self.both(when_one[1], when_zero[1]))
        return one, zero

    def differ(self, good, faulty):
        return self.either(self.both(good[0], faulty[1]), self.both(good[1], faulty[0]))

    def tree(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return (TRUE, FALSE) if node[1] else (FALSE, TRUE)
        if kind == "not":
            one, zero = self.tree(node[1], pins)
            return zero, one
        left = self.tree(node[1], pins)
        right = self.tree(node[2], pins)
        if kind == "and":
            return self.and3(left, right)
        if kind == "or":
            return self.or3(left, right)
        return self.xor3(left, right)


class Generator:
    """Clauses of one fault at a time on a model and the test's chains."""

    def __init__(self, test):
        self.test = test
        self.model = test.model
        self.kind = test.kind
        self.path = test.path
        self.flops_behind = test.flops_behind

    def cone(self, fault):
        """Gates and observation points that the fault can reach in capture."""
        model = self.model
        cell, pin, value = fault
        name, base, inputs, outputs, kind, number = model.cells[cell]
        gates = set()
        flops = set()
        outputs_reached = set()
        clock_gates = set()
        reached = {"macro": 0, "unscanned": 0}
        unscanned = set()
        frontier = []
        if kind == "flop":
            if pin == "CLK":
                return None
            if pin == "QN":
                frontier.append(model.flops[number]["pins"]["QN"])
            elif model.flops[number]["kind"] == "scan":
                flops.add(number)
            else:
                reached["unscanned"] += 1
                unscanned.add(number)
        else:
            gate = model.gates[number]
            if number in model.clock_gate_set:
                if not base.startswith("ICG") or pin not in ("ENA", "SE"):
                    return None
                clock_gates.add(number)
            else:
                gates.add(number)
                frontier.extend(gate["outputs"])
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            if net in model.output_nets and model.net_names[net] in self.test.measured:
                outputs_reached.add(net)
            for flop in model.flop_loads[net]:
                flop_pins = model.flops[flop]["pins"]
                if flop_pins["CLK"] == net:
                    return None
                if model.flops[flop]["kind"] == "scan":
                    flops.add(flop)
                else:
                    reached["unscanned"] += 1
                    unscanned.add(flop)
            for load in model.fanout[net]:
                load_gate = model.gates[load]
                if load in model.clock_gate_set:
                    if not load_gate["base"].startswith("ICG") or load_gate["inputs"][0] == net:
                        return None
                    clock_gates.add(load)
                    continue
                if load not in gates:
                    gates.add(load)
                    for output in load_gate["outputs"]:
                        if output not in seen:
                            seen.add(output)
                            frontier.append(output)
        for gate in clock_gates:
            flops.update(flop for flop in self.flops_behind.get(gate, []) if model.flops[flop]["kind"] == "scan")
        macro_nets = {net for net in seen if net in model.macro_loads}
        for net in macro_nets:
            reached["macro"] += len(model.macro_loads[net])
        return {"gates": gates, "flops": flops, "outputs": outputs_reached, "clock_gates": clock_gates,
                "reached": reached, "macro_nets": macro_nets, "unscanned": unscanned}

    def solve(self, fault, relax=(), cone=None, budget=None, observe=None, storage=False):
        """('test', cube), ('untestable', None) or ('undecided', None) when the budget of
        conflicts runs out; cube maps a source to its value.  With observe, only that many
        flops are watched, which serves test generation but proves nothing.  With storage,
        a change at a macro input or at an unscanned flop's data counts as seen too."""
        model = self.model
        cone = cone or self.cone(fault)
        if observe is not None and len(cone["flops"]) > observe:
            cone = dict(cone, flops=set(sorted(cone["flops"])[:observe]))
        if cone is None:
            raise ModelError(f"{model.fault_name(fault)} is in the clock network")
        cell, pin, value = fault
        name, base, inputs, outputs, kind, number = model.cells[cell]
        stuck = (TRUE, FALSE) if value else (FALSE, TRUE)
        clauses = Clauses()
        choice = clauses.new()
        free = {("clock",): choice}
        good = {}
        faulty = {}

        def source(net):
            kind_of = self.kind[net]
            if kind_of[0] == "const":
                return (TRUE, FALSE) if kind_of[1] else (FALSE, TRUE)
            if kind_of[0] == "input":
                port = kind_of[1]
                if port == "scan_mode" and "scan_mode" not in relax:
                    return TRUE, FALSE
                if port == "scan_en" or port.startswith("scan_in["):
                    return FALSE, TRUE
                if port in model.clocks:
                    raise ModelError(f"clock {port} reached as data")
                key = ("input", port)
            elif kind_of[0] == "flop":
                flop = kind_of[1]
                if model.flops[flop]["kind"] != "scan" and "unscanned" not in relax:
                    return FALSE, FALSE
                key = ("state", flop)
                variable = free.get(key) or free.setdefault(key, clauses.new())
                return -variable, variable
            elif kind_of[0] == "macro":
                if "macros" not in relax:
                    return FALSE, FALSE
                key = ("macro", net)
            else:
                raise ModelError(f"net {model.net_names[net]} is no source")
            variable = free.get(key) or free.setdefault(key, clauses.new())
            return variable, -variable

        # the part of the cone that reaches a watched flop or port
        stored = set()
        if storage:
            stored = set(cone["macro_nets"]) | {model.flops[flop]["pins"]["D"] for flop in cone["unscanned"]}
        targets = list(cone["outputs"]) + sorted(stored)
        for flop in cone["flops"]:
            pins = model.flops[flop]["pins"]
            targets.extend(pins[pin_name] for pin_name in ("D", "SE", "SI") if pin_name in pins)
            for gate in self.path[flop][1]:
                targets.extend(model.gates[gate]["inputs"][1:])
        active = set()
        stack = [self.kind[net][1] for net in targets if self.kind[net][0] == "gate"]
        while stack:
            index = stack.pop()
            if index in active or index not in cone["gates"]:
                continue
            active.add(index)
            stack.extend(self.kind[net][1] for net in model.gates[index]["inputs"] if self.kind[net][0] == "gate")
        cone = dict(cone, gates=active)

        # good circuit over the fanin of every observed net and of the cone
        wanted = set()
        for flop in cone["flops"]:
            pins = model.flops[flop]["pins"]
            wanted.update(pins[pin_name] for pin_name in ("D", "SE", "SI") if pin_name in pins)
            for gate in self.path[flop][1]:
                wanted.update(model.gates[gate]["inputs"][1:])
        wanted.update(cone["outputs"])
        wanted.update(stored)
        for gate in cone["gates"]:
            wanted.update(model.gates[gate]["inputs"])
        for gate in cone["clock_gates"]:
            wanted.update(model.gates[gate]["inputs"][1:])
        needed = set()
        frontier = list(wanted)
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            kind_of = self.kind[net]
            if kind_of[0] == "gate":
                if kind_of[1] in model.clock_gate_set:
                    raise ModelError(f"net {model.net_names[net]} of the clock network is read as data")
                if kind_of[1] not in needed:
                    needed.add(kind_of[1])
                    for input_net in model.gates[kind_of[1]]["inputs"]:
                        if input_net not in seen:
                            seen.add(input_net)
                            frontier.append(input_net)
            else:
                good[net] = source(net)
        for index in sorted(needed, key=lambda gate: model.rank[gate]):
            gate = model.gates[index]
            pins = dict(zip(self.input_names(gate), (good[net] for net in gate["inputs"])))
            for (pin_name, tree), net in zip(model.trees[gate["base"]], gate["outputs"]):
                good[net] = clauses.tree(tree, pins)

        # faulty cone
        def faulty_value(net):
            return faulty.get(net, good.get(net))

        if kind == "flop" and pin == "QN":
            faulty[model.flops[number]["pins"]["QN"]] = stuck
        for index in sorted(cone["gates"], key=lambda gate: model.rank[gate]):
            gate = model.gates[index]
            pins = dict(zip(self.input_names(gate), (faulty_value(net) for net in gate["inputs"])))
            if kind == "gate" and index == number and pin in pins:
                pins[pin] = stuck
            for (pin_name, tree), net in zip(model.trees[gate["base"]], gate["outputs"]):
                faulty[net] = stuck if (kind == "gate" and index == number and pin_name == pin) \
                    else clauses.tree(tree, pins)

        # observation
        pulse = {"core_clk": (choice, -choice), "fh_clk": (-choice, choice)}
        detections = []
        for flop in cone["flops"]:
            flop_pins = model.flops[flop]["pins"]
            root, clock_gates = self.path[flop]
            state = free.get(("state", flop)) or free.setdefault(("state", flop), clauses.new())
            held = (state, -state)
            results = []
            for side, read in (("good", lambda net: good[net]), ("faulty", faulty_value)):
                def pin_value(pin_name):
                    if side == "faulty" and kind == "flop" and number == flop and pin == pin_name:
                        return stuck
                    return read(flop_pins[pin_name])
                clocked = pulse[root]
                if side == "faulty" and kind == "flop" and number == flop and pin == "CLK":
                    clocked = (FALSE, TRUE)
                for gate in clock_gates:
                    gate_pins = model.gates[gate]["inputs"]
                    enable = read(gate_pins[1])
                    test_enable = read(gate_pins[2])
                    if side == "faulty" and kind == "gate" and number == gate:
                        if pin == "ENA":
                            enable = stuck
                        elif pin == "SE":
                            test_enable = stuck
                    clocked = clauses.and3(clocked, clauses.or3(enable, test_enable))
                data = clauses.mux3(pin_value("SE"), pin_value("SI"), pin_value("D"))
                results.append(clauses.mux3(clocked, data, held))
            detections.append(clauses.differ(*results))
        for net in sorted(set(cone["outputs"]) | stored):
            detections.append(clauses.differ(good[net], faulty_value(net)))
        detections = [literal for literal in detections if literal != FALSE]
        if not detections:
            return "untestable", None
        clauses.clauses.append(detections)

        with Solver(name=SOLVER, bootstrap_with=clauses.clauses) as solver:
            if budget:
                solver.conf_budget(budget)
                answer = solver.solve_limited()
            else:
                answer = solver.solve()
            if answer is None:
                return "undecided", None
            if not answer:
                return "untestable", None
            assignment = set(literal for literal in solver.get_model() if literal > 0)
        cube = {key: int(variable in assignment) for key, variable in free.items()}
        return "test", cube

    def input_names(self, gate):
        return gate["pins_in"]
