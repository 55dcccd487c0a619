"""Gate netlist of the block as a three-valued, bit-parallel logic model.

Every net holds two integers, ONE and ZERO: bit i of ONE is set where the net
is a known 1 in pattern i, bit i of ZERO where it is a known 0, and neither
where it is unknown.  Combinational cells take their functions from the kit's
Liberty, scan flops, plain flops and clock gates are modelled here, and the
macros' outputs are unknown.
"""

import glob
import gzip
import hashlib
import heapq
import os
import random
import re

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d$")
CLOCK_GATE = re.compile(r"^ICGx\d")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {
    "fakeram_256x64": {"outputs": ["rd_out"]},
    "fakeregfile_128x64": {"outputs": ["rdata_out"]},
}
SEQUENTIAL_PINS = {
    "scan": (["CLK", "D", "SE", "SI"], ["QN"]),
    "plain": (["CLK", "D"], ["QN"]),
    "gate": (["CLK", "ENA", "SE"], ["GCLK"]),
}


class ModelError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# liberty functions

def liberty_files(flow_home=None):
    flow_home = flow_home or os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set, so the kit's Liberty is not found")
    files = []
    for group in LIBERTY_GROUPS:
        found = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM",
                                              f"asap7sc7p5t_{group}_RVT_TT_*.lib*")))
        if not found:
            raise ModelError(f"no Liberty for the {group} cells under {flow_home}")
        files.append(found[0])
    return files


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)\s*\{", text, re.M)]
        for number, match in enumerate(starts):
            body = text[match.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
            name = CELL_SUFFIX.sub("", match.group(1))
            pins = {}
            pin_starts = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M))
            for index, pin in enumerate(pin_starts):
                end = pin_starts[index + 1].start() if index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():end]
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", pin_body, re.M)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;", pin_body, re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ModelError(f"function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = peek()
        if token == "!":
            take()
            node = ("not", factor())
        elif token == "(":
            take()
            node = expression()
            if take() != ")":
                raise ModelError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", take())
        else:
            raise ModelError(f"function not understood: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def term():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1")
                                                                or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ModelError(f"function not understood: {text}")
    return tree


def compile_cell(name, inputs, outputs):
    """Python source of one cell's three-valued evaluation."""
    lines = [f"def cell_{name}(O, Z, i, o, M):"]
    for index, pin in enumerate(inputs):
        lines.append(f"    {pin}_1 = O[i[{index}]]; {pin}_0 = Z[i[{index}]]")
    counter = [0]

    def emit(node):
        kind = node[0]
        if kind == "pin":
            return f"{node[1]}_1", f"{node[1]}_0"
        if kind == "const":
            return ("M", "0") if node[1] else ("0", "M")
        if kind == "not":
            one, zero = emit(node[1])
            return zero, one
        left_one, left_zero = emit(node[1])
        right_one, right_zero = emit(node[2])
        counter[0] += 1
        one, zero = f"t{counter[0]}_1", f"t{counter[0]}_0"
        if kind == "and":
            lines.append(f"    {one} = {left_one} & {right_one}; {zero} = {left_zero} | {right_zero}")
        elif kind == "or":
            lines.append(f"    {one} = {left_one} | {right_one}; {zero} = {left_zero} & {right_zero}")
        else:
            lines.append(f"    {one} = ({left_one} & {right_zero}) | ({left_zero} & {right_one}); "
                         f"{zero} = ({left_one} & {right_one}) | ({left_zero} & {right_zero})")
        return one, zero

    for index, (pin, tree) in enumerate(outputs):
        one, zero = emit(tree)
        lines.append(f"    O[o[{index}]] = {one}; Z[o[{index}]] = {zero}")
    return "\n".join(lines) + "\n"


def clock_gate_source(name):
    return (f"def cell_{name}(O, Z, i, o, M):\n"
            "    enable_1 = O[i[1]] | O[i[2]]; enable_0 = Z[i[1]] & Z[i[2]]\n"
            "    O[o[0]] = O[i[0]] & enable_1; Z[o[0]] = Z[i[0]] | enable_0\n")


# netlist

def tokenize_connection(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ModelError(f"concatenation not understood: {text}")
        text = text[1:-1]
    names = []
    for item in re.findall(r"\\\S+|[^,\s]+", text):
        names.append(item[1:] if item.startswith("\\") else item)
    return names


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        text = open(path).read()
        match = re.search(r"^\s*module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
        if not match:
            raise ModelError(f"{path} has no module {top}")
        end = text.find("endmodule", match.end())
        if re.search(r"^\s*module\s", text[end:], re.M):
            raise ModelError(f"{path} holds more than one module; a flat netlist is needed")
        body = text[text.find(";", match.end()) + 1:end]
        self.ports = {}
        self.vectors = {}
        self.instances = []
        for statement in re.finditer(r"(\\\S+\s|[^;\\])+;", body, re.S):
            words = statement.group(0).strip()
            head = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*);$", words, re.S)
            if head:
                kind, _, high, low, names = head.groups()
                for name in tokenize_connection(names):
                    if high is not None:
                        self.vectors[name] = (int(high), int(low))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if words.startswith("assign"):
                raise ModelError(f"assign statements are not handled: {words[:80]}")
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", words, re.S)
            if not instance:
                raise ModelError(f"statement not understood: {words[:80]}")
            master, name, pins = instance.groups()
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)", pins):
                connections[pin.group(1)] = self.expand(tokenize_connection(pin.group(2)))
            self.instances.append((master, name.lstrip("\\"), connections))

    def expand(self, names):
        bits = []
        for name in names:
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
        return bits

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind == direction:
                bits.extend(self.expand([name]))
        return bits


# the model

class Model:
    def __init__(self, netlist_path, top="bwe", liberty=None, clocks=("core_clk", "fh_clk")):
        self.netlist = Netlist(netlist_path, top)
        self.clocks = list(clocks)
        cells = read_liberty(liberty or liberty_files())
        self.net_index = {}
        self.net_names = []
        for name in ("<const0>", "<const1>"):
            self.net(name)
        self.inputs = self.netlist.port_bits("input")
        self.outputs = self.netlist.port_bits("output")
        if self.netlist.port_bits("inout"):
            raise ModelError("inout ports are not handled")
        for name in self.inputs + self.outputs:
            self.net(name)

        functions = {}
        self.trees = {}
        self.gates = []
        self.flops = []
        self.macro_outputs = []
        self.macro_inputs = []
        self.cells = []
        driver = {}
        for master, name, connections in self.netlist.instances:
            if master in MACROS:
                outputs = set(MACROS[master]["outputs"])
                for pin, nets in connections.items():
                    for net in nets:
                        index = self.net(net)
                        if pin in outputs:
                            self.macro_outputs.append(index)
                            self.claim(driver, index, f"{name}/{pin}")
                        else:
                            self.macro_inputs.append((name, pin, index))
                continue
            base = CELL_SUFFIX.sub("", master)
            if PHYSICAL.match(base):
                if connections:
                    raise ModelError(f"{name}: the physical cell {master} has signal connections")
                continue
            if base == master:
                raise ModelError(f"{name}: master {master} is neither a kit cell nor a known macro")
            if SCAN_FLOP.match(base) or PLAIN_FLOP.match(base):
                kind = "scan" if SCAN_FLOP.match(base) else "plain"
                inputs, outputs = SEQUENTIAL_PINS[kind]
                # a spare flop's output is left open
                pins = self.pins_of(name, connections, inputs + outputs, allow_open=outputs if kind == "plain" else ())
                flop = {"name": name, "kind": kind, "pins": pins, "cell": len(self.cells)}
                self.claim(driver, pins["QN"], f"{name}/QN")
                self.flops.append(flop)
                self.cells.append((name, base, inputs, outputs, "flop", len(self.flops) - 1))
                continue
            if CLOCK_GATE.match(base):
                inputs, outputs = SEQUENTIAL_PINS["gate"]
                if base not in functions:
                    functions[base] = clock_gate_source(base)
            else:
                if base not in cells:
                    raise ModelError(f"{name}: no Liberty for {master}")
                pins = cells[base]
                inputs = [pin for pin, (direction, function) in pins.items() if direction == "input"]
                outputs = [pin for pin, (direction, function) in pins.items() if direction == "output"]
                if not outputs or any(pins[pin][1] is None for pin in outputs):
                    raise ModelError(f"{name}: {master} has an output without a function")
                if base not in functions:
                    trees = [(pin, parse_function(pins[pin][1])) for pin in outputs]
                    for pin, tree in trees:
                        self.check_pins(tree, inputs, master)
                    functions[base] = compile_cell(base, inputs, trees)
                    self.trees[base] = trees
            pins = self.pins_of(name, connections, inputs + outputs, allow_open=outputs)
            gate = {"name": name, "base": base, "pins_in": list(inputs), "inputs": [pins[pin] for pin in inputs],
                    "outputs": [pins[pin] for pin in outputs], "cell": len(self.cells)}
            for pin in outputs:
                self.claim(driver, pins[pin], f"{name}/{pin}")
            self.gates.append(gate)
            self.cells.append((name, base, inputs, outputs, "gate", len(self.gates) - 1))

        namespace = {}
        exec("\n".join(functions.values()), namespace)
        for gate in self.gates:
            gate["function"] = namespace[f"cell_{gate['base']}"]

        for name in self.inputs:
            self.claim(driver, self.net_index[name], f"port {name}")
        for index in range(2, len(self.net_names)):
            if index not in driver:
                raise ModelError(f"net {self.net_names[index]} has no driver")
        self.driver = driver
        self.macro_loads = {}
        for name, pin, net in self.macro_inputs:
            self.macro_loads.setdefault(net, []).append((name, pin))
        self.order_gates()
        self.find_clock_cone()
        self.scan_flops = [flop for flop in self.flops if flop["kind"] == "scan"]
        self.plain_flops = [flop for flop in self.flops if flop["kind"] == "plain"]
        self.flop_index = {flop["name"]: index for index, flop in enumerate(self.flops)}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    @staticmethod
    def claim(driver, index, who):
        if index in driver:
            raise ModelError(f"net driven twice, by {driver[index]} and {who}")
        driver[index] = who

    def pins_of(self, name, connections, pins, allow_open=()):
        result = {}
        for pin in pins:
            nets = connections.get(pin)
            if not nets:
                if pin in allow_open:
                    result[pin] = self.net(f"<open {name}/{pin}>")
                    continue
                raise ModelError(f"{name}: pin {pin} is not connected")
            if len(nets) != 1:
                raise ModelError(f"{name}: pin {pin} takes {len(nets)} nets")
            if re.match(r"\d+'[bh]", nets[0]):
                raise ModelError(f"{name}: constant {nets[0]} on pin {pin} is not handled")
            result[pin] = self.net(nets[0])
        extra = set(connections) - set(pins)
        if extra:
            raise ModelError(f"{name}: pins {sorted(extra)} unknown to the model")
        return result

    @staticmethod
    def check_pins(tree, inputs, master):
        if tree[0] == "pin" and tree[1] not in inputs:
            raise ModelError(f"{master}: function names {tree[1]}, which is no input")
        for child in tree[1:]:
            if isinstance(child, tuple):
                Model.check_pins(child, inputs, master)

    def order_gates(self):
        driven_by = {}
        for index, gate in enumerate(self.gates):
            for net in gate["outputs"]:
                driven_by[net] = index
        self.fanout = [[] for _ in self.net_names]
        waiting = []
        for index, gate in enumerate(self.gates):
            count = 0
            for net in gate["inputs"]:
                self.fanout[net].append(index)
                if net in driven_by:
                    count += 1
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for net in self.gates[index]["outputs"]:
                for load in self.fanout[net]:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        if len(order) != len(self.gates):
            stuck = [self.gates[index]["name"] for index, count in enumerate(waiting) if count][:5]
            raise ModelError(f"combinational loop through {stuck}")
        self.order = order
        self.rank = [0] * len(self.gates)
        for position, index in enumerate(order):
            self.rank[index] = position

        # flops and ports that read each net
        self.flop_loads = [[] for _ in self.net_names]
        for number, flop in enumerate(self.flops):
            for pin, net in flop["pins"].items():
                if pin != "QN":
                    self.flop_loads[net].append(number)
        self.output_nets = {self.net_index[name] for name in self.outputs}

    def find_clock_cone(self):
        cone = set()
        frontier = [self.net_index[name] for name in self.clocks]
        nets = set(frontier)
        while frontier:
            net = frontier.pop()
            for gate in self.fanout[net]:
                if gate not in cone:
                    cone.add(gate)
                    for output in self.gates[gate]["outputs"]:
                        if output not in nets:
                            nets.add(output)
                            frontier.append(output)
        self.clock_gates = sorted(cone, key=lambda index: self.rank[index])
        self.clock_gate_set = cone
        self.clock_nets = nets

    # simulation

    def evaluate(self, sources, mask):
        """Both phases of one cycle for the patterns in mask.

        sources maps an input port bit to its (one, zero) in the clock's low
        phase; each clock maps to the patterns whose clock pulses.  Flop
        states come from the 'state' entry, a list of (one, zero) per flop.
        """
        count = len(self.net_names)
        one = [0] * count
        zero = [0] * count
        zero[0] = mask
        one[1] = mask
        for name in self.inputs:
            if name in self.clocks:
                one[self.net_index[name]], zero[self.net_index[name]] = 0, mask
            else:
                value = sources.get(name)
                if value is None:
                    raise ModelError(f"no value for input {name}")
                one[self.net_index[name]], zero[self.net_index[name]] = value
        for number, flop in enumerate(self.flops):
            state_one, state_zero = sources["state"][number]
            net = flop["pins"]["QN"]
            one[net], zero[net] = state_zero, state_one
        for net, (value_one, value_zero) in sources.get("macro", {}).items():
            one[net], zero[net] = value_one, value_zero
        gates = self.gates
        for index in self.order:
            gate = gates[index]
            gate["function"](one, zero, gate["inputs"], gate["outputs"], mask)
        high_one = list(one)
        high_zero = list(zero)
        for name in self.clocks:
            pulse = sources[name]
            high_one[self.net_index[name]], high_zero[self.net_index[name]] = pulse, mask & ~pulse
        for index in self.clock_gates:
            gate = gates[index]
            gate["function"](high_one, high_zero, gate["inputs"], gate["outputs"], mask)
        return (one, zero), (high_one, high_zero)

    def next_state(self, number, low, high, state, mask, stuck=None):
        """A flop's state after the cycle; stuck holds (pin, value) of a fault at its pins."""
        flop = self.flops[number]
        pins = flop["pins"]

        def value(pin, phase):
            if stuck and stuck[0] == pin:
                return (mask, 0) if stuck[1] else (0, mask)
            net = pins[pin]
            return phase[0][net], phase[1][net]

        clock_low = value("CLK", low)
        clock_high = value("CLK", high)
        clocked_one = clock_high[0] & clock_low[1]
        clocked_zero = clock_high[1] | clock_low[0]
        data_one, data_zero = value("D", low)
        if flop["kind"] == "scan":
            enable_one, enable_zero = value("SE", low)
            shift_one, shift_zero = value("SI", low)
            data_one, data_zero = ((enable_one & shift_one) | (enable_zero & data_one) | (shift_one & data_one),
                                   (enable_one & shift_zero) | (enable_zero & data_zero) | (shift_zero & data_zero))
        state_one, state_zero = state
        return ((clocked_one & data_one) | (clocked_zero & state_one) | (data_one & state_one),
                (clocked_one & data_zero) | (clocked_zero & state_zero) | (data_zero & state_zero))

    def simulate(self, sources, mask):
        low, high = self.evaluate(sources, mask)
        states = [self.next_state(number, low, high, sources["state"][number], mask)
                  for number in range(len(self.flops))]
        outputs = {name: (low[0][self.net_index[name]], low[1][self.net_index[name]]) for name in self.outputs}
        return low, high, states, outputs

    # faults

    def fault_universe(self):
        """Stuck-at faults on every pin of every standard cell, as (cell, pin, value)."""
        faults = []
        for cell, (name, base, inputs, outputs, kind, number) in enumerate(self.cells):
            for pin in inputs + outputs:
                faults.append((cell, pin, 0))
                faults.append((cell, pin, 1))
        return faults

    def fault_name(self, fault):
        cell, pin, value = fault
        return f"{self.cells[cell][0]}/{pin} stuck-at-{value}"

    def propagate(self, one, zero, good_one, good_zero, heap, changed, gates_allowed, fault, mask):
        done = set()
        faulty_gate = None
        if fault is not None:
            cell, pin, value = fault
            name, base, inputs, outputs, kind, number = self.cells[cell]
            faulty_gate = number if kind == "gate" else None
        gates = self.gates
        fanout = self.fanout
        while heap:
            rank, index = heapq.heappop(heap)
            if index in done:
                continue
            done.add(index)
            gate = gates[index]
            if index == faulty_gate:
                if pin in inputs:
                    pins = list(gate["inputs"])
                    pins[inputs.index(pin)] = value
                    gate["function"](one, zero, pins, gate["outputs"], mask)
                else:
                    gate["function"](one, zero, gate["inputs"], gate["outputs"], mask)
                    net = gate["outputs"][outputs.index(pin)]
                    one[net], zero[net] = (mask, 0) if value else (0, mask)
            else:
                gate["function"](one, zero, gate["inputs"], gate["outputs"], mask)
            for net in gate["outputs"]:
                if one[net] != good_one[net] or zero[net] != good_zero[net]:
                    if net not in changed:
                        changed.add(net)
                        for load in fanout[net]:
                            if gates_allowed is None or load in gates_allowed:
                                heapq.heappush(heap, (self.rank[load], load))

    def fault_effect(self, fault, good, mask, flop_mask, output_masks):
        """Patterns that detect the fault, and those where it reaches a compared bit as X."""
        cell, pin, value = fault
        name, base, inputs, outputs, kind, number = self.cells[cell]
        (good_low_one, good_low_zero), (good_high_one, good_high_zero) = good["low"], good["high"]
        low_one, low_zero = list(good_low_one), list(good_low_zero)
        changed = set()
        heap = []
        stuck_flop = None
        if kind == "gate":
            gate = self.gates[number]
            heap.append((self.rank[number], number))
            if pin in outputs:
                net = gate["outputs"][outputs.index(pin)]
                low_one[net], low_zero[net] = (mask, 0) if value else (0, mask)
        elif pin == "QN":
            net = self.flops[number]["pins"]["QN"]
            low_one[net], low_zero[net] = (mask, 0) if value else (0, mask)
            if low_one[net] != good_low_one[net] or low_zero[net] != good_low_zero[net]:
                changed.add(net)
                for load in self.fanout[net]:
                    heap.append((self.rank[load], load))
        else:
            stuck_flop = (number, pin, value)
        heapq.heapify(heap)
        self.propagate(low_one, low_zero, good_low_one, good_low_zero, heap, changed, None, fault, mask)

        # clock phase: only the clock cone differs from the low phase
        high_changed = set()
        in_cone = kind == "gate" and number in self.clock_gate_set
        touched = [net for net in changed if net not in self.clock_nets]
        cone_loads = [load for net in touched for load in self.fanout[net] if load in self.clock_gate_set]
        if in_cone or cone_loads or (kind == "flop" and pin == "QN" and changed & self.clock_nets):
            high_one, high_zero = list(good_high_one), list(good_high_zero)
            for net in touched:
                high_one[net], high_zero[net] = low_one[net], low_zero[net]
            heap = [(self.rank[load], load) for load in cone_loads]
            if in_cone:
                heap.append((self.rank[number], number))
                if pin in outputs:
                    net = self.gates[number]["outputs"][outputs.index(pin)]
                    high_one[net], high_zero[net] = (mask, 0) if value else (0, mask)
            heapq.heapify(heap)
            self.propagate(high_one, high_zero, good_high_one, good_high_zero, heap, high_changed,
                           self.clock_gate_set, fault, mask)
            for net in touched:
                if high_one[net] != good_high_one[net] or high_zero[net] != good_high_zero[net]:
                    high_changed.add(net)
        else:
            high_one, high_zero = good_high_one, good_high_zero

        detected = 0
        undecided = 0
        flops = set()
        for net in changed | high_changed:
            flops.update(self.flop_loads[net])
        if stuck_flop:
            flops.add(stuck_flop[0])
        low = (low_one, low_zero)
        high = (high_one, high_zero)
        for flop in flops:
            if self.flops[flop]["kind"] != "scan":
                continue
            stuck = (stuck_flop[1], stuck_flop[2]) if stuck_flop and stuck_flop[0] == flop else None
            faulty_one, faulty_zero = self.next_state(flop, low, high, good["state"][flop], mask, stuck)
            good_one, good_zero = good["next"][flop]
            detected |= ((good_one & faulty_zero) | (good_zero & faulty_one)) & flop_mask
            undecided |= (good_one | good_zero) & ~(faulty_one | faulty_zero) & flop_mask
        for net in changed & self.output_nets:
            observed = output_masks.get(self.net_names[net], 0)
            detected |= ((good_low_one[net] & low_zero[net]) | (good_low_zero[net] & low_one[net])) & observed
            undecided |= (good_low_one[net] | good_low_zero[net]) & ~(low_one[net] | low_zero[net]) & observed
        return detected, undecided & ~detected


def fault_order(model, seed):
    """Every fault in a random order; the coverage sample is its head, and test
    generation takes faults from behind it, so that the two never share a fault."""
    faults = model.fault_universe()
    random.Random(seed).shuffle(faults)
    return faults


# chain report and pattern files

def read_chain_report(path):
    if not os.path.isfile(path):
        raise ModelError(f"no chain report {path}")
    chains = {}
    order = {}
    section = None
    headers = {
        ("chain", "domain", "length", "scan_in", "scan_out", "first", "last"): "chains",
        ("first_stage", "second_stage", "chain", "position"): "pairs",
        ("chain", "position", "inversion", "flop"): "order",
    }
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                section = None
                continue
            if tuple(words) in headers:
                section = headers[tuple(words)]
                continue
            if section == "chains" and len(words) == 7 and words[0].isdigit() and words[2].isdigit():
                chains[int(words[0])] = {"clock": words[1], "length": int(words[2]),
                                         "first": words[5], "last": words[6]}
            elif section == "pairs" and len(words) == 4:
                pass
            elif section == "order" and len(words) == 4 and all(word.isdigit() for word in words[:3]):
                order.setdefault(int(words[0]), []).append((int(words[1]), int(words[2]), words[3]))
            else:
                raise ModelError(f"{path}:{number}: line not understood: {line.strip()}")
    if not chains:
        raise ModelError(f"{path}: no chains")
    for index, chain in chains.items():
        rows = order.get(index)
        if not rows:
            raise ModelError(f"{path}: no order for chain {index}")
        if [row[0] for row in rows] != list(range(chain["length"])):
            raise ModelError(f"{path}: chain {index} lists positions other than 0 to {chain['length'] - 1}")
        if rows[0][2] != chain["first"] or rows[-1][2] != chain["last"]:
            raise ModelError(f"{path}: chain {index} does not run from its first to its last flop")
        chain["flops"] = [row[2] for row in rows]
        chain["inversions"] = [row[1] for row in rows]
    return [chains[index] for index in sorted(chains)] if sorted(chains) == list(range(len(chains))) else \
        _missing(path, chains)


def _missing(path, chains):
    raise ModelError(f"{path}: chains {sorted(chains)} are not numbered from 0")


FORMAT = "bwe-scan-patterns 2"
PULSES = {"flush": (0,), "random": (1,), "reset": (1,), "deterministic": (1,), "sequential": (2, 3)}


class Patterns:
    def __init__(self):
        self.design = None
        self.netlist = None
        self.shift_period = None
        self.shift_cycles = None
        self.chains = []
        self.constants = {}
        self.inputs = []
        self.outputs = []
        self.patterns = []
        self.comments = []
        self.count = None

    def write(self, path):
        with open(path, "w") as stream:
            stream.write(FORMAT + "\n")
            for comment in self.comments:
                stream.write(f"# {comment}\n")
            stream.write(f"design {self.design}\n")
            stream.write(f"netlist {self.netlist}\n")
            stream.write(f"shift_period_ns {self.shift_period:g}\n")
            stream.write(f"shift_cycles {self.shift_cycles}\n")
            stream.write(f"patterns {len(self.patterns)}\n")
            for index, chain in enumerate(self.chains):
                stream.write(f"chain {index} {chain['clock']} {chain['length']}\n")
            for port, value in self.constants.items():
                stream.write(f"constant {port} {value}\n")
            for name in self.inputs:
                stream.write(f"input {name}\n")
            for name in self.outputs:
                stream.write(f"output {name}\n")
            for number, pattern in enumerate(self.patterns):
                stream.write(f"pattern {number} {pattern['kind']} {pattern['clock']} {pattern['pulses']}\n")
                for index, bits in enumerate(pattern["load"]):
                    stream.write(f"load {index} {bits}\n")
                if pattern["clock"] != "none":
                    stream.write(f"force {pattern['force']}\n")
                    stream.write(f"measure {pattern['measure']}\n")
                for index, bits in enumerate(pattern["unload"]):
                    stream.write(f"unload {index} {bits}\n")
                stream.write("end\n")

    @classmethod
    def read(cls, path):
        if not os.path.isfile(path):
            raise ModelError(f"no pattern file {path}")
        result = cls()
        pattern = None
        with open(path) as stream:
            first = stream.readline().rstrip("\n")
            if first != FORMAT:
                raise ModelError(f"{path}: first line is not '{FORMAT}'")
            for number, line in enumerate(stream, 2):
                line = line.rstrip("\n")
                if not line or line.startswith("#"):
                    continue
                words = line.split(" ")
                key = words[0]
                try:
                    if pattern is None:
                        if key == "design" and len(words) == 2:
                            result.design = words[1]
                        elif key == "netlist" and len(words) == 2:
                            result.netlist = words[1]
                        elif key == "shift_period_ns" and len(words) == 2:
                            result.shift_period = float(words[1])
                        elif key == "shift_cycles" and len(words) == 2:
                            result.shift_cycles = int(words[1])
                        elif key == "patterns" and len(words) == 2:
                            result.count = int(words[1])
                        elif key == "chain" and len(words) == 4 and int(words[1]) == len(result.chains):
                            result.chains.append({"clock": words[2], "length": int(words[3])})
                        elif key == "constant" and len(words) == 3 and words[2] in ("0", "1"):
                            result.constants[words[1]] = int(words[2])
                        elif key == "input" and len(words) == 2:
                            result.inputs.append(words[1])
                        elif key == "output" and len(words) == 2:
                            result.outputs.append(words[1])
                        elif key == "pattern" and len(words) == 5 and int(words[1]) == len(result.patterns):
                            pattern = {"kind": words[2], "clock": words[3], "pulses": int(words[4]), "load": [],
                                       "unload": [], "force": None, "measure": None}
                        else:
                            raise ValueError
                    elif key == "load" and len(words) == 3 and int(words[1]) == len(pattern["load"]):
                        pattern["load"].append(words[2])
                    elif key == "unload" and len(words) == 3 and int(words[1]) == len(pattern["unload"]):
                        pattern["unload"].append(words[2])
                    elif key in ("force", "measure") and len(words) == 2 and pattern[key] is None:
                        pattern[key] = words[1]
                    elif key == "end" and len(words) == 1:
                        result.check_pattern(pattern)
                        result.patterns.append(pattern)
                        pattern = None
                    else:
                        raise ValueError
                except ValueError:
                    raise ModelError(f"{path}:{number}: line not understood: {line[:80]}")
        if pattern is not None:
            raise ModelError(f"{path}: the last pattern has no end")
        if result.count != len(result.patterns):
            raise ModelError(f"{path}: {len(result.patterns)} patterns, the header announces {result.count}")
        for key in ("design", "netlist", "shift_period", "shift_cycles"):
            if getattr(result, key) is None:
                raise ModelError(f"{path}: no {key} line")
        return result

    def check_pattern(self, pattern):
        cycles = self.shift_cycles
        if pattern["pulses"] not in PULSES.get(pattern["kind"], ()):
            raise ValueError
        if (pattern["clock"] == "none") != (pattern["kind"] == "flush"):
            raise ValueError
        if pattern["clock"] not in [chain["clock"] for chain in self.chains] + ["none"]:
            raise ValueError
        if len(pattern["load"]) != len(self.chains) or len(pattern["unload"]) != len(self.chains):
            raise ValueError
        for bits in pattern["load"]:
            if len(bits) != cycles or set(bits) - set("01"):
                raise ValueError
        for bits in pattern["unload"]:
            if len(bits) != cycles or set(bits) - set("01X"):
                raise ValueError
        if pattern["clock"] == "none":
            if pattern["force"] is not None or pattern["measure"] is not None:
                raise ValueError
        else:
            if pattern["force"] is None or len(pattern["force"]) != len(self.inputs) or set(pattern["force"]) - set("01"):
                raise ValueError
            if pattern["measure"] is None or len(pattern["measure"]) != len(self.outputs) \
                    or set(pattern["measure"]) - set("01X"):
                raise ValueError


class ScanTest:
    """The model, the chains and the protocol of the test, in bit-parallel form."""

    SHIFT_PERIOD_NS = 10
    FLUSH = "0011"

    def __init__(self, model, chains):
        self.model = model
        self.chains = chains
        self.shift_cycles = max(chain["length"] for chain in chains)
        self.position = {}
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain["flops"]):
                number = model.flop_index.get(name)
                if number is None:
                    raise ModelError(f"chain {index}: flop {name} is not in the netlist")
                if model.flops[number]["kind"] != "scan":
                    raise ModelError(f"chain {index}: {name} is no scan flop")
                if number in self.position:
                    raise ModelError(f"{name} stands in two chains")
                self.position[number] = (index, position)
        missing = [flop["name"] for number, flop in enumerate(model.flops)
                   if flop["kind"] == "scan" and number not in self.position]
        if missing:
            raise ModelError(f"{len(missing)} scan flops are in no chain: {missing[:3]}")
        self.forced = [name for name in model.inputs
                       if name not in model.clocks and name not in ("scan_en", "scan_mode")
                       and not name.startswith("scan_in[")]
        self.measured = [name for name in model.outputs if not name.startswith("scan_out[")]
        self.scan_outputs = [name for name in model.outputs if name.startswith("scan_out[")]
        self.domain = self.find_domains()
        self.kind = [None] * len(model.net_names)
        self.kind[0] = ("const", 0)
        self.kind[1] = ("const", 1)
        for name in model.inputs:
            self.kind[model.net_index[name]] = ("input", name)
        for number, flop in enumerate(model.flops):
            self.kind[flop["pins"]["QN"]] = ("flop", number)
        for net in model.macro_outputs:
            self.kind[net] = ("macro", net)
        for index, gate in enumerate(model.gates):
            for net in gate["outputs"]:
                self.kind[net] = ("gate", index)
        self.path = {number: self.trace_clock(flop["pins"]["CLK"], flop["name"])
                     if self.domain[number] is not None else (None, [])
                     for number, flop in enumerate(model.flops)}
        self.flops_behind = {}
        for number, (root, gates) in self.path.items():
            for gate in gates:
                self.flops_behind.setdefault(gate, []).append(number)

    def trace_clock(self, net, name):
        """Clock port and clock gates between a flop and its port."""
        model = self.model
        gates = []
        inversions = 0
        for _ in range(256):
            kind = self.kind[net]
            if kind[0] == "input":
                if kind[1] not in model.clocks or inversions % 2:
                    raise ModelError(f"the clock of {name} comes from {kind[1]} with {inversions} inversions")
                return kind[1], gates
            if kind[0] != "gate":
                raise ModelError(f"the clock of {name} comes from {kind}")
            gate = model.gates[kind[1]]
            if CLOCK_GATE.match(gate["base"]):
                gates.append(kind[1])
            elif re.match(r"^(INV|CKINV)", gate["base"]) and len(gate["inputs"]) == 1:
                inversions += 1
            elif not re.match(r"^(BUF|HB|CKBUF)", gate["base"]) or len(gate["inputs"]) != 1:
                raise ModelError(f"the clock of {name} passes {gate['name']} ({gate['base']})")
            net = gate["inputs"][0]
        raise ModelError(f"the clock of {name} is too deep")

    def find_domains(self):
        """Clock of every flop, from one pulse of each clock with every gate enabled."""
        model = self.model
        mask = (1 << len(model.clocks)) - 1
        sources = {name: (0, mask) for name in model.inputs}
        sources["scan_en"] = (mask, 0)
        sources["scan_mode"] = (mask, 0)
        for name in model.clocks:
            sources[name] = 1 << model.clocks.index(name)
        sources["state"] = [(0, mask)] * len(model.flops)
        low, high = model.evaluate(sources, mask)
        tied = {net for gate in model.gates if gate["base"].startswith("TIE") for net in gate["outputs"]}
        domain = {}
        for number, flop in enumerate(model.flops):
            net = flop["pins"]["CLK"]
            clocked = high[0][net] & low[1][net]
            names = [name for bit, name in enumerate(model.clocks) if clocked >> bit & 1]
            # a spare flop, its clock tied low, is in no domain and never captures
            if not names and flop["kind"] == "plain" and net in tied:
                domain[number] = None
                continue
            if len(names) != 1:
                raise ModelError(f"{flop['name']} is clocked by {names or 'no clock'} in shift")
            domain[number] = names[0]
        for index, chain in enumerate(self.chains):
            for name in chain["flops"]:
                if domain[model.flop_index[name]] != chain["clock"]:
                    raise ModelError(f"chain {index} ({chain['clock']}) holds {name} of {domain[model.flop_index[name]]}")
        return domain

    def header(self, patterns, netlist_sha):
        patterns.design = self.model.netlist.top
        patterns.netlist = netlist_sha
        patterns.shift_period = self.SHIFT_PERIOD_NS
        patterns.shift_cycles = self.shift_cycles
        patterns.chains = [{"clock": chain["clock"], "length": chain["length"]} for chain in self.chains]
        patterns.constants = {"scan_mode": 1}
        patterns.inputs = list(self.forced)
        patterns.outputs = list(self.measured)

    # loads and unloads

    def load_bits(self, states):
        """Shift-in strings of every chain for a map of flop number to state bit."""
        result = []
        for chain in self.chains:
            bits = ["0"] * self.shift_cycles
            for position, name in enumerate(chain["flops"]):
                value = states[self.model.flop_index[name]] ^ chain["inversions"][position]
                bits[self.shift_cycles - 1 - position] = "01"[value]
            result.append("".join(bits))
        return result

    def states_of_load(self, load):
        states = {}
        for index, chain in enumerate(self.chains):
            for position, name in enumerate(chain["flops"]):
                bit = int(load[index][self.shift_cycles - 1 - position])
                states[self.model.flop_index[name]] = bit ^ chain["inversions"][position]
        return states

    def unload_bits(self, next_states, bit):
        """Expected scan-out strings for pattern bit of bit-parallel next states."""
        result = []
        for chain in self.chains:
            length = chain["length"]
            if chain["inversions"] != [position % 2 for position in range(length)]:
                raise ModelError("only chains whose every flop inverts once are handled")
            bits = ["X"] * self.shift_cycles
            for cycle in range(length):
                position = length - 1 - cycle
                one, zero = next_states[self.model.flop_index[chain["flops"][position]]]
                inversion = (cycle + 1) % 2
                if one >> bit & 1:
                    bits[cycle] = "01"[1 ^ inversion]
                elif zero >> bit & 1:
                    bits[cycle] = "01"[inversion]
            result.append("".join(bits))
        return result

    def flush_load(self):
        bits = (self.FLUSH * (self.shift_cycles // len(self.FLUSH) + 1))[:self.shift_cycles]
        return [bits] * len(self.chains)

    # bit-parallel sources

    def sources(self, patterns, extra_flush=True):
        """Sources and masks of the capture patterns, and four shift cycles of the flush load."""
        model = self.model
        captures = [pattern for pattern in patterns if pattern["pulses"] == 1]
        flushes = [pattern for pattern in patterns if pattern["clock"] == "none"]
        shifts = len(self.FLUSH) if flushes and extra_flush else 0
        count = len(captures) + shifts
        mask = (1 << count) - 1
        capture_mask = (1 << len(captures)) - 1
        shift_mask = mask & ~capture_mask
        sources = {}
        values = {name: 0 for name in self.forced}
        for bit, pattern in enumerate(captures):
            for name, char in zip(self.forced, pattern["force"]):
                if char == "1":
                    values[name] |= 1 << bit
        for name in self.forced:
            if name in ("core_rst_n", "fh_rst_n"):
                values[name] |= shift_mask
            sources[name] = (values[name], mask & ~values[name])
        sources["scan_mode"] = (mask, 0)
        sources["scan_en"] = (shift_mask, capture_mask)
        for index in range(len(self.chains)):
            flush = 0
            for step in range(shifts):
                if self.FLUSH[(self.shift_cycles + step) % len(self.FLUSH)] == "1":
                    flush |= 1 << (len(captures) + step)
            sources[f"scan_in[{index}]"] = (flush, mask & ~flush)
        for name in model.clocks:
            pulse = shift_mask
            for bit, pattern in enumerate(captures):
                if pattern["clock"] == name:
                    pulse |= 1 << bit
            sources[name] = pulse
        state_one = [0] * len(model.flops)
        for bit, pattern in enumerate(captures):
            for number, value in self.states_of_load(pattern["load"]).items():
                if value:
                    state_one[number] |= 1 << bit
        if shifts:
            for step in range(shifts):
                bit = len(captures) + step
                for index, chain in enumerate(self.chains):
                    for position, name in enumerate(chain["flops"]):
                        value = int(self.FLUSH[(self.shift_cycles - 1 - position + step) % len(self.FLUSH)]) \
                            ^ chain["inversions"][position]
                        if value:
                            state_one[model.flop_index[name]] |= 1 << bit
        known = mask
        states = []
        for number, flop in enumerate(model.flops):
            if flop["kind"] == "scan":
                states.append((state_one[number], known & ~state_one[number]))
            else:
                states.append((0, 0))
        sources["state"] = states
        output_masks = {name: capture_mask for name in self.measured}
        output_masks.update({name: shift_mask for name in self.scan_outputs})
        return sources, mask, capture_mask, output_masks, captures

    def unload_sources(self, patterns, sources, good):
        """The first shift edge of each capture's unload, as a block of its own.

        Each capture's state, as the good circuit captured it, shifts once
        with the inputs of that capture and the next load's first bit at
        scan_in.  A flop that shifts a wrong value at this edge passes it down
        the chain to scan_out within the unload."""
        model = self.model
        captures = [pattern for pattern in patterns if pattern["pulses"] == 1]
        mask = (1 << len(captures)) - 1
        shifted = {}
        for name in self.forced:
            one, zero = sources[name]
            shifted[name] = (one & mask, zero & mask)
        shifted["scan_mode"] = (mask, 0)
        shifted["scan_en"] = (mask, 0)
        following = {}
        for number, pattern in enumerate(patterns):
            if pattern["pulses"] == 1:
                following[id(pattern)] = patterns[number + 1] if number + 1 < len(patterns) else None
        for index in range(len(self.chains)):
            bits = 0
            for bit, pattern in enumerate(captures):
                after = following[id(pattern)]
                if after is not None and after["load"][index][0] == "1":
                    bits |= 1 << bit
            shifted[f"scan_in[{index}]"] = (bits, mask & ~bits)
        for name in model.clocks:
            shifted[name] = mask
        shifted["state"] = [(one & mask, zero & mask) if flop["kind"] == "scan" else (0, 0)
                            for (one, zero), flop in zip(good["next"], model.flops)]
        output_masks = {name: mask for name in self.scan_outputs}
        return shifted, mask, output_masks

    def check_shift(self, shifted, good):
        """The good circuit's shift edge moves every chain one flop on, inverted."""
        model = self.model
        for index, chain in enumerate(self.chains):
            for position in range(1, chain["length"]):
                before = shifted["state"][model.flop_index[chain["flops"][position - 1]]]
                after = good["next"][model.flop_index[chain["flops"][position]]]
                if (before[0] & after[0]) | (before[1] & after[1]):
                    raise ModelError(f"chain {index} does not shift from position {position - 1} to {position}")

    def good(self, sources, mask):
        low, high, states, outputs = self.model.simulate(sources, mask)
        return {"low": low, "high": high, "next": states, "state": sources["state"], "outputs": outputs}
