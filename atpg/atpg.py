#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import operator
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import model as model_module  # noqa: E402
import sat  # noqa: E402
import simulator  # noqa: E402
import structure  # noqa: E402

CLASSES = ["DC", "DT", "RE", "UT", "AB", "UD"]


def arguments():
    parser = argparse.ArgumentParser(description="stuck-at pattern generation and fault grading of a full-scan netlist")
    parser.add_argument("netlist")
    parser.add_argument("--source", help="the netlist's name in the report, when it was copied before the run")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append")
    parser.add_argument("--top")
    parser.add_argument("--engine", required=True, help="the compiled fault simulator")
    parser.add_argument("--output", required=True, help="folder for the patterns, report and fault list")
    parser.add_argument("--clock", action="append", help="clock ports (default clk and cfg_clk)")
    parser.add_argument("--hold", action="append", help="NAME=VALUE held for the whole test "
                        "(default test_mode=1,rst_n=1,cfg_rst_n=1)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--untestable-prefix", action="append", help="instance name prefix of untestable spare logic")
    parser.add_argument("--spare-map", help="spare map (csv) whose used or state column names the spare cells in use "
                        "and the stitched spare flip-flops")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-batches", type=int, default=400)
    parser.add_argument("--random-stop", type=int, default=16,
                        help="random patterns stop after a batch of 64 that detects fewer faults than this")
    parser.add_argument("--conflicts", type=int, default=20000, help="conflict budget of one SAT call")
    parser.add_argument("--solver", default="cadical153")
    parser.add_argument("--sat-chunk", type=int, default=1024,
                        help="faults targeted before their patterns are merged and simulated")
    parser.add_argument("--expect", help="case file whose 'count: CLASS NUMBER' lines the run must meet")
    options = parser.parse_args()
    options.clock = options.clock or ["clk", "cfg_clk"]
    options.hold = options.hold or ["test_mode=1,rst_n=1,cfg_rst_n=1"]
    options.threads = max(1, min(4, options.threads))
    return options


def log(text):
    print(text, flush=True)


def main(options):
    started = time.time()
    os.makedirs(options.output, exist_ok=True)

    log(f"netlist {options.netlist}")
    design = model_module.Model(options)
    for message in design.messages:
        log(f"warning: {message}")
    shape = structure.Structure(design, structure.parse_holds(options.hold), options.scan_enable)
    shape.constants()
    faults = design.faults
    log(f"cells {len(design.instances)} (physical cells left out: {design.physical}), flip-flops {len(design.flops)}, "
        f"clock gates {len(design.gates)}, chains {len(design.chains)}, longest {design.length}")
    log(f"faults {len(faults)} counted, {len(design.spare_faults)} on spare cells left out")
    if design.spare_map is not None:
        log(f"spare cells in use, from {options.spare_map}: {len(design.spares_used)} modelled with "
            f"{len(design.spare_ties_used)} tie cells, {len(design.unscanned)} of them flip-flops on no chain, "
            "taken as unknown")
    if design.spares_stitched:
        log(f"stitched spare flip-flops, modelled on their chains: {len(design.spares_stitched)}")

    # untestable by structure
    for fault in faults:
        if fault.classification:
            continue
        cause = shape.held_cause(fault)
        if cause:
            fault.classification, fault.cause = "UT", cause
            continue
        cause = shape.unobserved_cause(fault)
        if cause and (not shape.in_shift(fault) or fault.site[0] == "clock"):
            fault.classification, fault.cause = "UT", cause

    engine_model = os.path.join(options.output, "engine.model")
    simulator.write_model(design, shape, engine_model)
    engine = simulator.Engine(options.engine, engine_model, options.threads)

    # chain test
    length = design.length
    cycles = 2 * length + 8
    chain_in = ("0011" * (cycles // 4 + 1))[:cycles]
    candidates = [number for number, fault in enumerate(faults) if fault.classification is None and shape.in_shift(fault)]
    candidates.sort(key=lambda number: shift_order(design, faults[number]))
    log(f"chain test: {cycles} cycles, {len(candidates)} faults that shift can see")

    def chain_progress(words):
        if int(words[1]) % 400 == 0:
            log(f"chain test: group {words[1]} of {words[2]} ({time.time() - started:.0f} s)")
    scan_out, shift_results = engine.sequence("1" * cycles, "0" * length + "1" * (cycles - length),
                                              [chain_in] * len(design.chains), [-1] * cycles, [], candidates,
                                              chain_progress)
    disturbed = 0
    for number, result in shift_results.items():
        fault = faults[number]
        if result == "D":
            fault.classification = "DC"
        elif result == "E":
            fault.classification, fault.cause = "UD", "changes-shift-unseen"
            disturbed += 1
        elif fault.site[0] in ("clock", "flop-clock"):
            fault.classification, fault.cause = "UD", "clock-unseen-in-chain-test"
    log(f"chain test: {sum(1 for f in faults if f.classification == 'DC')} detected, "
        f"{disturbed} change the shift without a known difference at a scan output ({time.time() - started:.0f} s)")

    # capture patterns
    active = [number for number, fault in enumerate(faults) if fault.classification is None]
    engine.set_active(active)
    patterns = []

    def credit(detections):
        for number, pattern in detections:
            faults[number].classification = "DT"
            faults[number].pattern = pattern

    def progress(words):
        if int(words[1]) % 20 == 0:
            log(f"random batch {words[1]}: {words[2]} detected, {words[3]} left")
    random_patterns, detections = engine.random(options.random_batches, options.random_stop, options.seed, progress)
    patterns += random_patterns
    credit(detections)
    log(f"random patterns: {len(random_patterns)} kept, {len(detections)} faults detected ({time.time() - started:.0f} s)")

    generator = sat.Generator(design, shape, options.conflicts, options.solver)
    left = [number for number in active if faults[number].classification is None]
    log(f"deterministic step: {len(left)} faults")
    outcomes = collections.Counter()
    unconfirmed = 0
    slowest = (0.0, None)
    fill = random.Random(options.seed)
    width = len(design.flops) + len(shape.functional_inputs)
    context = multiprocessing.get_context("fork")
    with context.Pool(options.threads, initializer=sat.start, initargs=(generator,)) as pool:
        position = 0
        chunk = options.sat_chunk
        while position < len(left):
            targets = []
            while position < len(left) and len(targets) < chunk:
                if faults[left[position]].classification is None:
                    targets.append(left[position])
                position += 1
            if not targets:
                break

            # care bits of compatible targets share one pattern, the rest of its bits are random; the results come
            # in the order of the targets, so that a run repeats exactly whatever the threads finish first
            merged = []
            owners = []
            for number, outcome, assignment, seconds in pool.imap(sat.target, targets, chunksize=4):
                outcomes[outcome] += 1
                slowest = max(slowest, (seconds, number), key=lambda item: item[0])
                fault = faults[number]
                if outcome == "pattern":
                    for index, care in enumerate(merged):
                        if all(care.get(bit, value) == value for bit, value in assignment.items()):
                            care.update(assignment)
                            owners[index].append(number)
                            break
                    else:
                        merged.append(dict(assignment))
                        owners.append([number])
                else:
                    fault.classification, fault.cause = sat_class(shape, fault, outcome)
            generated = []
            for care in merged:
                bits = [str(fill.getrandbits(1)) for _ in range(width)]
                for bit, value in care.items():
                    bits[bit] = str(value)
                text = "".join(bits)
                generated.append((text[:len(design.flops)], text[len(design.flops):]))
            if generated:
                engine.set_active([number for number in active if faults[number].classification is None])
                kept, detections = engine.simulate(generated)
                patterns += [generated[index] for index in kept]
                credit(detections)
                for group in owners:
                    for number in group:
                        if faults[number].classification is None:
                            faults[number].classification, faults[number].cause = "AB", "pattern-not-confirmed"
                            unconfirmed += 1
            done = sum(1 for number in left if faults[number].classification is not None)
            log(f"deterministic step: {done} of {len(left)} settled, {len(patterns)} patterns "
                f"({time.time() - started:.0f} s)")
    log("deterministic outcomes: " + ", ".join(f"{key} {value}" for key, value in sorted(outcomes.items())))
    if slowest[1] is not None:
        log(f"slowest query: {faults[slowest[1]].name()} stuck-at {faults[slowest[1]].value}, {slowest[0]:.1f} s")
    for fault in faults:
        if fault.classification is None:
            fault.classification, fault.cause = "UD", "not-targeted"

    # reverse order compaction: patterns that detect nothing new when run last to first are dropped
    detected = [number for number, fault in enumerate(faults) if fault.classification == "DT"]
    before = len(patterns)
    engine.reset()
    engine.set_active(detected)
    kept, detections = engine.simulate(list(reversed(patterns)))
    patterns = [list(reversed(patterns))[index] for index in kept]
    regraded = {number: pattern for number, pattern in detections}
    if len(regraded) != len(detected):
        raise SystemExit(f"compaction lost {len(detected) - len(regraded)} detected faults")
    order = list(range(len(patterns)))[::-1]
    renumber = {old: new for new, old in enumerate(order)}
    patterns = patterns[::-1]
    for number, pattern in regraded.items():
        faults[number].pattern = renumber[pattern]
    log(f"compaction: {before} patterns to {len(patterns)}")

    expected = engine.expect(patterns)

    # faults that change the shift unseen in the chain test, graded on the loads and unloads of the first patterns
    unseen = [number for number, fault in enumerate(faults) if fault.cause == "changes-shift-unseen"]
    if unseen and patterns:
        found = pattern_shift(design, shape, engine, patterns, expected, unseen)
        log(f"pattern shift: {found} of {len(unseen)} faults that change the shift are seen at unloads "
            f"of patterns 0 to {min(len(patterns), 2) - 1} ({time.time() - started:.0f} s)")
    planted = planted_faults(design, shape, engine, patterns, scan_out)
    engine.close()
    write_patterns(options, design, shape, patterns, expected, scan_out, cycles, chain_in)
    elapsed = time.time() - started
    counts = write_report(options, design, shape, patterns, elapsed, unconfirmed, cycles, planted)
    write_fault_list(options, design)
    if options.expect:
        check_expectation(options.expect, dict(counts, spare=len(design.spare_faults), used=len(design.spares_used),
                                               stitched=len(design.spares_stitched), unscanned=len(design.unscanned)))


FLIP = str.maketrans("01", "10")


def chain_orders(design):
    # flop and inversion of each shift cycle
    if not hasattr(design, "chain_orders"):
        design.chain_orders = []
        for chain in design.chains:
            flops = chain["flops"]
            into, out = chain_parities(chain)
            load = [(flops[position], into[position]) for position in range(len(flops) - 1, -1, -1)]
            unload = [(flops[position], out[position]) for position in range(len(flops) - 1, -1, -1)]
            design.chain_orders.append((load, unload))
    return design.chain_orders


def pick(bits, order):
    picked = "".join(operator.itemgetter(*[flop for flop, _ in order])(bits)) if len(order) > 1 else \
        "".join(bits[flop] for flop, _ in order)
    if any(parity for _, parity in order):
        picked = "".join(letter.translate(FLIP) if parity else letter for letter, (_, parity) in zip(picked, order))
    return picked


def load_bits(design, chain_number, state):
    load, _ = chain_orders(design)[chain_number]
    return "0" * (design.length - len(load)) + pick(state, load)


def unload_bits(design, chain_number, captured):
    _, unload = chain_orders(design)[chain_number]
    return pick(captured, unload) + "X" * (design.length - len(unload))


def pattern_shift(design, shape, engine, patterns, expected, candidates):
    # load 0, capture, load 1 with unload 0, capture, load 2 (or zeros) with unload 1, from an unknown state
    length = design.length
    count = min(len(patterns), 2)
    enable, compare, inputs = "", "", []
    scan_in = [""] * len(design.chains)
    for segment in range(count + 1):
        number = segment if segment < len(patterns) else None
        for index in range(len(design.chains)):
            scan_in[index] += load_bits(design, index, patterns[number][0]) if number is not None else "0" * length
        enable += "1" * length
        compare += ("1" if segment else "0") * length
        inputs += [segment if number is not None else count - 1] * length
        if segment < count:
            for index in range(len(design.chains)):
                scan_in[index] += "X"
            enable += "0"
            compare += "0"
            inputs.append(segment)
    used = patterns[:count + 1]
    scan_out, results = engine.sequence(enable, compare, scan_in, inputs, used, candidates)

    # the good unloads of this simulation must agree with the pattern file
    disagree = 0
    for segment in range(1, count + 1):
        start = segment * (length + 1)
        for index in range(len(design.chains)):
            wanted = unload_bits(design, index, expected[segment - 1][1])
            seen = scan_out[index][start:start + length]
            disagree += sum(1 for bit, other in zip(wanted, seen) if bit != "X" and bit != other)
    if disagree:
        raise SystemExit(f"the shift simulation of patterns 0 to {count - 1} disagrees with their unload records "
                         f"in {disagree} bits")
    found = 0
    for number, result in results.items():
        if result == "D":
            design.faults[number].classification, design.faults[number].cause = "DT", "pattern-shift"
            found += 1
    return found


def planted_faults(design, shape, engine, patterns, scan_out):
    # faults for the replay to plant
    faults = design.faults
    lines = []
    plantable = [number for number, fault in enumerate(faults) if fault.classification == "DT" and fault.site[0] == "net"
                 and not design.net_names[fault.site[1]].startswith("__") and fault.site[1] not in shape.live_nets]
    if plantable:
        number = min(plantable, key=lambda number: faults[number].pattern)
        fault = faults[number]
        pattern = fault.pattern
        seen = []
        for kind, index in engine.observe(number, patterns[pattern]):
            if kind == "output":
                seen.append(f"output {shape.functional_outputs[index]}")
            else:
                chain, position = design.chain_position[index]
                cycle = len(design.chains[chain]["flops"]) - 1 - position
                seen.append(f"pattern {pattern} unload, chain {design.chains[chain]['number']}, cycle {cycle}")
        net = model_module.display(design.net_names[fault.site[1]])
        lines.append(f"planted capture fault: net {net} stuck-at {fault.value} (pin {fault.name()}), DT by pattern "
                     f"{pattern}, seen at {len(seen)} compares, first {seen[0] if seen else 'none'}")

    length = design.length
    for number, fault in enumerate(faults):
        if fault.classification != "DC" or fault.site[0] != "pin":
            continue
        node, slot = fault.site[1][0]
        net = design.nodes[node]["inputs"][slot]
        flop = design.flop_index.get(design.instance_index[fault.instance])
        if flop is None or fault.pin != design.flops[flop]["scan_in"] or len(design.loads.get(net, [])) != 1:
            continue
        chain, position = design.chain_position[flop]
        _, out = chain_parities(design.chains[chain])
        faulty = str(fault.value ^ out[position])
        expected = scan_out[chain]
        cycle = next((cycle for cycle in range(length, len(expected)) if expected[cycle] not in ("X", faulty)), None)
        lines.append(f"planted chain fault: pin {fault.name()} stuck-at {fault.value} (net "
                     f"{model_module.display(design.net_names[net])}, chain {design.chains[chain]['number']} position "
                     f"{position}), DC, first chain test mismatch at cycle {cycle} of chain "
                     f"{design.chains[chain]['number']}, expected {expected[cycle] if cycle is not None else '-'}")
        break
    return lines


def sat_class(shape, fault, outcome):
    if outcome == "aborted":
        return "AB", "conflict-budget"
    if outcome == "unobserved":
        return "UT", "no-observation-path"
    if outcome == "needs-macro":
        return "UT", "macro-output-unknown"
    if outcome == "needs-scan-in":
        return "UT", "scan-in-unknown-in-capture"
    if outcome == "needs-held":
        return "UT", "blocked-by-held-pins"
    if outcome == "needs-unscanned-state":
        return "UT", "unscanned-flop-state-unknown"
    if shape.in_shift(fault):
        return "UD", "capture-untestable-reachable-in-shift"
    return "RE", "sat-proof"


def shift_order(design, fault):
    # faults of one chain stretch share a group, and the scan enables that let flops capture data run apart
    flop = design.flop_index.get(design.instance_index[fault.instance])
    if flop is None:
        return (2, design.instance_index[fault.instance], fault.pin, fault.value)
    chain, position = design.chain_position[flop]
    scan_enable = design.flops[flop]["scan_enable"]
    return (1 if fault.pin == scan_enable else 0, chain, position, fault.pin, fault.value)


def chain_parities(chain):
    links = chain["links"]
    into = []
    parity = 0
    for position in range(len(chain["flops"])):
        parity ^= links[position]
        into.append(parity)
    out = [0] * len(chain["flops"])
    parity = links[-1]
    for position in range(len(chain["flops"]) - 1, -1, -1):
        out[position] = parity
        parity ^= links[position]
    return into, out


def flip(letter, parity):
    if letter == "X" or not parity:
        return letter
    return "1" if letter == "0" else "0"


def write_patterns(options, design, shape, patterns, expected, scan_out, cycles, chain_in):
    length = design.length
    lines = ["format tdp-scan 1", f"# {len(patterns)} patterns for {options.source or options.netlist}",
             f"chains {len(design.chains)} length {length}"]
    for chain in design.chains:
        lines.append(f"chain {chain['number']} {len(chain['flops'])}")
    lines.append("inputs " + " ".join(shape.functional_inputs))
    lines.append("outputs " + " ".join(shape.functional_outputs))
    lines.append(f"chaintest {cycles}")
    for index, chain in enumerate(design.chains):
        lines.append(f"chaintest_in {chain['number']} {chain_in}")
    for index, chain in enumerate(design.chains):
        text = "X" * length + scan_out[index][length:]
        lines.append(f"chaintest_out {chain['number']} {text}")
    for number, ((state, inputs), (outputs, captured)) in enumerate(zip(patterns, expected)):
        lines.append(f"pattern {number}")
        for index, chain in enumerate(design.chains):
            lines.append(f"load {chain['number']} {load_bits(design, index, state)}")
        lines.append(f"pi {inputs}")
        lines.append(f"po {'' if outputs == '-' else outputs}")
        for index, chain in enumerate(design.chains):
            lines.append(f"unload {chain['number']} {unload_bits(design, index, captured)}")
        lines.append("end")
    with open(os.path.join(options.output, "patterns.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")


def class_counts(faults):
    counts = collections.Counter(fault.classification for fault in faults)
    return {name: counts.get(name, 0) for name in CLASSES}


def write_report(options, design, shape, patterns, elapsed, unconfirmed, cycles, planted):
    faults = design.faults
    counts = class_counts(faults)
    total = len(faults)
    detected = counts["DC"] + counts["DT"]
    fault_coverage = 100.0 * detected / total if total else 0.0
    test_coverage = 100.0 * detected / (total - counts["RE"]) if total - counts["RE"] else 0.0
    length = design.length
    test_cycles = len(patterns) * (length + 1) + cycles
    causes = collections.Counter((fault.classification, fault.cause) for fault in faults if fault.cause)
    spare_parts = [f"{len(design.spares_used)} of them spare cells in use"] if design.spare_map is not None else []
    if design.spares_stitched:
        spare_parts.append(f"{len(design.spares_stitched)} stitched spare flip-flops")
    if spare_parts:
        spare_parts.append(f"{len(design.spare_ties_used)} their tie cells")
    used = f" ({', '.join(spare_parts)})" if spare_parts else ""
    stitched = f", {len(design.spares_stitched)} of them stitched spares" if design.spares_stitched else ""
    unscanned = f", {len(design.unscanned)} on no chain, taken as unknown" if design.unscanned else ""
    lines = [f"netlist: {options.source or options.netlist}",
             f"cells: {len(design.instances)} with faults{used}, {design.spare_cells} spare cells apart, "
             f"{design.physical} fill, tap, decap and diode cells left out",
             f"flip-flops: {len(design.flops)} on {len(design.chains)} chains, longest {length}{stitched}{unscanned}",
             f"faults counted: {total}",
             f"spare-cell faults, left out of the count: {len(design.spare_faults)}", ""]
    lines.append("class  faults")
    for name in CLASSES:
        lines.append(f"{name:6} {counts[name]}")
    lines.append("")
    lines.append("class  cause  faults")
    for (name, cause), number in sorted(causes.items()):
        lines.append(f"{name} {cause} {number}")
    lines += ["",
              f"fault coverage: {fault_coverage:.2f} %",
              f"test coverage: {test_coverage:.2f} %",
              f"patterns: {len(patterns)}",
              f"chain test: {cycles} cycles",
              f"test cycles: {test_cycles} ({len(patterns)} x {length + 1} + {cycles})",
              f"test time at 25 MHz: {test_cycles * 40e-9 * 1e3:.3f} ms",
              f"sat patterns not confirmed by simulation: {unconfirmed}",
              f"run time: {elapsed:.0f} s"]

    lines += planted
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.output, "report.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    return counts


def write_fault_list(options, design):
    with open(os.path.join(options.output, "faults.txt"), "w") as file:
        for fault in design.faults:
            file.write(f"{fault.name()} {fault.value} {fault.classification} {fault.cause or '-'}\n")
        for fault in design.spare_faults:
            file.write(f"{fault.name()} {fault.value} {fault.classification} {fault.cause}\n")


def check_expectation(path, counts):
    wanted = {}
    for line in open(path):
        if not line.startswith("count:"):
            continue
        words = line.split()
        if len(words) != 3 or words[1] not in counts or not words[2].isdigit():
            raise SystemExit(f"{path}: line '{line.strip()}' is not a class and a count")
        wanted[words[1]] = int(words[2])
    if not wanted:
        raise SystemExit(f"{path}: no counts")
    wrong = [f"{name} {counts[name]}, expected {number}" for name, number in wanted.items() if counts[name] != number]
    for item in wrong:
        print(f"count: {item}")
    if wrong:
        print(f"ATPG CASE FAIL: {len(wrong)} of {len(wanted)} counts differ")
        sys.exit(1)
    print(f"ATPG CASE PASS: {len(wanted)} counts as expected")


if __name__ == "__main__":
    settings = arguments()
    try:
        main(settings)
    except SystemExit as stop:
        # a case that expects a stop sees its message as a failed case
        if settings.expect and isinstance(stop.code, str):
            print(f"ATPG CASE FAIL: {stop.code}")
            sys.exit(1)
        raise
