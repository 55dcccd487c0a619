"""Captures of several pulses of one clock, with the SRAM macros modelled by function.

The macros hold no known word when a capture starts, since the shift drives
their controls with chain data.  A word written at an edge of the capture,
at a known address with known data, reads back known at a later edge; every
other read is unknown.  A read in the same edge as a write that may hit the
same word is unknown too, and so are the outputs after any edge without a read.
"""

import heapq

from scan_model import ModelError

MACRO_TYPES = {
    "fakeram_256x64": {
        "type": "1rw", "words": 256, "clocks": ["clk"], "output": "rd_out",
        "pins": {"ce_in": 1, "we_in": 1, "addr_in": 8, "wd_in": 64},
    },
    "fakeregfile_128x64": {
        "type": "1r1w", "words": 128, "clocks": ["rclk", "wclk"], "output": "rdata_out",
        "pins": {"ren_in": 1, "raddr_in": 7, "wen_in": 1, "waddr_in": 7, "wdata_in": 64, "wmask_in": 64},
    },
}
WRITE_DATA = {"1rw": "wd_in", "1r1w": "wdata_in"}


def and3(a, b):
    return a[0] & b[0], a[1] | b[1]


def mux3(select, when_one, when_zero):
    return ((select[0] & when_one[0]) | (select[1] & when_zero[0]) | (when_one[0] & when_zero[0]),
            (select[0] & when_one[1]) | (select[1] & when_zero[1]) | (when_one[1] & when_zero[1]))


def matches(bits, words, mask):
    """For every address, the patterns where the address bits known-match it and known-miss it."""
    table = [(mask, 0)]
    for one, zero in reversed(bits):
        table = [(hit & one_or_zero, miss | other) for hit, miss in table
                 for one_or_zero, other in ((zero, one), (one, zero))]
    return table[:words]


class Macros:
    """The macros of a model, with their pins as nets, least significant bit first."""

    def __init__(self, model):
        self.model = model
        self.macros = []
        for master, name, connections in model.netlist.instances:
            if master not in MACRO_TYPES:
                continue
            spec = MACRO_TYPES[master]
            pins = {}
            for pin, width in list(spec["pins"].items()) + [(spec["output"], 64)] + \
                    [(clock, 1) for clock in spec["clocks"]]:
                nets = connections.get(pin)
                if not nets or len(nets) != width:
                    raise ModelError(f"{name}: pin {pin} has {len(nets or [])} nets, {width} expected")
                pins[pin] = [model.net_index[net] for net in reversed(nets)]
            clocks = {pins[clock][0] for clock in spec["clocks"]}
            if len(clocks) != 1:
                raise ModelError(f"{name}: read and write clocks on different nets")
            self.macros.append({"name": name, "master": master, "type": spec["type"], "words": spec["words"],
                                "pins": pins, "clock": clocks.pop(), "outputs": pins[spec["output"]],
                                "data": WRITE_DATA[spec["type"]]})
        self.by_name = {macro["name"]: index for index, macro in enumerate(self.macros)}
        self.input_nets = {}
        for index, macro in enumerate(self.macros):
            for pin in MACRO_TYPES[macro["master"]]["pins"]:
                for net in macro["pins"][pin]:
                    self.input_nets.setdefault(net, set()).add(index)
        self.clock_nets = {}
        for index, macro in enumerate(self.macros):
            self.clock_nets.setdefault(macro["clock"], set()).add(index)

    def step(self, index, low, high, memory, mask, stuck=None):
        """Outputs after one edge and the memory after it; stuck forces (pin, bit, value) at the pins."""
        macro = self.macros[index]
        pins = macro["pins"]

        def value(pin, bit=0):
            if stuck and stuck[0] == pin and stuck[1] == bit:
                return (mask, 0) if stuck[2] else (0, mask)
            net = pins[pin][bit]
            return low[0][net], low[1][net]

        def bus(pin):
            return [value(pin, bit) for bit in range(len(pins[pin]))]

        clock_net = macro["clock"]
        clocked = (high[0][clock_net] & low[1][clock_net], high[1][clock_net] | low[0][clock_net])
        if macro["type"] == "1rw":
            enable, write_enable = value("ce_in"), value("we_in")
            read = and3(clocked, and3(enable, (write_enable[1], write_enable[0])))
            write = and3(clocked, and3(enable, write_enable))
            read_address = write_address = bus("addr_in")
            data = bus("wd_in")
            write_mask = None
            collision = (0, mask)
        else:
            read = and3(clocked, value("ren_in"))
            write = and3(clocked, value("wen_in"))
            read_address, write_address = bus("raddr_in"), bus("waddr_in")
            data = bus("wdata_in")
            write_mask = bus("wmask_in")
            differ = 0
            for (read_one, read_zero), (write_one, write_zero) in zip(read_address, write_address):
                differ |= (read_one & write_zero) | (read_zero & write_one)
            collision = (write[0] & 0, write[1] | differ)
        words = macro["words"]

        # read before the write of the same edge
        reading = read[0] & collision[1]
        outputs = [(0, 0)] * 64
        if reading:
            table = matches(read_address, words, mask)
            unknown = 0
            for address, (hit, miss) in enumerate(table):
                if address not in memory:
                    unknown |= mask & ~miss
            ones = [mask] * 64
            zeros = [mask] * 64
            for address, word in memory.items():
                miss = table[address][1]
                for bit, (one, zero) in enumerate(word):
                    ones[bit] &= miss | one
                    zeros[bit] &= miss | zero
            known = reading & ~unknown
            outputs = [(ones[bit] & known, zeros[bit] & known) for bit in range(64)]

        # write
        if write[0] or (mask & ~write[1]):
            table = matches(write_address, words, mask)
            updated = dict(memory)
            for address, (hit, miss) in enumerate(table):
                select = and3(write, (hit, miss))
                if not select[0] and not (mask & ~select[1] & ~0):
                    continue
                if not select[0] and address not in memory:
                    continue
                old = memory.get(address, [(0, 0)] * 64)
                word = []
                for bit in range(64):
                    bit_select = select if write_mask is None else and3(select, write_mask[bit])
                    word.append(mux3(bit_select, data[bit], old[bit]))
                if any(one | zero for one, zero in word):
                    updated[address] = word
                else:
                    updated.pop(address, None)
            memory = updated
        return outputs, memory


class Sequential:
    """Good and faulty machines over the frames of a set of multi-pulse captures."""

    def __init__(self, test):
        self.test = test
        self.model = test.model
        self.macros = Macros(self.model)

    def sources(self, patterns):
        test, model = self.test, self.model
        count = len(patterns)
        mask = (1 << count) - 1
        frames = max(pattern["pulses"] for pattern in patterns)
        sources = {}
        values = {name: 0 for name in test.forced}
        for bit, pattern in enumerate(patterns):
            for name, char in zip(test.forced, pattern["force"]):
                if char == "1":
                    values[name] |= 1 << bit
        for name in test.forced:
            sources[name] = (values[name], mask & ~values[name])
        sources["scan_mode"] = (mask, 0)
        sources["scan_en"] = (0, mask)
        for index in range(len(test.chains)):
            sources[f"scan_in[{index}]"] = (0, mask)
        pulses = []
        for frame in range(frames):
            pulse = {name: 0 for name in model.clocks}
            for bit, pattern in enumerate(patterns):
                if pattern["pulses"] > frame:
                    pulse[pattern["clock"]] |= 1 << bit
            pulses.append(pulse)
        state_one = [0] * len(model.flops)
        for bit, pattern in enumerate(patterns):
            for number, value in test.states_of_load(pattern["load"]).items():
                if value:
                    state_one[number] |= 1 << bit
        state = [(state_one[number], mask & ~state_one[number]) if flop["kind"] == "scan" else (0, 0)
                 for number, flop in enumerate(model.flops)]
        return sources, pulses, state, mask

    def good(self, patterns, macros=True):
        """Every frame of the good machine; with macros False their outputs stay unknown."""
        model = self.model
        sources, pulses, state, mask = self.sources(patterns)
        memories = [{} for _ in self.macros.macros]
        outputs = {}
        frames = []
        for pulse in pulses:
            frame_sources = dict(sources)
            frame_sources.update(pulse)
            frame_sources["state"] = state
            frame_sources["macro"] = dict(outputs)
            low, high, next_state, ports = model.simulate(frame_sources, mask)
            frames.append({"low": low, "high": high, "state": state, "next": next_state, "ports": ports,
                           "macro": dict(outputs), "memories": memories})
            new_outputs = {}
            new_memories = []
            for index, macro in enumerate(self.macros.macros):
                if macros:
                    values, memory = self.macros.step(index, low, high, memories[index], mask)
                else:
                    values, memory = [(0, 0)] * 64, {}
                new_memories.append(memory)
                for net, value in zip(macro["outputs"], values):
                    new_outputs[net] = value
            state = next_state
            outputs = new_outputs
            memories = new_memories
        return {"frames": frames, "final": state, "mask": mask, "macro_out": outputs, "memories": memories}

    def fault_effect(self, fault, good, output_masks=None):
        """Patterns whose unload or measure sees the fault, and those where it shows only as X.

        fault is a standard cell's (cell, pin, value) or ("macro", index, pin, bit, value)."""
        model = self.model
        mask = good["mask"]
        frames = good["frames"]
        macro_fault = fault[0] == "macro"
        if macro_fault:
            cell = None
        else:
            cell, pin, value = fault
            name, base, inputs, outputs, kind, number = model.cells[cell]
        state_diff = {}
        macro_diff = {}
        memory_diff = {}
        detected = 0
        undecided = 0
        for frame_number, frame in enumerate(frames):
            (good_low_one, good_low_zero), (good_high_one, good_high_zero) = frame["low"], frame["high"]
            low_one, low_zero = list(good_low_one), list(good_low_zero)
            changed = set()
            heap = []
            stuck_flop = None

            def set_net(net, pair):
                low_one[net], low_zero[net] = pair
                if low_one[net] != good_low_one[net] or low_zero[net] != good_low_zero[net]:
                    changed.add(net)
                    for load in model.fanout[net]:
                        heap.append((model.rank[load], load))

            for flop, pair in state_diff.items():
                set_net(model.flops[flop]["pins"]["QN"], (pair[1], pair[0]))
            for net, pair in macro_diff.items():
                set_net(net, pair)
            if not macro_fault:
                if kind == "gate":
                    heap.append((model.rank[number], number))
                    if pin in outputs:
                        net = model.gates[number]["outputs"][outputs.index(pin)]
                        low_one[net], low_zero[net] = (mask, 0) if value else (0, mask)
                elif pin == "QN":
                    set_net(model.flops[number]["pins"]["QN"], (mask, 0) if value else (0, mask))
                else:
                    stuck_flop = (number, pin, value)
            heapq.heapify(heap)
            if heap:
                model.propagate(low_one, low_zero, good_low_one, good_low_zero, heap, changed, None,
                                None if macro_fault else fault, mask)

            # clock phase
            high_changed = set()
            in_cone = not macro_fault and kind == "gate" and number in model.clock_gate_set
            touched = [net for net in changed if net not in model.clock_nets]
            cone_loads = [load for net in touched for load in model.fanout[net] if load in model.clock_gate_set]
            clock_qn = changed & model.clock_nets
            if in_cone or cone_loads or clock_qn:
                high_one, high_zero = list(good_high_one), list(good_high_zero)
                for net in touched:
                    high_one[net], high_zero[net] = low_one[net], low_zero[net]
                heap = [(model.rank[load], load) for load in cone_loads]
                for net in clock_qn:
                    high_one[net], high_zero[net] = low_one[net], low_zero[net]
                    heap.extend((model.rank[load], load) for load in model.fanout[net])
                if in_cone:
                    heap.append((model.rank[number], number))
                    if pin in outputs:
                        net = model.gates[number]["outputs"][outputs.index(pin)]
                        high_one[net], high_zero[net] = (mask, 0) if value else (0, mask)
                heapq.heapify(heap)
                model.propagate(high_one, high_zero, good_high_one, good_high_zero, heap, high_changed,
                                model.clock_gate_set, None if macro_fault else fault, mask)
                for net in touched:
                    if high_one[net] != good_high_one[net] or high_zero[net] != good_high_zero[net]:
                        high_changed.add(net)
            else:
                high_one, high_zero = good_high_one, good_high_zero
            low = (low_one, low_zero)
            high = (high_one, high_zero)

            # outputs are measured before the first pulse
            if frame_number == 0 and output_masks:
                for net in changed & model.output_nets:
                    observed = output_masks.get(model.net_names[net], 0)
                    good_one, good_zero = good_low_one[net], good_low_zero[net]
                    detected |= ((good_one & low_zero[net]) | (good_zero & low_one[net])) & observed
                    undecided |= (good_one | good_zero) & ~(low_one[net] | low_zero[net]) & observed

            # flops
            flops = set(state_diff)
            for net in changed | high_changed:
                flops.update(model.flop_loads[net])
            if stuck_flop:
                flops.add(stuck_flop[0])
            new_state_diff = {}
            next_good = frame["next"]
            for flop in flops:
                stuck = (stuck_flop[1], stuck_flop[2]) if stuck_flop and stuck_flop[0] == flop else None
                state = state_diff.get(flop, frame["state"][flop])
                faulty = model.next_state(flop, low, high, state, mask, stuck)
                if faulty != next_good[flop]:
                    new_state_diff[flop] = faulty

            # macros
            touched_macros = set(memory_diff)
            for net in changed:
                touched_macros.update(self.macros.input_nets.get(net, ()))
            for net in high_changed:
                touched_macros.update(self.macros.clock_nets.get(net, ()))
            if macro_fault:
                touched_macros.add(fault[1])
            new_macro_diff = {}
            new_memory_diff = {}
            good_next_memories = frames[frame_number + 1]["memories"] if frame_number + 1 < len(frames) \
                else good["memories"]
            good_next_outputs = frames[frame_number + 1]["macro"] if frame_number + 1 < len(frames) \
                else good["macro_out"]
            for index in touched_macros:
                memory = memory_diff.get(index, frame["memories"][index])
                stuck = fault[2:] if macro_fault and fault[1] == index else None
                values, memory = self.macros.step(index, low, high, memory, mask, stuck)
                if memory != good_next_memories[index]:
                    new_memory_diff[index] = memory
                for net, pair in zip(self.macros.macros[index]["outputs"], values):
                    if pair != good_next_outputs.get(net, (0, 0)):
                        new_macro_diff[net] = pair
            state_diff, macro_diff, memory_diff = new_state_diff, new_macro_diff, new_memory_diff

        # unload after the last pulse
        for flop, (one, zero) in state_diff.items():
            if model.flops[flop]["kind"] != "scan":
                continue
            good_one, good_zero = good["final"][flop]
            detected |= (good_one & zero) | (good_zero & one)
            undecided |= (good_one | good_zero) & ~(one | zero)
        return detected & mask, undecided & ~detected & mask


class Unroller:
    """Clauses of the good machine over the frames of a capture that pulses one clock."""

    def __init__(self, test, clock, proof=False):
        import scan_atpg

        self.atpg = scan_atpg
        self.test = test
        self.model = test.model
        self.clock = clock
        self.proof = proof
        self.clauses = scan_atpg.Clauses()
        self.free = {}
        self.values = {}
        self.states = {}

    def variable(self, key):
        variable = self.free.get(key)
        if variable is None:
            variable = self.free[key] = self.clauses.new()
        return variable

    def net(self, net, frame):
        known = self.values.get((net, frame))
        if known is not None:
            return known
        true, false = self.atpg.TRUE, self.atpg.FALSE
        model = self.model
        kind = self.test.kind[net]
        if kind[0] == "const":
            result = (true, false) if kind[1] else (false, true)
        elif kind[0] == "input":
            port = kind[1]
            if port == "scan_mode":
                result = (true, false)
            elif (port == "scan_en" or port.startswith("scan_in[")) and not self.proof:
                result = (false, true)
            elif port in model.clocks:
                raise ModelError(f"clock {port} reached as data")
            else:
                variable = self.variable(("input", port))
                result = (variable, -variable)
        elif kind[0] == "flop":
            state = self.state(kind[1], frame)
            result = (state[1], state[0])
        elif kind[0] == "macro":
            if self.proof:
                variable = self.variable(("macro", net, frame))
                result = (variable, -variable)
            else:
                result = (false, false)
        else:
            index = kind[1]
            if index in model.clock_gate_set:
                raise ModelError(f"net {model.net_names[net]} of the clock network is read as data")
            gate = model.gates[index]
            pins = {pin: self.net(input_net, frame) for pin, input_net in zip(gate["pins_in"], gate["inputs"])}
            for (pin, tree), output in zip(model.trees[gate["base"]], gate["outputs"]):
                self.values[(output, frame)] = self.clauses.tree(tree, pins)
            return self.values[(net, frame)]
        self.values[(net, frame)] = result
        return result

    def state(self, flop, frame):
        known = self.states.get((flop, frame))
        if known is not None:
            return known
        model = self.model
        if frame == 0:
            if model.flops[flop]["kind"] == "scan" or self.proof:
                variable = self.variable(("state", flop))
                result = (variable, -variable)
            else:
                result = (self.atpg.FALSE, self.atpg.FALSE)
        else:
            result = self.next_state(flop, frame - 1)
        self.states[(flop, frame)] = result
        return result

    def next_state(self, flop, frame):
        clauses = self.clauses
        model = self.model
        held = self.state(flop, frame)
        root, gates = self.test.path[flop]
        if root != self.clock:
            return held
        clocked = (self.atpg.TRUE, self.atpg.FALSE)
        for gate in gates:
            pins = model.gates[gate]["inputs"]
            clocked = clauses.and3(clocked, clauses.or3(self.net(pins[1], frame), self.net(pins[2], frame)))
        flop_pins = model.flops[flop]["pins"]
        data = self.net(flop_pins["D"], frame)
        if model.flops[flop]["kind"] == "scan":
            data = clauses.mux3(self.net(flop_pins["SE"], frame), self.net(flop_pins["SI"], frame), data)
        return clauses.mux3(clocked, data, held)

    def require(self, literal):
        self.clauses.clauses.append([literal])

    def known(self, pair):
        self.clauses.clauses.append([pair[0], pair[1]])

    def equal(self, first, second):
        self.known(first)
        self.known(second)
        self.clauses.clauses.append([-first[0], second[0]])
        self.clauses.clauses.append([-first[1], second[1]])


def macro_access(unroller, macro):
    """Clauses for a write at the first edge and a read of the same word at the second.

    Returns the literals that choose the written address and data."""
    pins = macro["pins"]

    def bus(pin, frame):
        return [unroller.net(net, frame) for net in pins[pin]]

    if macro["type"] == "1rw":
        unroller.require(unroller.net(pins["ce_in"][0], 0)[0])
        unroller.require(unroller.net(pins["we_in"][0], 0)[0])
        unroller.require(unroller.net(pins["ce_in"][0], 1)[0])
        unroller.require(unroller.net(pins["we_in"][0], 1)[1])
        written = bus("addr_in", 0)
        for first, second in zip(written, bus("addr_in", 1)):
            unroller.equal(first, second)
        data = bus("wd_in", 0)
        masks = []
    else:
        clauses = unroller.clauses
        unroller.require(unroller.net(pins["wen_in"][0], 0)[0])
        unroller.require(unroller.net(pins["ren_in"][0], 1)[0])
        written = bus("waddr_in", 0)
        for first, second in zip(written, bus("raddr_in", 1)):
            unroller.equal(first, second)

        # no write of the read word at the second edge
        apart = [unroller.net(pins["wen_in"][0], 1)[1]]
        for first, second in zip(bus("waddr_in", 1), bus("raddr_in", 1)):
            apart.append(clauses.either(clauses.both(first[0], second[1]), clauses.both(first[1], second[0])))
        clauses.clauses.append(apart)
        data = bus("wdata_in", 0)
        masks = [pair[0] for pair in bus("wmask_in", 0)]
    for pair in data:
        unroller.known(pair)
    return written, data, masks


def macro_cubes(test, macro, count, rng, budget=50000):
    """Up to count loads that write and read back one word of the macro, with random address and data."""
    from pysat.solvers import Solver
    import scan_atpg

    unroller = Unroller(test, test.trace_clock(macro["clock"], macro["name"])[0])
    written, data, masks = macro_access(unroller, macro)
    cubes = []
    tries = {"full": 0, "half mask": 0, "address and data": 0, "data": 0, "address": 0, "free": 0, "failed": 0}
    with Solver(name=scan_atpg.SOLVER, bootstrap_with=unroller.clauses.clauses) as solver:
        for _ in range(count):
            address = [pair[0] if rng.getrandbits(1) else pair[1] for pair in written]
            word = [pair[0] if rng.getrandbits(1) else pair[1] for pair in data]
            answer = None
            solver.set_phases([variable if rng.getrandbits(1) else -variable for variable in unroller.free.values()])
            half = rng.getrandbits(1) * len(masks) // 2
            choices = (("full", address + word + masks), ("half mask", address + word + masks[half:half + len(masks) // 2]),
                       ("address and data", address + word), ("data", word), ("address", address), ("free", []))
            for label, assumptions in choices:
                assumptions = [literal for literal in assumptions if literal != scan_atpg.TRUE]
                if scan_atpg.FALSE in assumptions:
                    continue
                solver.conf_budget(budget)
                answer = solver.solve_limited(assumptions=assumptions)
                if answer:
                    tries[label] += 1
                    break
            if not answer:
                tries["failed"] += 1
                continue
            assignment = set(literal for literal in solver.get_model() if literal > 0)
            cubes.append({key: int(variable in assignment) for key, variable in unroller.free.items()})
    return cubes, tries


def fault_into_data(unroller, generator, fault, macro):
    """A literal that holds when the fault changes a write data bit that the first edge writes."""
    model = unroller.model
    clauses = unroller.clauses
    cone = generator.cone(fault)
    if cone is None:
        return None
    cell, pin, value = fault
    name, base, inputs, outputs, kind, number = model.cells[cell]
    stuck = (unroller.atpg.TRUE, unroller.atpg.FALSE) if value else (unroller.atpg.FALSE, unroller.atpg.TRUE)
    faulty = {}
    if kind == "flop":
        if pin != "QN":
            return None
        faulty[model.flops[number]["pins"]["QN"]] = stuck
    for index in sorted(cone["gates"], key=lambda gate: model.rank[gate]):
        gate = model.gates[index]
        pins = {pin_name: faulty.get(net) or unroller.net(net, 0)
                for pin_name, net in zip(gate["pins_in"], gate["inputs"])}
        if kind == "gate" and index == number and pin in pins:
            pins[pin] = stuck
        for (pin_name, tree), net in zip(model.trees[gate["base"]], gate["outputs"]):
            faulty[net] = stuck if (kind == "gate" and index == number and pin_name == pin) \
                else clauses.tree(tree, pins)
    data = macro["pins"][macro["data"]]
    masks = macro["pins"].get("wmask_in")
    effects = []
    for bit, net in enumerate(data):
        if net not in faulty:
            continue
        effect = clauses.differ(unroller.net(net, 0), faulty[net])
        if masks:
            effect = clauses.both(effect, unroller.net(masks[bit], 0)[0])
        effects.append(effect)
    effects = [literal for literal in effects if literal != unroller.atpg.FALSE]
    if not effects:
        return None
    chosen = clauses.new()
    clauses.clauses.append([-chosen] + effects)
    return chosen


def fault_cube(test, generator, macro, fault, rng, budget=50000):
    """A load that writes the fault's effect into the macro and reads the word back, or None."""
    from pysat.solvers import Solver
    import scan_atpg

    unroller = Unroller(test, test.trace_clock(macro["clock"], macro["name"])[0])
    macro_access(unroller, macro)
    chosen = fault_into_data(unroller, generator, fault, macro)
    if chosen is None:
        return None
    with Solver(name=scan_atpg.SOLVER, bootstrap_with=unroller.clauses.clauses) as solver:
        solver.set_phases([variable if rng.getrandbits(1) else -variable for variable in unroller.free.values()])
        solver.conf_budget(budget)
        if not solver.solve_limited(assumptions=[chosen]):
            return None
        assignment = set(literal for literal in solver.get_model() if literal > 0)
    return {key: int(variable in assignment) for key, variable in unroller.free.items()}


def write_masked(test, generator, fault, cone, budget=200000):
    """For a fault that reaches only the write data of macros: 'redundant' when, in any state,
    with any scan_en and macro outputs, it never changes a data bit that its macro writes at
    that edge, else 'test' or 'undecided'."""
    from pysat.solvers import Solver
    import scan_atpg

    model = test.model
    cell, pin, value = fault
    if model.cells[cell][4] == "flop" and pin != "QN":
        return "test"
    macros = Macros(model)
    data = {}
    for index, macro in enumerate(macros.macros):
        for pin in MACRO_TYPES[macro["master"]]["pins"]:
            for net in macro["pins"][pin]:
                if net in cone["macro_nets"]:
                    if pin != macro["data"]:
                        return "test"
                    data.setdefault(index, set()).add(net)
    if not data:
        return "test"
    unroller = Unroller(test, "core_clk", proof=True)
    chosen = []
    for index in sorted(data):
        macro = macros.macros[index]
        pins = macro["pins"]
        if macro["type"] == "1rw":
            write = unroller.clauses.both(unroller.net(pins["ce_in"][0], 0)[0], unroller.net(pins["we_in"][0], 0)[0])
        else:
            write = unroller.net(pins["wen_in"][0], 0)[0]
        literal = fault_into_data(unroller, generator, fault, macro)
        if literal is not None:
            chosen.append(unroller.clauses.both(literal, write))
    chosen = [literal for literal in chosen if literal != scan_atpg.FALSE]
    if not chosen:
        return "redundant"
    unroller.clauses.clauses.append(chosen)
    with Solver(name=scan_atpg.SOLVER, bootstrap_with=unroller.clauses.clauses) as solver:
        solver.conf_budget(budget)
        answer = solver.solve_limited()
    return "undecided" if answer is None else "test" if answer else "redundant"
