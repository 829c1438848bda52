import time

from pysat.solvers import Solver

import structure

PROTOCOL, MACROS_FREE, SCAN_IN_FREE, ALL_FREE, STATES_FREE = range(5)


class Generator:
    def __init__(self, model, shape, conflicts, solver):
        self.model = model
        self.shape = shape
        self.conflicts = conflicts
        self.solver = solver
        self.nodes = model.nodes
        self.covers = model.cover_list
        self.observed = set(shape.output_nets) | {flop["next"] for flop in model.flops}
        self.state_flop = {flop["state"]: number for number, flop in enumerate(model.flops)}
        self.input_index = {model.nets[bit]: index for index, bit in enumerate(shape.functional_inputs)}
        self.holds = shape.holds
        self.input_offset = len(model.flops)
        self.free_states = set(model.free_states.values())

    def cones(self, fault):
        kind, data = fault.site
        if kind == "net":
            starts = [data]
            forward_nodes = set()
        else:
            starts = [self.nodes[node]["output"] for node, _ in data]
            forward_nodes = {node for node, _ in data}
        faulty = set(starts)
        pending = list(starts)
        while pending:
            net = pending.pop()
            for node in self.shape.fanout[net]:
                if node not in forward_nodes:
                    forward_nodes.add(node)
                    output = self.nodes[node]["output"]
                    if output not in faulty:
                        faulty.add(output)
                        pending.append(output)
        good_nodes, good_nets = self.shape.backward(faulty)
        return sorted(forward_nodes), faulty, sorted(good_nodes), good_nets

    def solve(self, fault, mode):
        forward_nodes, faulty_nets, good_nodes, good_nets = self.cones(fault)
        observed = [net for net in faulty_nets if net in self.observed]
        if not observed:
            return "unobserved", None
        clauses = []
        count = [1]

        def new():
            count[0] += 1
            return count[0]
        true = 1
        clauses.append([true])
        unknown_nets = self.shape.unknown_nets if mode in (PROTOCOL, STATES_FREE) else \
            self.shape.scan_in_nets if mode == MACROS_FREE else ()

        # good circuit, as (known one, known zero) rails
        good = {}
        for net in good_nets:
            source = self.shape.sources.get(net)
            if source is not None:
                kind, value = source
                if kind == structure.CONSTANT and (mode != ALL_FREE or net not in self.holds):
                    good[net] = (true, -true) if value else (-true, true)
                    continue
                if kind == structure.SCAN_ENABLE:
                    good[net] = (-true, true)
                    continue
                if (kind == structure.UNKNOWN and (mode == PROTOCOL or
                                                   (mode == STATES_FREE and net not in self.free_states))) or \
                        (kind == structure.SCAN_IN and mode in (PROTOCOL, MACROS_FREE, STATES_FREE)):
                    good[net] = (-true, -true)
                    continue
            if net in unknown_nets and net in self.shape.driver:
                one, zero = new(), new()
                clauses.append([-one, -zero])
                good[net] = (one, zero)
            else:
                variable = new()
                good[net] = (variable, -variable)

        def encode(node, rails, output_rails, forced_slot=None, forced_value=None):
            _, on, off = self.covers[self.nodes[node]["cover"]]
            inputs = list(rails)
            if forced_slot is not None:
                inputs[forced_slot] = (true, -true) if forced_value else (-true, true)
            one, zero = output_rails
            if one == -zero:
                for cube in on:
                    clauses.append([-inputs[index][1 - bit] for index, bit in cube] + [one])
                for cube in off:
                    clauses.append([-inputs[index][1 - bit] for index, bit in cube] + [-one])
                return
            for target, cubes in ((one, on), (zero, off)):
                terms = []
                for cube in cubes:
                    literals = [inputs[index][1 - bit] for index, bit in cube]
                    clauses.append([-literal for literal in literals] + [target])
                    if len(literals) == 1:
                        terms.append(literals[0])
                    elif literals:
                        auxiliary = new()
                        for literal in literals:
                            clauses.append([-auxiliary, literal])
                        terms.append(auxiliary)
                    else:
                        terms.append(true)
                clauses.append([-target] + terms)

        for node in good_nodes:
            description = self.nodes[node]
            encode(node, [good[net] for net in description["inputs"]], good[description["output"]])

        # faulty copy of the forward cone
        faulty = {}
        kind, data = fault.site
        forced = {}
        if kind == "net":
            faulty[data] = (true, -true) if fault.value else (-true, true)
        else:
            forced = {node: slot for node, slot in data}
        for node in forward_nodes:
            description = self.nodes[node]
            output = description["output"]
            if output not in faulty:
                if good[output][0] == -good[output][1]:
                    variable = new()
                    faulty[output] = (variable, -variable)
                else:
                    one, zero = new(), new()
                    clauses.append([-one, -zero])
                    faulty[output] = (one, zero)
            elif kind == "net" and output == data:
                continue
            rails = [faulty.get(net, good[net]) for net in description["inputs"]]
            if node in forced:
                encode(node, rails, faulty[output], forced[node], fault.value)
            else:
                encode(node, rails, faulty[output])

        # a known difference observed
        differences = []
        shown = []
        for net in observed:
            good_one, good_zero = good[net]
            faulty_one, faulty_zero = faulty[net]
            first, second, either = new(), new(), new()
            clauses += [[-first, good_one], [-first, faulty_zero], [-second, good_zero], [-second, faulty_one],
                        [-either, first, second]]
            differences.append(either)
            shown.append((either, net))
        clauses.append(differences)

        with Solver(name=self.solver, bootstrap_with=clauses) as solver:
            solver.conf_budget(self.conflicts)
            outcome = solver.solve_limited()
            if outcome is None:
                return "aborted", None
            if not outcome:
                return "unsatisfiable", None
            values = solver.get_model()

        # only the sources of one observation point that shows the difference are care bits
        observation = next(net for either, net in shown if values[either - 1] > 0)
        _, care_nets = self.shape.backward({observation})
        assignment = {}
        for net in care_nets:
            one, zero = good[net]
            if one == -zero and abs(one) != true:
                bit = 1 if values[abs(one) - 1] > 0 else 0
                if one < 0:
                    bit ^= 1
                if net in self.state_flop:
                    assignment[self.state_flop[net]] = bit
                elif net in self.input_index:
                    assignment[self.input_offset + self.input_index[net]] = bit
        return "pattern", assignment


GENERATOR = None


def start(generator):
    global GENERATOR
    GENERATOR = generator


def target(number):
    fault = GENERATOR.model.faults[number]
    started = time.time()
    outcome, assignment = GENERATOR.solve(fault, PROTOCOL)
    if outcome == "pattern":
        return number, "pattern", assignment, time.time() - started
    result = classify(number, fault, outcome)
    return number, result, None, time.time() - started


def classify(number, fault, outcome):
    if outcome != "unsatisfiable":
        return outcome

    # what would make it testable
    if GENERATOR.free_states and GENERATOR.free_states & GENERATOR.cones(fault)[3]:
        outcome, _ = GENERATOR.solve(fault, STATES_FREE)
        if outcome == "pattern":
            return "needs-unscanned-state"
        if outcome == "aborted":
            return "aborted"
    outcome, _ = GENERATOR.solve(fault, MACROS_FREE)
    if outcome == "pattern":
        return "needs-macro"
    if outcome == "aborted":
        return "aborted"
    outcome, _ = GENERATOR.solve(fault, SCAN_IN_FREE)
    if outcome == "pattern":
        return "needs-scan-in"
    if outcome == "aborted":
        return "aborted"
    outcome, _ = GENERATOR.solve(fault, ALL_FREE)
    if outcome == "pattern":
        return "needs-held"
    if outcome == "aborted":
        return "aborted"
    return "redundant"
