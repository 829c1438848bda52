#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <random>
#include <string>
#include <thread>
#include <vector>

using namespace std;
typedef uint64_t Word;
static const Word ALL = ~0ull;

// dual rail: a bit set in one is a known 1, set in zero a known 0, set in neither unknown
struct Value {
    Word one, zero;
    bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Value &other) const { return !(*this == other); }
};
static const Value UNKNOWN = {0, 0};
static inline Value constant(int bit) { return bit ? Value{ALL, 0} : Value{0, ALL}; }
static inline Word differs(const Value &good, const Value &faulty) {
    return (good.one & faulty.zero) | (good.zero & faulty.one);
}
static inline Word changed(const Value &a, const Value &b) { return (a.one ^ b.one) | (a.zero ^ b.zero); }
static inline Value force(const Value &value, Word mask, int bit) {
    return bit ? Value{value.one | mask, value.zero & ~mask} : Value{value.one & ~mask, value.zero | mask};
}

enum NodeKind { LOGIC = 0, OUTPUT = 1, ENABLE = 2, CAPTURE = 3 };
enum SourceKind { SOURCE_CONSTANT, SOURCE_UNKNOWN, SOURCE_SCAN_ENABLE, SOURCE_INPUT, SOURCE_SCAN_IN };
enum FaultKind { FAULT_NET, FAULT_PIN, FAULT_CLOCK, FAULT_FLOP_CLOCK };

struct Fault {
    int value;
    int kind;
    int net;
    vector<pair<int, int>> slots;
};

struct Flop {
    int state, next, node, clock;
    vector<int> reset_net, reset_active, reset_value;
};

struct Chain {
    int scan_in, scan_out;
    vector<int> flops;
};

struct Model {
    int nets = 0;
    vector<vector<int>> covers;
    vector<int> node_passing;
    vector<int> node_cover, node_output, node_kind, node_level, node_masked, node_scan_enable, node_live, node_region;
    vector<int> input_start, input_net;
    vector<int> driver;
    vector<int> fanout_start, fanout;
    vector<char> fanout_quiet;
    vector<int> source_net, source_kind, source_value;
    vector<int> outputs;
    vector<Flop> flops;
    vector<int> clock_parent;
    vector<vector<int>> clock_flops;
    vector<int> clock_index;
    vector<Chain> chains;
    vector<Fault> faults;
    vector<char> observed;
    vector<vector<int>> reset_users;
    vector<int> next_flop;
    int levels = 0;
    int inputs = 0;
};

static Model model;
static int thread_count = 1;

static inline Value evaluate_cover(const int *program, const Value *input) {
    Value result = {0, 0};
    int cubes = *program++;
    for (int c = 0; c < cubes; c++) {
        int size = *program++;
        Word term = ALL;
        for (int i = 0; i < size; i++) {
            int literal = *program++;
            term &= (literal & 1) ? input[literal >> 1].one : input[literal >> 1].zero;
        }
        result.one |= term;
    }
    cubes = *program++;
    for (int c = 0; c < cubes; c++) {
        int size = *program++;
        Word term = ALL;
        for (int i = 0; i < size; i++) {
            int literal = *program++;
            term &= (literal & 1) ? input[literal >> 1].one : input[literal >> 1].zero;
        }
        result.zero |= term;
    }
    return result;
}

static void fail(const string &message) {
    fprintf(stderr, "engine: %s\n", message.c_str());
    exit(2);
}

static void read_model(const char *path) {
    ifstream in(path);
    if (!in)
        fail(string("can't open ") + path);
    string word;
    int count;
    in >> word >> model.nets;
    if (word != "nets")
        fail("model file does not start with nets");
    in >> word >> count;
    model.covers.resize(count);
    for (int i = 0; i < count; i++) {
        vector<int> &program = model.covers[i];
        for (int side = 0; side < 2; side++) {
            int cubes;
            in >> cubes;
            program.push_back(cubes);
            for (int c = 0; c < cubes; c++) {
                int size;
                in >> size;
                program.push_back(size);
                for (int l = 0; l < size; l++) {
                    int literal;
                    in >> literal;
                    program.push_back(literal);
                }
            }
        }
    }
    in >> word >> count;
    if (word != "nodes")
        fail("nodes record missing");
    model.driver.assign(model.nets, -1);
    for (int i = 0; i < count; i++) {
        int cover, output, kind, level, size, masked, scan_enable, live, region, passing;
        in >> cover >> output >> kind >> level >> masked >> scan_enable >> live >> region >> passing >> size;
        model.node_passing.push_back(passing);
        model.node_cover.push_back(cover);
        model.node_output.push_back(output);
        model.node_kind.push_back(kind);
        model.node_level.push_back(level);
        model.node_masked.push_back(masked);
        model.node_scan_enable.push_back(scan_enable);
        model.node_live.push_back(live);
        model.node_region.push_back(region);
        model.input_start.push_back(model.input_net.size());
        for (int k = 0; k < size; k++) {
            int net;
            in >> net;
            model.input_net.push_back(net);
        }
        model.driver[output] = i;
        model.levels = max(model.levels, level + 1);
    }
    model.input_start.push_back(model.input_net.size());
    in >> word >> count;
    if (word != "sources")
        fail("sources record missing");
    for (int i = 0; i < count; i++) {
        int net, kind, value;
        in >> net >> kind >> value;
        model.source_net.push_back(net);
        model.source_kind.push_back(kind);
        model.source_value.push_back(value);
        if (kind == SOURCE_INPUT)
            model.inputs = max(model.inputs, value + 1);
    }
    in >> word >> count;
    if (word != "outputs")
        fail("outputs record missing");
    model.outputs.resize(count);
    for (int i = 0; i < count; i++)
        in >> model.outputs[i];
    in >> word >> count;
    if (word != "flops")
        fail("flops record missing");
    model.flops.resize(count);
    for (int i = 0; i < count; i++) {
        Flop &flop = model.flops[i];
        int resets;
        in >> flop.state >> flop.next >> flop.node >> flop.clock >> resets;
        for (int r = 0; r < resets; r++) {
            int net, active, value;
            in >> net >> active >> value;
            flop.reset_net.push_back(net);
            flop.reset_active.push_back(active);
            flop.reset_value.push_back(value);
        }
    }
    in >> word >> count;
    if (word != "clocks")
        fail("clocks record missing");
    model.clock_index.assign(model.nets, -1);
    vector<int> clock_net(count);
    model.clock_parent.resize(count);
    for (int i = 0; i < count; i++) {
        int net, parent;
        in >> net >> parent;
        clock_net[i] = net;
        model.clock_index[net] = i;
        model.clock_parent[i] = parent;
    }
    model.clock_flops.resize(count);
    for (int f = 0; f < (int)model.flops.size(); f++) {
        int clock = model.clock_index[model.flops[f].clock];
        if (clock < 0)
            fail("a flop clock is not a clock net");
        while (clock >= 0) {
            model.clock_flops[clock].push_back(f);
            clock = model.clock_parent[clock] >= 0 ? model.clock_index[model.clock_parent[clock]] : -1;
        }
    }
    in >> word >> count;
    if (word != "chains")
        fail("chains record missing");
    model.chains.resize(count);
    for (int i = 0; i < count; i++) {
        int size;
        in >> model.chains[i].scan_in >> model.chains[i].scan_out >> size;
        model.chains[i].flops.resize(size);
        for (int k = 0; k < size; k++)
            in >> model.chains[i].flops[k];
    }
    in >> word >> count;
    if (word != "faults")
        fail("faults record missing");
    model.faults.resize(count);
    for (int i = 0; i < count; i++) {
        Fault &fault = model.faults[i];
        string kind;
        in >> fault.value >> kind;
        fault.net = -1;
        if (kind == "n") {
            fault.kind = FAULT_NET;
            in >> fault.net;
        } else if (kind == "p") {
            fault.kind = FAULT_PIN;
            int size;
            in >> size;
            for (int k = 0; k < size; k++) {
                int node, slot;
                in >> node >> slot;
                fault.slots.push_back({node, slot});
            }
        } else if (kind == "c") {
            fault.kind = FAULT_CLOCK;
            in >> fault.net;
        } else if (kind == "f") {
            fault.kind = FAULT_FLOP_CLOCK;
            in >> fault.net;
        } else {
            fail("unknown fault kind " + kind);
        }
    }
    in >> word;
    if (word != "end" || !in)
        fail("model file is cut short");

    // fanouts and observation points
    vector<int> counts(model.nets + 1, 0);
    int nodes = model.node_cover.size();
    for (int i = 0; i < nodes; i++)
        for (int k = model.input_start[i]; k < model.input_start[i + 1]; k++)
            counts[model.input_net[k] + 1]++;
    for (int n = 0; n < model.nets; n++)
        counts[n + 1] += counts[n];
    model.fanout_start = counts;
    model.fanout.resize(counts[model.nets]);
    vector<int> cursor(counts.begin(), counts.end() - 1);
    for (int i = 0; i < nodes; i++)
        for (int k = model.input_start[i]; k < model.input_start[i + 1]; k++) {
            int net = model.input_net[k];
            bool seen = false;
            for (int j = model.fanout_start[net]; j < cursor[net]; j++)
                if (model.fanout[j] == i)
                    seen = true;
            if (!seen)
                model.fanout[cursor[net]++] = i;
            else
                model.fanout[cursor[net]++] = -1;
        }
    // a flop that passes its scan input in shift ignores its data and state inputs while the rest agree with the good
    // machine, and any change of the rest schedules it anyway
    model.fanout_quiet.assign(model.fanout.size(), 0);
    for (int net = 0; net < model.nets; net++)
        for (int j = model.fanout_start[net]; j < model.fanout_start[net + 1]; j++) {
            int node = model.fanout[j];
            if (node < 0 || model.node_passing[node] < 0)
                continue;
            int start = model.input_start[node], size = model.input_start[node + 1] - start;
            bool quiet = true;
            for (int k = 0; k < size; k++)
                if (model.input_net[start + k] == net && !(model.node_masked[node] >> k & 1) && k != size - 1)
                    quiet = false;
            model.fanout_quiet[j] = quiet;
        }
    model.observed.assign(model.nets, 0);
    for (int net : model.outputs)
        model.observed[net] = 1;
    for (const Flop &flop : model.flops)
        model.observed[flop.next] = 1;
    model.next_flop.assign(model.nets, -1);
    for (int f = 0; f < (int)model.flops.size(); f++)
        model.next_flop[model.flops[f].next] = f;
    model.reset_users.resize(model.nets);
    for (int f = 0; f < (int)model.flops.size(); f++)
        for (int net : model.flops[f].reset_net)
            model.reset_users[net].push_back(f);
}

static inline Value evaluate_node(int node, const Value *values) {
    Value input[16];
    int start = model.input_start[node], size = model.input_start[node + 1] - start;
    for (int k = 0; k < size; k++)
        input[k] = values[model.input_net[start + k]];
    return evaluate_cover(model.covers[model.node_cover[node]].data(), input);
}

// capture mode, one pattern a bit
struct Pattern {
    vector<uint8_t> state;
    vector<uint8_t> input;
};

static void set_capture_sources(vector<Value> &values, const vector<Pattern> &patterns, int first, int count) {
    for (size_t s = 0; s < model.source_net.size(); s++) {
        int kind = model.source_kind[s], net = model.source_net[s];
        if (kind == SOURCE_CONSTANT)
            values[net] = constant(model.source_value[s]);
        else if (kind == SOURCE_SCAN_ENABLE)
            values[net] = constant(0);
        else if (kind == SOURCE_INPUT) {
            Value value = {0, 0};
            for (int p = 0; p < count; p++) {
                Word bit = 1ull << p;
                if (patterns[first + p].input[model.source_value[s]])
                    value.one |= bit;
                else
                    value.zero |= bit;
            }
            values[net] = value;
        } else
            values[net] = UNKNOWN;
    }
    for (size_t f = 0; f < model.flops.size(); f++) {
        Value value = {0, 0};
        for (int p = 0; p < count; p++) {
            Word bit = 1ull << p;
            if (patterns[first + p].state[f])
                value.one |= bit;
            else
                value.zero |= bit;
        }
        values[model.flops[f].state] = value;
    }
}

static void evaluate_all(vector<Value> &values) {
    int nodes = model.node_cover.size();
    for (int i = 0; i < nodes; i++)
        values[model.node_output[i]] = evaluate_node(i, values.data());
}

// one fault against 64 patterns
struct Scratch {
    vector<Value> faulty;
    vector<uint32_t> mark;
    vector<uint32_t> queued;
    vector<vector<int>> buckets;
    uint32_t stamp = 0;
    void prepare() {
        faulty.assign(model.nets, UNKNOWN);
        mark.assign(model.nets, 0);
        queued.assign(model.node_cover.size(), 0);
        buckets.assign(model.levels + 1, vector<int>());
    }
};

static Word propagate(const Fault &fault, const vector<Value> &good, Scratch &scratch, Word valid) {
    uint32_t stamp = ++scratch.stamp;
    Word detected = 0;
    int lowest = model.levels, highest = -1;
    auto schedule = [&](int net) {
        for (int j = model.fanout_start[net]; j < model.fanout_start[net + 1]; j++) {
            int node = model.fanout[j];
            if (node < 0 || scratch.queued[node] == stamp)
                continue;
            scratch.queued[node] = stamp;
            int level = model.node_level[node];
            scratch.buckets[level].push_back(node);
            lowest = min(lowest, level);
            highest = max(highest, level);
        }
    };
    auto settle = [&](int net, const Value &value) {
        Word difference = changed(value, good[net]) & valid;
        if (!difference)
            return;
        scratch.faulty[net] = value;
        scratch.mark[net] = stamp;
        if (model.observed[net])
            detected |= differs(good[net], value);
        schedule(net);
    };
    if (fault.kind == FAULT_NET) {
        settle(fault.net, force(good[fault.net], ALL, fault.value));
    } else if (fault.kind == FAULT_PIN) {
        for (auto &slot : fault.slots) {
            int node = slot.first;
            Value input[16];
            int start = model.input_start[node], size = model.input_start[node + 1] - start;
            for (int k = 0; k < size; k++)
                input[k] = good[model.input_net[start + k]];
            input[slot.second] = constant(fault.value);
            scratch.queued[node] = stamp;
            settle(model.node_output[node], evaluate_cover(model.covers[model.node_cover[node]].data(), input));
        }
    } else {
        return 0;
    }
    for (int level = lowest; level <= highest; level++) {
        vector<int> &bucket = scratch.buckets[level];
        for (size_t b = 0; b < bucket.size(); b++) {
            int node = bucket[b];
            Value input[16];
            int start = model.input_start[node], size = model.input_start[node + 1] - start;
            for (int k = 0; k < size; k++) {
                int net = model.input_net[start + k];
                input[k] = scratch.mark[net] == stamp ? scratch.faulty[net] : good[net];
            }
            settle(model.node_output[node], evaluate_cover(model.covers[model.node_cover[node]].data(), input));
        }
        bucket.clear();
    }
    return detected & valid;
}

static vector<Scratch> scratches;

// first detecting pattern of each active fault
static void simulate_batch(const vector<Value> &good, const vector<int> &active, Word valid, vector<int> &first) {
    first.assign(active.size(), -1);
    atomic<size_t> next(0);
    auto work = [&](int thread) {
        Scratch &scratch = scratches[thread];
        while (true) {
            size_t start = next.fetch_add(256);
            if (start >= active.size())
                break;
            size_t end = min(active.size(), start + 256);
            for (size_t i = start; i < end; i++) {
                Word detected = propagate(model.faults[active[i]], good, scratch, valid);
                if (detected)
                    first[i] = __builtin_ctzll(detected);
            }
        }
    };
    vector<thread> threads;
    for (int t = 1; t < thread_count; t++)
        threads.emplace_back(work, t);
    work(0);
    for (auto &t : threads)
        t.join();
}

static vector<int> active_faults;
static vector<Pattern> kept_patterns;

static void emit_pattern(const Pattern &pattern) {
    string text = "pattern ";
    for (uint8_t bit : pattern.state)
        text += bit ? '1' : '0';
    text += ' ';
    for (uint8_t bit : pattern.input)
        text += bit ? '1' : '0';
    printf("%s\n", text.c_str());
}

// fault dropping
static int grade(vector<Pattern> &patterns, bool report_all) {
    vector<Value> good(model.nets);
    int found = 0;
    for (size_t first = 0; first < patterns.size(); first += 64) {
        int count = min<size_t>(64, patterns.size() - first);
        Word valid = count == 64 ? ALL : ((1ull << count) - 1);
        set_capture_sources(good, patterns, first, count);
        evaluate_all(good);
        vector<int> detecting;
        simulate_batch(good, active_faults, valid, detecting);
        vector<int> index(64, -1);
        vector<int> remaining;
        for (size_t i = 0; i < active_faults.size(); i++) {
            int p = detecting[i];
            if (p < 0) {
                remaining.push_back(active_faults[i]);
                continue;
            }
            if (index[p] < 0) {
                index[p] = kept_patterns.size();
                kept_patterns.push_back(patterns[first + p]);
                if (report_all)
                    printf("kept %zu\n", first + p);
                else
                    emit_pattern(patterns[first + p]);
            }
            printf("detect %d %d\n", active_faults[i], index[p]);
            found++;
        }
        active_faults.swap(remaining);
    }
    return found;
}

static void random_patterns(int batches, int stop, unsigned seed) {
    mt19937_64 random(seed);
    for (int b = 0; b < batches && !active_faults.empty(); b++) {
        vector<Pattern> patterns(64);
        for (Pattern &pattern : patterns) {
            pattern.state.resize(model.flops.size());
            pattern.input.resize(model.inputs);
        }
        for (size_t f = 0; f < model.flops.size(); f++) {
            Word bits = random();
            for (int p = 0; p < 64; p++)
                patterns[p].state[f] = bits >> p & 1;
        }
        for (int i = 0; i < model.inputs; i++) {
            Word bits = random();
            for (int p = 0; p < 64; p++)
                patterns[p].input[i] = bits >> p & 1;
        }
        int found = grade(patterns, false);
        printf("batch %d %d %zu\n", b, found, active_faults.size());
        fflush(stdout);
        if (found < stop)
            break;
    }
}

// expected responses
static void expect(const vector<Pattern> &patterns) {
    vector<Value> good(model.nets);
    for (size_t first = 0; first < patterns.size(); first += 64) {
        int count = min<size_t>(64, patterns.size() - first);
        set_capture_sources(good, patterns, first, count);
        evaluate_all(good);
        for (int p = 0; p < count; p++) {
            Word bit = 1ull << p;
            auto letter = [&](int net) { return good[net].one & bit ? '1' : good[net].zero & bit ? '0' : 'X'; };
            string outputs, captured;
            for (int net : model.outputs)
                outputs += letter(net);
            for (const Flop &flop : model.flops)
                captured += letter(flop.next);
            printf("expect %s %s\n", outputs.empty() ? "-" : outputs.c_str(), captured.c_str());
        }
    }
}

// shift mode
struct Trace {
    int cycles = 0;
    int words = 0;
    vector<Word> one, zero;
    inline Value get(int cycle, int net) const {
        size_t index = (size_t)cycle * words + (net >> 6);
        Word bit = 1ull << (net & 63);
        return Value{one[index] & bit ? ALL : 0, zero[index] & bit ? ALL : 0};
    }
};
static Trace trace;
// a sequence: per cycle the scan enable, the scan inputs, the functional inputs (a pattern or unknown) and
// whether the scan outputs are compared
static vector<string> chain_bits;
static string sequence_enable, sequence_compare;
static vector<int> sequence_input;
static vector<Pattern> sequence_patterns;

static void set_shift_sources(vector<Value> &values, int cycle) {
    int pattern = sequence_input[cycle];
    for (size_t s = 0; s < model.source_net.size(); s++) {
        int kind = model.source_kind[s], net = model.source_net[s];
        if (kind == SOURCE_CONSTANT)
            values[net] = constant(model.source_value[s]);
        else if (kind == SOURCE_SCAN_ENABLE)
            values[net] = constant(sequence_enable[cycle] == '1');
        else if (kind == SOURCE_SCAN_IN) {
            char bit = chain_bits[model.source_value[s]][cycle];
            values[net] = bit == '1' ? constant(1) : bit == '0' ? constant(0) : UNKNOWN;
        } else if (kind == SOURCE_INPUT && pattern >= 0)
            values[net] = constant(sequence_patterns[pattern].input[model.source_value[s]]);
        else
            values[net] = UNKNOWN;
    }
}

static Value apply_resets(const Flop &flop, Value state, const Value *values) {
    for (size_t r = 0; r < flop.reset_net.size(); r++) {
        Value level = values[flop.reset_net[r]];
        Word active = flop.reset_active[r] ? level.one : level.zero;
        Word unknown = ~(level.one | level.zero);
        Value target = constant(flop.reset_value[r]);
        state = {(state.one & ~active) | (target.one & active), (state.zero & ~active) | (target.zero & active)};
        Word disagree = unknown & ~(flop.reset_value[r] ? state.one : state.zero);
        state.one &= ~disagree;
        state.zero &= ~disagree;
    }
    return state;
}

static void good_trace(int cycles) {
    trace.cycles = cycles;
    trace.words = (model.nets + 63) / 64;
    trace.one.assign((size_t)cycles * trace.words, 0);
    trace.zero.assign((size_t)cycles * trace.words, 0);
    vector<Value> values(model.nets, UNKNOWN);
    vector<Value> state(model.flops.size(), UNKNOWN);
    for (int t = 0; t < cycles; t++) {
        set_shift_sources(values, t);
        for (int round = 0; round < 4; round++) {
            for (size_t f = 0; f < model.flops.size(); f++)
                values[model.flops[f].state] = state[f];
            evaluate_all(values);
            bool moved = false;
            for (size_t f = 0; f < model.flops.size(); f++) {
                if (model.flops[f].reset_net.empty())
                    continue;
                Value settled = apply_resets(model.flops[f], state[f], values.data());
                if (settled != state[f]) {
                    state[f] = settled;
                    moved = true;
                }
            }
            if (!moved)
                break;
        }
        size_t base = (size_t)t * trace.words;
        for (int n = 0; n < model.nets; n++) {
            Word bit = 1ull << (n & 63);
            if (values[n].one & 1)
                trace.one[base + (n >> 6)] |= bit;
            if (values[n].zero & 1)
                trace.zero[base + (n >> 6)] |= bit;
        }
        for (size_t f = 0; f < model.flops.size(); f++)
            state[f] = values[model.flops[f].next];
    }
}

struct ShiftScratch {
    vector<Value> faulty;
    vector<uint32_t> mark, queued, live, flop_mark, reached;
    vector<vector<int>> buckets;
    vector<Value> flop_state;
    vector<Word> stuck;
    uint32_t stamp = 0, group = 0, reach_stamp = 0;
    vector<vector<pair<int, pair<Word, int>>>> node_forces;
    vector<pair<Word, int>> output_force;
    vector<uint32_t> force_group;
    void prepare() {
        int nodes = model.node_cover.size();
        faulty.assign(model.nets, UNKNOWN);
        mark.assign(model.nets, 0);
        reached.assign(model.nets, 0);
        queued.assign(nodes, 0);
        live.assign(nodes, 0);
        force_group.assign(nodes, 0);
        node_forces.assign(nodes, {});
        output_force.assign(nodes, {0, 0});
        flop_mark.assign(model.flops.size(), 0);
        flop_state.assign(model.flops.size(), UNKNOWN);
        stuck.assign(model.flops.size(), 0);
        buckets.assign(model.levels + 1, vector<int>());
    }
};

static vector<ShiftScratch> shift_scratches;

// result per fault: 'D' detected at a scan output, 'E' changed the shift without a known difference there, 'N' no change
static void shift_group(const vector<int> &group, ShiftScratch &s, vector<char> &result) {
    int cycles = trace.cycles;
    uint32_t group_stamp = ++s.group;
    int nodes = model.node_cover.size();
    Word members = group.size() == 64 ? ALL : ((1ull << group.size()) - 1);
    vector<int> forced_nodes;
    vector<int> stuck_flops;

    // live nodes
    uint32_t reach = ++s.reach_stamp;
    vector<int> pending;
    vector<int> enable_hit;
    for (size_t i = 0; i < group.size(); i++) {
        const Fault &fault = model.faults[group[i]];
        Word bit = 1ull << i;
        if (fault.kind == FAULT_NET) {
            int node = model.driver[fault.net];
            if (node < 0)
                continue;
            if (s.force_group[node] != group_stamp) {
                s.force_group[node] = group_stamp;
                s.node_forces[node].clear();
                s.output_force[node] = {0, 0};
                forced_nodes.push_back(node);
            }
            if (fault.value)
                s.output_force[node].first |= bit, s.output_force[node].second |= bit;
            else
                s.output_force[node].first |= bit;
            if (model.node_region[node] && s.reached[fault.net] != reach) {
                s.reached[fault.net] = reach;
                pending.push_back(fault.net);
            }
        } else if (fault.kind == FAULT_PIN) {
            for (auto &slot : fault.slots) {
                int node = slot.first;
                if (s.force_group[node] != group_stamp) {
                    s.force_group[node] = group_stamp;
                    s.node_forces[node].clear();
                    s.output_force[node] = {0, 0};
                    forced_nodes.push_back(node);
                }
                s.node_forces[node].push_back({slot.second, {bit, fault.value}});
                if (slot.second == model.node_scan_enable[node])
                    enable_hit.push_back(node);
                if (model.node_region[node]) {
                    int net = model.node_output[node];
                    if (s.reached[net] != reach) {
                        s.reached[net] = reach;
                        pending.push_back(net);
                    }
                }
            }
        } else {
            const vector<int> &flops = fault.kind == FAULT_CLOCK ? model.clock_flops[model.clock_index[fault.net]]
                                                                 : vector<int>{fault.net};
            for (int f : flops) {
                if (s.flop_mark[f] != group_stamp) {
                    s.flop_mark[f] = group_stamp;
                    s.stuck[f] = 0;
                    stuck_flops.push_back(f);
                }
                s.stuck[f] |= bit;
            }
        }
    }
    while (!pending.empty()) {
        int net = pending.back();
        pending.pop_back();
        for (int j = model.fanout_start[net]; j < model.fanout_start[net + 1]; j++) {
            int node = model.fanout[j];
            if (node < 0)
                continue;
            int start = model.input_start[node];
            if (model.node_scan_enable[node] >= 0 && model.input_net[start + model.node_scan_enable[node]] == net)
                enable_hit.push_back(node);
            if (!model.node_region[node])
                continue;
            int output = model.node_output[node];
            if (s.reached[output] != reach) {
                s.reached[output] = reach;
                pending.push_back(output);
            }
        }
    }
    for (int i = 0; i < nodes; i++)
        s.live[i] = model.node_live[i] ? group_stamp : 0;
    vector<int> stack;
    for (int node : enable_hit) {
        int start = model.input_start[node], size = model.input_start[node + 1] - start;
        for (int k = 0; k < size; k++)
            if (model.node_masked[node] >> k & 1)
                stack.push_back(model.input_net[start + k]);
    }
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int node = model.driver[net];
        if (node < 0 || s.live[node] == group_stamp)
            continue;
        s.live[node] = group_stamp;
        for (int k = model.input_start[node]; k < model.input_start[node + 1]; k++)
            stack.push_back(model.input_net[k]);
    }

    // cycles, keeping only the nets that differ from the good trace
    vector<int> diff_flops, next_diff, moved_next;
    vector<uint32_t> in_diff(model.flops.size(), 0);
    uint32_t diff_stamp = 1;
    Word detected = 0, effect = 0;
    vector<Word> unknown_at_zero(model.chains.size(), 0), unknown_at_one(model.chains.size(), 0);
    // with a clock fault the only unknowns are power-up states of flops that no longer shift, so an unknown scan
    // output is one constant over the compared cycles and fails wherever the expected bits hold both values
    Word clock_faults = 0;
    bool shift_only = sequence_enable.find('0') == string::npos;
    for (size_t i = 0; i < group.size() && shift_only; i++) {
        int kind = model.faults[group[i]].kind;
        if (kind == FAULT_CLOCK || kind == FAULT_FLOP_CLOCK)
            clock_faults |= 1ull << i;
    }

    Word alive = members;
    for (int t = 0; t < cycles && alive; t++) {
        uint32_t stamp = ++s.stamp;
        bool capture = sequence_enable[t] == '0';
        int lowest = model.levels, highest = -1;
        auto value_of = [&](int net) { return s.mark[net] == stamp ? s.faulty[net] : trace.get(t, net); };
        auto schedule = [&](int net) {
            for (int j = model.fanout_start[net]; j < model.fanout_start[net + 1]; j++) {
                int node = model.fanout[j];
                if (node < 0 || s.queued[node] == stamp ||
                    (!capture && (model.fanout_quiet[j] || s.live[node] != group_stamp)))
                    continue;
                s.queued[node] = stamp;
                int level = model.node_level[node];
                s.buckets[level].push_back(node);
                lowest = min(lowest, level);
                highest = max(highest, level);
            }
        };
        vector<int> reset_check;
        auto set_net = [&](int net, const Value &value) {
            Value current = value_of(net);
            if (value == current)
                return;
            Value good = trace.get(t, net);
            s.faulty[net] = value;
            s.mark[net] = stamp;
            if (value == good)
                s.mark[net] = 0;
            for (int f : model.reset_users[net])
                reset_check.push_back(f);
            if (model.next_flop[net] >= 0)
                moved_next.push_back(model.next_flop[net]);
            schedule(net);
        };
        auto run = [&]() {
            for (int level = lowest; level <= highest; level++) {
                vector<int> &bucket = s.buckets[level];
                for (size_t b = 0; b < bucket.size(); b++) {
                    int node = bucket[b];
                    s.queued[node] = 0;
                    Value input[16];
                    int start = model.input_start[node], size = model.input_start[node + 1] - start;
                    for (int k = 0; k < size; k++)
                        input[k] = value_of(model.input_net[start + k]);
                    bool forced = s.force_group[node] == group_stamp;

                    // plain shift
                    int passing = model.node_passing[node];
                    if (passing >= 0 && !forced && !capture) {
                        bool plain = true;
                        int masked = model.node_masked[node];
                        for (int k = 0; k < size - 1 && plain; k++)
                            if (k != passing && !(masked >> k & 1) && s.mark[model.input_net[start + k]] == stamp)
                                plain = false;
                        if (plain) {
                            set_net(model.node_output[node], input[passing]);
                            continue;
                        }
                    }
                    if (forced)
                        for (auto &item : s.node_forces[node])
                            input[item.first] = force(input[item.first], item.second.first & alive, item.second.second);
                    Value output = evaluate_cover(model.covers[model.node_cover[node]].data(), input);
                    if (forced && s.output_force[node].first) {
                        Word mask = s.output_force[node].first & alive, ones = s.output_force[node].second;
                        output = force(output, mask & ones, 1);
                        output = force(output, mask & ~ones, 0);
                    }
                    set_net(model.node_output[node], output);
                }
                bucket.clear();
            }
            lowest = model.levels;
            highest = -1;
        };

        // machines already detected fall back to the good values, so that their differences die out
        for (int f : diff_flops) {
            Value good = trace.get(t, model.flops[f].state), faulty = s.flop_state[f];
            s.flop_state[f] = {(faulty.one & alive) | (good.one & ~alive), (faulty.zero & alive) | (good.zero & ~alive)};
            set_net(model.flops[f].state, s.flop_state[f]);
        }
        for (int node : forced_nodes) {
            if ((!capture && s.live[node] != group_stamp) || s.queued[node] == stamp)
                continue;
            s.queued[node] = stamp;
            int level = model.node_level[node];
            s.buckets[level].push_back(node);
            lowest = min(lowest, level);
            highest = max(highest, level);
        }
        run();

        // asynchronous clear and preset settle before the strobe
        for (int round = 0; round < 4 && !reset_check.empty(); round++) {
            vector<int> check;
            check.swap(reset_check);
            for (int f : diff_flops)
                if (!model.flops[f].reset_net.empty())
                    check.push_back(f);
            bool moved = false;
            for (int f : check) {
                const Flop &flop = model.flops[f];
                Value current = value_of(flop.state);
                Value settled = current;
                for (size_t r = 0; r < flop.reset_net.size(); r++) {
                    Value level = value_of(flop.reset_net[r]);
                    Word active = flop.reset_active[r] ? level.one : level.zero;
                    Word unknown = ~(level.one | level.zero);
                    Value target = constant(flop.reset_value[r]);
                    settled = {(settled.one & ~active) | (target.one & active),
                               (settled.zero & ~active) | (target.zero & active)};
                    Word disagree = unknown & ~(flop.reset_value[r] ? settled.one : settled.zero);
                    settled.one &= ~disagree;
                    settled.zero &= ~disagree;
                }
                if (settled != current) {
                    moved = true;
                    if (in_diff[f] != diff_stamp) {
                        in_diff[f] = diff_stamp;
                        diff_flops.push_back(f);
                    }
                    s.flop_state[f] = settled;
                    set_net(flop.state, settled);
                }
            }
            if (!moved)
                break;
            run();
        }

        // strobe
        for (size_t c = 0; c < model.chains.size(); c++) {
            int net = model.chains[c].scan_out;
            if (s.mark[net] != stamp)
                continue;
            Value good = trace.get(t, net), faulty = s.faulty[net];
            effect |= changed(good, faulty);
            if (sequence_compare[t] == '1') {
                detected |= differs(good, faulty);
                Word unknown = ~(faulty.one | faulty.zero);
                unknown_at_zero[c] |= unknown & good.zero;
                unknown_at_one[c] |= unknown & good.one;
                detected |= clock_faults & unknown_at_zero[c] & unknown_at_one[c];
            }
        }

        alive = members & ~detected;

        // clock edge
        uint32_t next_stamp = diff_stamp + 1;
        next_diff.clear();
        auto edge = [&](int f) {
            if (in_diff[f] == next_stamp)
                return;
            const Flop &flop = model.flops[f];
            Value current = value_of(flop.state);
            Value next = value_of(flop.next);
            if (s.flop_mark[f] == group_stamp && s.stuck[f]) {
                Word mask = s.stuck[f] & alive;
                next = {(next.one & ~mask) | (current.one & mask), (next.zero & ~mask) | (current.zero & mask)};
            }
            Value good = t + 1 < cycles ? trace.get(t + 1, flop.state) : trace.get(t, flop.next);
            Word difference = changed(next, good);
            if (difference) {
                effect |= difference;
                in_diff[f] = next_stamp;
                next_diff.push_back(f);
                s.flop_state[f] = next;
            }
        };
        for (int f : diff_flops)
            edge(f);
        for (int f : stuck_flops)
            edge(f);
        for (int f : moved_next)
            edge(f);
        moved_next.clear();
        diff_stamp = next_stamp;
        diff_flops.swap(next_diff);
    }
    for (size_t i = 0; i < group.size(); i++) {
        Word bit = 1ull << i;
        result[i] = detected & bit ? 'D' : effect & bit ? 'E' : 'N';
    }
}

static void shift_faults(int cycles, const vector<int> &candidates) {
    good_trace(cycles);
    for (size_t c = 0; c < model.chains.size(); c++) {
        string text;
        for (int t = 0; t < cycles; t++) {
            Value value = trace.get(t, model.chains[c].scan_out);
            text += value.one & 1 ? '1' : value.zero & 1 ? '0' : 'X';
        }
        printf("scan_out %zu %s\n", c, text.c_str());
    }
    fflush(stdout);
    if (shift_scratches.empty()) {
        shift_scratches.resize(thread_count);
        for (ShiftScratch &scratch : shift_scratches)
            scratch.prepare();
    }
    vector<char> result(candidates.size(), 'N');
    size_t groups = (candidates.size() + 63) / 64;
    atomic<size_t> next(0);
    auto work = [&](int thread) {
        vector<char> local(64);
        while (true) {
            size_t g = next.fetch_add(1);
            if (g >= groups)
                break;
            vector<int> group(candidates.begin() + g * 64, candidates.begin() + min(candidates.size(), g * 64 + 64));
            shift_group(group, shift_scratches[thread], local);
            for (size_t i = 0; i < group.size(); i++)
                result[g * 64 + i] = local[i];
            if (g % 50 == 0) {
                printf("progress %zu %zu\n", g, groups);
                fflush(stdout);
            }
        }
    };
    vector<thread> threads;
    for (int t = 1; t < thread_count; t++)
        threads.emplace_back(work, t);
    work(0);
    for (auto &t : threads)
        t.join();
    for (size_t i = 0; i < candidates.size(); i++)
        printf("shift %d %c\n", candidates[i], result[i]);
    trace.one.clear();
    trace.one.shrink_to_fit();
    trace.zero.clear();
    trace.zero.shrink_to_fit();
}

// where one fault shows under one pattern
static void observe(int number, const vector<Pattern> &patterns) {
    vector<Value> good(model.nets);
    set_capture_sources(good, patterns, 0, 1);
    evaluate_all(good);
    Scratch &scratch = scratches[0];
    propagate(model.faults[number], good, scratch, 1);
    auto shows = [&](int net) {
        return scratch.mark[net] == scratch.stamp && (differs(good[net], scratch.faulty[net]) & 1);
    };
    for (size_t i = 0; i < model.outputs.size(); i++)
        if (shows(model.outputs[i]))
            printf("output %zu\n", i);
    for (size_t f = 0; f < model.flops.size(); f++)
        if (shows(model.flops[f].next))
            printf("flop %zu\n", f);
}

static vector<int> read_list() {
    size_t count;
    cin >> count;
    vector<int> list(count);
    for (size_t i = 0; i < count; i++)
        cin >> list[i];
    return list;
}

static vector<Pattern> read_patterns() {
    size_t count;
    cin >> count;
    vector<Pattern> patterns(count);
    for (Pattern &pattern : patterns) {
        string state, input;
        cin >> state >> input;
        if (state.size() != model.flops.size() || (input != "-" && (int)input.size() != model.inputs))
            fail("a pattern has the wrong number of bits");
        for (char bit : state)
            pattern.state.push_back(bit == '1');
        if (input != "-")
            for (char bit : input)
                pattern.input.push_back(bit == '1');
    }
    return patterns;
}

int main(int argc, char **argv) {
    if (argc < 2)
        fail("usage: engine MODEL [THREADS]");
    if (argc > 2)
        thread_count = max(1, min(4, atoi(argv[2])));
    read_model(argv[1]);
    scratches.resize(thread_count);
    for (Scratch &scratch : scratches)
        scratch.prepare();
    printf("ready %d %zu %zu\n", model.nets, model.node_cover.size(), model.faults.size());
    fflush(stdout);
    string command;
    while (cin >> command) {
        if (command == "sequence") {
            int cycles;
            cin >> cycles >> sequence_enable >> sequence_compare;
            chain_bits.assign(model.chains.size(), "");
            for (size_t c = 0; c < model.chains.size(); c++)
                cin >> chain_bits[c];
            sequence_input.resize(cycles);
            for (int t = 0; t < cycles; t++)
                cin >> sequence_input[t];
            sequence_patterns = read_patterns();
            for (size_t c = 0; c < model.chains.size(); c++)
                if ((int)chain_bits[c].size() != cycles)
                    fail("scan input bits of the wrong length");
            if ((int)sequence_enable.size() != cycles || (int)sequence_compare.size() != cycles)
                fail("a sequence of the wrong length");
            shift_faults(cycles, read_list());
        } else if (command == "active") {
            active_faults = read_list();
        } else if (command == "reset") {
            kept_patterns.clear();
        } else if (command == "random") {
            int batches, stop;
            unsigned seed;
            cin >> batches >> stop >> seed;
            random_patterns(batches, stop, seed);
        } else if (command == "simulate") {
            vector<Pattern> patterns = read_patterns();
            grade(patterns, true);
        } else if (command == "observe") {
            int number;
            cin >> number;
            observe(number, read_patterns());
        } else if (command == "expect") {
            expect(read_patterns());
        } else if (command == "quit") {
            break;
        } else {
            fail("unknown command " + command);
        }
        printf("done\n");
        fflush(stdout);
    }
    return 0;
}
