import subprocess

NODE_KINDS = {"logic": 0, "output": 1, "enable": 2, "capture": 3}


def write_model(model, shape, path):
    # nets renumbered: constants, flop states in chain order, then node outputs in node order
    order = [0, 1, 2]
    for chain in model.chains:
        order += [model.flops[flop]["state"] for flop in chain["flops"]]
    order += [node["output"] for node in model.nodes]
    number = {}
    for net in order:
        number.setdefault(net, len(number))
    for net in range(len(model.net_names)):
        number.setdefault(net, len(number))

    lines = [f"nets {len(model.net_names)}", f"covers {len(model.cover_list)}"]
    for _, on, off in model.cover_list:
        words = []
        for cubes in (on, off):
            words.append(str(len(cubes)))
            for cube in cubes:
                words.append(str(len(cube)))
                words.extend(str(index * 2 + bit) for index, bit in cube)
        lines.append(" ".join(words))

    lines.append(f"nodes {len(model.nodes)}")
    for index, node in enumerate(model.nodes):
        masked = sum(1 << slot for slot in node.get("masked", []))
        lines.append(" ".join(str(word) for word in [
            node["cover"], number[node["output"]], NODE_KINDS[node["kind"]], node["level"], masked,
            node.get("scan_enable", -1), int(index in shape.live_nodes), int(index in shape.region),
            shape.passing.get(index, -1), len(node["inputs"])] + [number[net] for net in node["inputs"]]))

    lines.append(f"sources {len(shape.sources)}")
    for net, (kind, value) in sorted(shape.sources.items()):
        lines.append(f"{number[net]} {kind} {value}")
    lines.append(f"outputs {len(shape.output_nets)}")
    lines.append(" ".join(str(number[net]) for net in shape.output_nets))

    lines.append(f"flops {len(model.flops)}")
    for flop in model.flops:
        resets = " ".join(f"{number[net]} {active} {value}" for net, active, value in flop["resets"])
        lines.append(f"{number[flop['state']]} {number[flop['next']]} {flop['node']} {number[flop['clock']]} "
                     f"{len(flop['resets'])} {resets}")

    lines.append(f"clocks {len(model.clock_parent)}")
    for net, parent in model.clock_parent.items():
        lines.append(f"{number[net]} {-1 if parent is None else number[parent]}")

    lines.append(f"chains {len(model.chains)}")
    for chain in model.chains:
        lines.append(f"{number[chain['scan_in']]} {number[chain['scan_out']]} {len(chain['flops'])} " +
                     " ".join(str(flop) for flop in chain["flops"]))

    lines.append(f"faults {len(model.faults)}")
    for fault in model.faults:
        if fault.site is None:
            lines.append(f"{fault.value} n {number[2]}")
            continue
        kind, data = fault.site
        if kind == "net":
            lines.append(f"{fault.value} n {number[data]}")
        elif kind == "pin":
            lines.append(f"{fault.value} p {len(data)} " + " ".join(f"{node} {slot}" for node, slot in data))
        elif kind == "clock":
            lines.append(f"{fault.value} c {number[data]}")
        else:
            lines.append(f"{fault.value} f {data}")
    lines.append("end")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


class Engine:
    def __init__(self, program, path, threads):
        self.process = subprocess.Popen([program, path, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1 << 20)
        line = self.process.stdout.readline()
        if not line.startswith("ready"):
            raise SystemExit(f"the fault simulator did not start: {line.strip()}")

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()

    def replies(self):
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise SystemExit(f"the fault simulator stopped (exit {self.process.wait()})")
            line = line.rstrip("\n")
            if line == "done":
                return
            yield line.split(" ")

    def sequence(self, enable, compare, scan_in, inputs, patterns, candidates, progress=None):
        # good scan outputs and a result per fault
        self.send(f"sequence {len(enable)} {enable} {compare}\n" + "\n".join(scan_in) + "\n" +
                  " ".join(map(str, inputs)) + "\n" + self.pattern_text(patterns) +
                  f"{len(candidates)} " + " ".join(map(str, candidates)) + "\n")
        scan_out = {}
        results = {}
        for words in self.replies():
            if words[0] == "scan_out":
                scan_out[int(words[1])] = words[2]
            elif words[0] == "shift":
                results[int(words[1])] = words[2]
            elif words[0] == "progress" and progress:
                progress(words)
        return scan_out, results

    def set_active(self, faults):
        self.send(f"active {len(faults)} " + " ".join(map(str, faults)) + "\n")
        for _ in self.replies():
            pass

    def reset(self):
        self.send("reset\n")
        for _ in self.replies():
            pass

    def random(self, batches, stop, seed, progress=None):
        self.send(f"random {batches} {stop} {seed}\n")
        patterns, detections = [], []
        for words in self.replies():
            if words[0] == "pattern":
                patterns.append((words[1], words[2]))
            elif words[0] == "detect":
                detections.append((int(words[1]), int(words[2])))
            elif words[0] == "batch" and progress:
                progress(words)
        return patterns, detections

    @staticmethod
    def pattern_text(patterns):
        return f"{len(patterns)}\n" + "".join(f"{state} {inputs or '-'}\n" for state, inputs in patterns)

    def simulate(self, patterns):
        # kept pattern indexes and (fault, kept number) pairs
        self.send("simulate " + self.pattern_text(patterns))
        kept, detections = [], []
        for words in self.replies():
            if words[0] == "kept":
                kept.append(int(words[1]))
            elif words[0] == "detect":
                detections.append((int(words[1]), int(words[2])))
        return kept, detections

    def observe(self, fault, pattern):
        self.send(f"observe {fault} " + self.pattern_text([pattern]))
        return [(words[0], int(words[1])) for words in self.replies()]

    def expect(self, patterns):
        self.send("expect " + self.pattern_text(patterns))
        return [(words[1], words[2]) for words in self.replies() if words[0] == "expect"]

    def close(self):
        self.send("quit\n")
        self.process.stdin.close()
        self.process.wait()

