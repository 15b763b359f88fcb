#!/usr/bin/env python3
"""Generate the tile microprogram, check it and write the ROM and its table."""

import argparse
import random
import sys
from pathlib import Path

# TIMING
PIPE_LATENCY = 4        # issue to bypass read
LOAD_LATENCY = 7        # issue to first readable cycle
ITER_LATENCY = 18       # port 5 read to readable result
ENTRIES = 24
CHILDREN = 8
PROGRAM_LIMIT = 256

# OPERAND CODES
BYPASS_MUL = 24
BYPASS_ADD = 25
MUL_CONSTANTS = {"three": 26, "inv_theta": 27, "cell": 28}
ADD_CONSTANTS = {"gx": 26, "gy": 27, "gz": 28, "zero": 29}

# PORT 5 KINDS
READ_LOW = 0
READ_HIGH = 1
READ_RECIP = 2
READ_SQRT = 3

# MICROWORD FIELDS, LEAST SIGNIFICANT FIRST
FIELDS = [
    ("mul_valid", 1, "multiply issues"),
    ("mul_child", 4, "bit 3 set for an op of child [2:0], squashed when that child is absent"),
    ("mul_a", 5, "operand code"),
    ("mul_b", 5, "operand code"),
    ("mul_dst", 5, "destination entry"),
    ("add_valid", 1, "add issues"),
    ("add_child", 4, "as mul_child"),
    ("add_a", 5, "operand code"),
    ("add_b", 5, "operand code"),
    ("add_negate", 1, "subtract b"),
    ("add_dst", 5, "destination entry"),
    ("req_valid", 1, "memory request issues"),
    ("req_write", 1, "store (else load)"),
    ("req_word", 3, "record word"),
    ("req_child", 3, "child of a load, squashed when absent"),
    ("req_pair", 4, "destination pair of a load"),
    ("read_valid", 1, "port 5 read"),
    ("read_kind", 2, "0 store low half, 1 store high half, 2 reciprocal, 3 square root"),
    ("read_addr", 5, "entry read"),
    ("read_dst", 5, "destination entry of the iterative result"),
    ("wait_iter", 1, "an op reads an iterative result"),
    ("take_radius", 1, "load ret_radius from the port 5 register"),
    ("end", 1, "last word of the program"),
]
WORD_WIDTH = sum(width for _, width, _ in FIELDS)

CONSTANT_NAMES = {"three": "3.0", "inv_theta": "inv_theta", "cell": "cell",
                  "gx": "gx", "gy": "gy", "gz": "gz", "zero": "+0"}


# OPERATION GRAPH

class Value:
    def __init__(self, name, producer, chain=None):
        self.name = name
        self.producer = producer
        self.chain = chain
        self.consumers = []
        self.entry = None


class Chain:
    def __init__(self, name):
        self.name = name
        self.last = None
        self.entry = None
        self.started = False
        self.values = []


class Op:
    def __init__(self, unit, name, child, sources, negate=False):
        self.unit = unit        # mul, add, load, recip, sqrt, store, radius
        self.name = name
        self.child = child
        self.sources = sources  # Value or constant name
        self.negate = negate
        self.results = []
        self.word = None
        self.particle = False
        self.hints = []         # (op, distance): issue no earlier than op + distance
        self.rank = 0           # list priority, lower first
        self.stream = None


class Program:
    def __init__(self, leaf):
        self.leaf = leaf
        self.ops = []
        self.stream = "moments"

    def add_op(self, op):
        op.rank = len(self.ops)
        op.stream = self.stream
        self.ops.append(op)
        for source in op.sources:
            if isinstance(source, Value) and op not in source.consumers:
                source.consumers.append(op)
        return op

    def pipe(self, unit, name, a, b, child=None, negate=False, chain=None):
        op = self.add_op(Op(unit, name, child, [a, b], negate))
        op.results = [Value(name, op, chain)]
        return op.results[0]

    def mul(self, name, a, b, child=None):
        return self.pipe("mul", name, a, b, child)

    def add(self, name, a, b, child=None):
        return self.pipe("add", name, a, b, child)

    def sub(self, name, a, b, child=None):
        return self.pipe("add", name, a, b, child, negate=True)

    def accumulate(self, chain, term, child):
        previous = chain.last if chain.last is not None else "zero"
        chain.last = self.pipe("add", f"{chain.name}.{child}", previous, term, child, chain=chain)
        chain.values.append(chain.last)

    def load(self, child, word, names):
        op = self.add_op(Op("load", f"ld{word}.{child}", child, []))
        op.word = word
        op.particle = len(names) == 4
        op.results = [Value(name, op) for name in names]
        return op.results

    def iterative(self, unit, name, source):
        op = self.add_op(Op(unit, name, None, [source]))
        op.results = [Value(name, op)]
        return op.results[0]

    def store(self, word, low, high):
        op = self.add_op(Op("store", f"st{word}", None, [low, high]))
        op.word = word

    def radius(self, value):
        self.add_op(Op("radius", "radius", None, [value]))


def build(leaf):
    """Operation list of the node computation in the reference model's order.

    The list order is the scheduler's priority. Mass and first moments come before the
    quadrupole sums so that the reciprocal overlaps them.
    """
    program = Program(leaf)
    mass = Chain("M")
    moments = [Chain(f"S{axis}") for axis in "xyz"]
    quads = [Chain(f"Q{k}") for k in range(6)]

    # PASS 1, MASS AND FIRST MOMENTS
    for c in range(CHILDREN):
        if leaf:
            m, x, y, z = program.load(c, 0, [f"m{c}", f"x{c}", f"y{c}", f"z{c}"])
        else:
            m, x = program.load(c, 0, [f"m{c}", f"x{c}"])
            y, z = program.load(c, 1, [f"y{c}", f"z{c}"])
        program.accumulate(mass, m, c)
        mass.last.producer.rank = -CHILDREN + c
        for axis, chain, position in zip("xyz", moments, (x, y, z)):
            program.accumulate(chain, program.mul(f"p{axis}{c}", m, position, c), c)

    # PASS 1, QUADRUPOLE SUMS
    program.stream = "quadrupole"
    if not leaf:
        for c in range(CHILDREN):
            q = []
            for word in (2, 3, 4):
                k = 2 * (word - 2)
                q += program.load(c, word, [f"q{k}.{c}", f"q{k + 1}.{c}"])
            for k in range(6):
                program.accumulate(quads[k], q[k], c)

    # CENTER OF MASS
    program.stream = "center"
    inverse = program.iterative("recip", "inv", mass.last)
    inverse.producer.rank = -CHILDREN - 1
    center = [program.mul(f"c{axis}", moments[i].last, inverse) for i, axis in enumerate("xyz")]
    program.store(0, mass.last, center[0])
    program.store(1, center[1], center[2])

    # OPENING RADIUS
    e = [program.sub(f"e{axis}", center[i], f"g{axis}") for i, axis in enumerate("xyz")]
    squares = [program.mul(f"e{axis}2", e[i], e[i]) for i, axis in enumerate("xyz")]
    partial = program.add("ee", squares[0], squares[1])
    distance2 = program.add("dd", partial, squares[2])
    distance = program.iterative("sqrt", "dist", distance2)
    scaled = program.mul("ct", "cell", "inv_theta")
    scaled.producer.hints.append((distance.producer, ITER_LATENCY - PIPE_LATENCY))
    radius = program.add("rad", scaled, distance)
    program.radius(radius)

    # PASS 2
    program.stream = "shift"
    for c in range(CHILDREN):
        if leaf:
            m, x, y, z = program.load(c, 0, [f"m{c}'", f"x{c}'", f"y{c}'", f"z{c}'"])
        else:
            m, x = program.load(c, 0, [f"m{c}'", f"x{c}'"])
            y, z = program.load(c, 1, [f"y{c}'", f"z{c}'"])
        d = [program.sub(f"d{axis}{c}", position, center[i], c)
             for i, (axis, position) in enumerate(zip("xyz", (x, y, z)))]
        s = [program.mul(f"s{axis}{c}", d[i], d[i], c) for i, axis in enumerate("xyz")]
        partial = program.add(f"rr{c}", s[0], s[1], c)
        r2 = program.add(f"r2.{c}", partial, s[2], c)
        mr2 = program.mul(f"mr{c}", m, r2, c)
        m3 = program.mul(f"m3.{c}", m, "three", c)
        a = [program.mul(f"a{axis}{c}", m3, d[i], c) for i, axis in enumerate("xyz")]
        products = {}
        for k, (i, j) in enumerate([(0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)]):
            products[k] = program.mul(f"t{k}.{c}", a[i], d[j], c)
            if k < 3:
                products[k].producer.hints.append((mr2.producer, 0))
        for k in range(6):
            term = products[k]
            if k < 3:
                term = program.sub(f"u{k}.{c}", term, mr2, c)
            program.accumulate(quads[k], term, c)

    # RECORD
    program.stream = "record"
    for word in (2, 3, 4):
        k = 2 * (word - 2)
        program.store(word, quads[k].last, quads[k + 1].last)
    return program


# SCHEDULER
#
# Pass 2 is software pipelined: the ops of one child follow a fixed template, and child c
# starts c periods after child 0. Everything else is list scheduled around those slots, in the
# order of the operation list, with the entries that pass 2 will need held back. The template
# may leave the quadrupole accumulations free, and the list scheduler then fits them in.

def bypass_allowed(producer, consumer):
    """A squashed producer may only feed a consumer that is squashed too."""
    if producer.child is None:
        return True
    return consumer.child is not None and consumer.child >= producer.child


def latency(producer, value):
    if producer.unit in ("mul", "add"):
        return PIPE_LATENCY
    if producer.unit == "load":
        return LOAD_LATENCY + producer.results.index(value) // 2
    return ITER_LATENCY


def resource(op):
    return {"mul": "mul", "add": "add", "load": "req"}[op.unit]


def fixed(op, knobs):
    """Pass 2 ops have fixed slots, the accumulations only when the knob says so."""
    accumulation = bool(op.results) and op.results[0].chain is not None
    return op.stream == "shift" and (knobs["fixed_accumulation"] or not accumulation)


def holds_from(op, t):
    """First cycle in which a result owns its entry."""
    return t + PIPE_LATENCY if op.unit in ("mul", "add") else t


def template(program, period, rng, rounds=20, moves=300):
    """Offsets of one child's pass 2 ops, modulo scheduled for the fewest live entries."""
    ops = [op for op in program.ops if op.stream == "shift" and op.child == 0]
    inside = set(ops)
    sources = {op: [(s.producer, s) for s in op.sources if isinstance(s, Value) and s.producer in inside]
               for op in ops}
    readers = {op: [] for op in ops}
    for op in ops:
        for producer, value in sources[op]:
            readers[producer].append((op, value))

    height = {}
    for op in reversed(ops):
        height[op] = max([latency(op, v) + height[c] for c, v in readers[op]] + [0])

    def cost(offset):
        live = [0] * period
        for op in ops:
            for value in op.results:
                if value.chain is not None:
                    continue
                begin = holds_from(op, offset[op])
                end = max([offset[c] for c, v in readers[op] if v is value] + [begin])
                for t in range(begin, end + 1):
                    live[t % period] += 1
        return max(live) * 1000 + sum(live) * 10 + max(offset.values()) - min(offset.values())

    def feasible(op, t, offset, used):
        if (resource(op), t % period) in used and offset[op] % period != t % period:
            return False
        if any(t < offset[p] + latency(p, v) for p, v in sources[op]):
            return False
        return all(offset[c] >= t + latency(op, v) for c, v in readers[op])

    best = None
    for _ in range(rounds):
        # randomized list schedule by height
        priority = {op: height[op] + rng.random() * 12 for op in ops}
        offset, used = {}, set()
        remaining = list(ops)
        while remaining:
            op = max((o for o in remaining if all(p in offset for p, _ in sources[o])),
                     key=lambda o: priority[o])
            t = max([offset[p] + latency(p, v) for p, v in sources[op]] + [0])
            while (resource(op), t % period) in used:
                t += 1
            offset[op] = t
            used.add((resource(op), t % period))
            remaining.remove(op)

        # single op moves that keep or lower the cost
        score = cost(offset)
        for _ in range(moves):
            op = rng.choice(ops)
            old = offset[op]
            t = old + rng.choice((-3, -2, -1, 1, 2, 3))
            if not feasible(op, t, offset, used):
                continue
            used.discard((resource(op), old % period))
            used.add((resource(op), t % period))
            offset[op] = t
            new = cost(offset)
            if new <= score:
                score = new
                continue
            used.discard((resource(op), t % period))
            used.add((resource(op), old % period))
            offset[op] = old

        if best is None or score < best[0]:
            start = min(offset.values())
            best = (score, {op: t - start for op, t in offset.items()})
    return best[1]


def demand(offset, period, knobs, slack=4):
    """Entries held by the fixed pass 2 values, unrolled over every child."""
    ops = [op for op in offset if fixed(op, knobs)]
    total = [0] * (max(offset.values()) + 1 + period * CHILDREN + 8)
    for op in ops:
        for value in op.results:
            if value.chain is not None:
                continue
            end = max([offset[c] for c in value.consumers if c in offset]
                      + [offset[op] + PIPE_LATENCY + slack])
            begin = holds_from(op, offset[op])
            for c in range(CHILDREN):
                for t in range(begin + c * period, end + c * period + 1):
                    total[t] += 1
    return total


def list_schedule(program, knobs):
    rng = random.Random(knobs["seed"])
    reserve, window, spare, horizon = knobs["reserve"], knobs["window"], knobs["spare"], knobs["horizon"]
    period, base = knobs["period"], knobs["base"]
    shape = {op: t for op, t in knobs["template"].items() if fixed(op, knobs)}

    # pass 2 ops at fixed cycles
    forced = {}
    children = [[op for op in program.ops if fixed(op, knobs) and op.child == c] for c in range(CHILDREN)]
    for c, ops in enumerate(children):
        for first, op in zip(children[0], ops):
            forced[op] = base + c * period + shape[first]
    forced_demand = [0] * base + demand(shape, period, knobs)
    rotation, guard = knobs["rotation"], knobs["guard"]
    reserved = [[] for _ in range(ENTRIES)]
    for op, t in forced.items():
        if op.unit == "load":
            first_entry = 4 * (op.child % rotation) + (2 if op.word == 1 else 0)
            for e in range(first_entry, first_entry + len(op.results)):
                reserved[e].append(t)
    forced_end = {}
    for op in forced:
        for value in op.results:
            if value.chain is None and all(c in forced for c in value.consumers):
                forced_end[value] = max(forced[c] for c in value.consumers)
    cycles = {}
    for op, t in forced.items():
        cycles.setdefault(t, []).append(op)

    priority = {}
    for op in program.ops:
        rank = op.rank
        if op.stream == "quadrupole":
            rank += knobs["quad_delay"]
        if op.stream == "shift" and not fixed(op, knobs):
            rank -= 1000
        priority[op] = rank + knobs["noise"] * rng.random()
    order = sorted((op for op in program.ops if op not in forced), key=lambda op: priority[op])
    loads = [op for op in order if op.unit == "load"]
    schedule = Schedule(program)
    owner = [None] * ENTRIES
    free_from = [0] * ENTRIES
    busy = {}
    for op, t in forced.items():
        busy[(resource(op), t)] = True
    remaining = {}
    last_read = {}
    forced_values = set()
    for op in program.ops:
        for value in op.results:
            remaining[value] = len(value.consumers)
    pending = list(order)
    waiting_loads = 0
    writebacks = {}

    def ready_mode(value, consumer, t, port):
        producer = value.producer
        if producer not in schedule.cycle:
            return None
        issued = schedule.cycle[producer]
        if producer.unit in ("mul", "add"):
            if port == "pipe" and t == issued + PIPE_LATENCY and bypass_allowed(producer, consumer):
                return BYPASS_MUL if producer.unit == "mul" else BYPASS_ADD
            return value.entry if t >= issued + PIPE_LATENCY + 1 else None
        return value.entry if t >= issued + latency(producer, value) else None

    def release(value, t):
        nonlocal waiting_loads
        remaining[value] -= 1
        last_read[value] = max(last_read.get(value, -1), t)
        if value.producer.unit == "load" and value.producer not in forced \
                and remaining[value] == len(value.consumers) - 1:
            waiting_loads -= 1
        if remaining[value] == 0:
            if value.chain is not None and value.chain.last is not value:
                return
            owner[value.entry] = None
            free_from[value.entry] = last_read[value] + 1
            forced_values.discard(value)

    def free_count(t):
        return sum(1 for e in range(ENTRIES) if entry_free(owner, free_from, e, t))

    def room(size, t):
        """Entries left for list scheduled values once pass 2 has what it needs."""
        window_demand = max(forced_demand[t:t + horizon] or [0])
        held = sum(1 for v in forced_values if v.chain is None)
        promised = sum(len(values) for values in writebacks.values())
        return free_count(t) - promised - size >= max(0, window_demand - held) + spare

    def clear_until(e, t):
        """First cycle from t on at which a pass 2 load wants entry e."""
        return min([when for when in reserved[e] if when >= t] + [PROGRAM_LIMIT * 2])

    def fits(e, t, end):
        if end is None:
            return clear_until(e, t) - t > guard
        return end < clear_until(e, t)

    def allocate_single(t, lasting=False, end=None):
        candidates = [e for e in range(ENTRIES) if entry_free(owner, free_from, e, t) and fits(e, t, end)]
        if not candidates:
            return None
        if lasting:
            return max(candidates)
        group = 4 if program.leaf else 2

        def crowding(e):
            base_entry = e - e % group
            return -sum(1 for f in range(base_entry, base_entry + group)
                        if not entry_free(owner, free_from, f, t))
        return min(candidates, key=lambda e: (crowding(e), e))

    def allocate_group(size, t):
        for base_entry in range(0, ENTRIES, size):
            if all(entry_free(owner, free_from, e, t) and fits(e, t, None)
                   for e in range(base_entry, base_entry + size)):
                return base_entry
        return None

    def issue_pipe(op, t, is_forced):
        codes = []
        for source in op.sources:
            if isinstance(source, str):
                table = MUL_CONSTANTS if op.unit == "mul" else ADD_CONSTANTS
                codes.append(table[source])
            else:
                codes.append(ready_mode(source, op, t, "pipe"))
        if any(code is None for code in codes):
            return False
        value = op.results[0]
        chain = value.chain
        if chain is not None and chain.started:
            value.entry = chain.entry
        else:
            if not is_forced and not room(1, t + PIPE_LATENCY):
                return False
            writebacks.setdefault(t + PIPE_LATENCY, []).append(value)
            if chain is not None:
                chain.started = True
        if is_forced:
            forced_values.add(value)
        schedule.cycle[op] = t
        for index, code in enumerate(codes):
            schedule.access[(op, index)] = code
        for source in set(s for s in op.sources if isinstance(s, Value)):
            release(source, t)
        return True

    def issue_load(op, t, is_forced):
        nonlocal waiting_loads
        size = 4 if op.particle else 2
        if not is_forced:
            if waiting_loads + size > window or free_count(t) - size < reserve or not room(size, t):
                return False
        if is_forced:
            base_entry = 4 * (op.child % rotation) + (2 if op.word == 1 else 0)
            if not all(entry_free(owner, free_from, e, t) for e in range(base_entry, base_entry + size)):
                return False
        else:
            base_entry = allocate_group(size, t)
        if base_entry is None:
            return False
        for index, value in enumerate(op.results):
            value.entry = base_entry + index
            owner[base_entry + index] = value
            if is_forced:
                forced_values.add(value)
        schedule.cycle[op] = t
        if not is_forced:
            waiting_loads += size
        return True

    t = 0
    while pending or len(schedule.cycle) < len(program.ops):
        if t >= PROGRAM_LIMIT:
            return None
        # a pipe result takes its entry in the cycle it is written
        for value in writebacks.pop(t, []):
            entry = allocate_single(t, value.chain is not None or value.producer.stream == "center",
                                    forced_end.get(value))
            if entry is None:
                return None
            chain = value.chain
            owner[entry] = chain if chain is not None else value
            value.entry = entry
            if chain is not None:
                chain.entry = entry
                for other in chain.values:
                    other.entry = entry
        for op in cycles.get(t, []):
            done = issue_load(op, t, True) if op.unit == "load" else issue_pipe(op, t, True)
            if not done:
                return None
        for op in list(pending):
            if any(other not in schedule.cycle or schedule.cycle[other] + distance > t
                   for other, distance in op.hints):
                continue
            if op.unit in ("mul", "add"):
                if busy.get((op.unit, t)) or not issue_pipe(op, t, False):
                    continue
                busy[(op.unit, t)] = True
            elif op.unit == "load":
                if busy.get(("req", t)) or loads[0] is not op or not issue_load(op, t, False):
                    continue
                busy[("req", t)] = True
                loads.pop(0)
            elif op.unit in ("recip", "sqrt"):
                if busy.get(("read", t)) or busy.get(("iter", t)):
                    continue
                if ready_mode(op.sources[0], op, t, "read") is None or not room(1, t):
                    continue
                entry = allocate_single(t, True)
                if entry is None:
                    continue
                value = op.results[0]
                value.entry = entry
                owner[entry] = value
                busy[("read", t)] = True
                for later in range(t, t + ITER_LATENCY):
                    busy[("iter", later)] = True
                schedule.cycle[op] = t
                release(op.sources[0], t)
            elif op.unit == "store":
                low, high = op.sources
                if busy.get(("read", t)) or busy.get(("read", t + 1)) or busy.get(("req", t + 2)):
                    continue
                if ready_mode(low, op, t, "read") is None or ready_mode(high, op, t + 1, "read") is None:
                    continue
                busy[("read", t)] = busy[("read", t + 1)] = busy[("req", t + 2)] = True
                schedule.cycle[op] = t
                release(low, t)
                release(high, t + 1)
            elif op.unit == "radius":
                if busy.get(("read", t)) or ready_mode(op.sources[0], op, t, "read") is None:
                    continue
                busy[("read", t)] = True
                schedule.cycle[op] = t
                release(op.sources[0], t)
            pending.remove(op)
        t += 1
    ends = []
    for op in program.ops:
        if op.unit == "store":
            ends.append(schedule.cycle[op] + 2)
        elif op.unit == "radius":
            ends.append(schedule.cycle[op] + 1)
    schedule.length = max(ends) + 1
    return schedule


class Schedule:
    def __init__(self, program):
        self.program = program
        self.cycle = {}             # op -> issue cycle
        self.access = {}            # (op, index) -> operand code
        self.length = 0
        self.knobs = None


def entry_free(owner, free_from, e, t):
    return owner[e] is None and free_from[e] <= t


def best_schedule(leaf):
    """Try templates, their start and the list priorities, and keep the shortest program."""
    best = None
    period = 14
    for template_seed in range(4):
        shape = template(build(leaf), period, random.Random(template_seed))
        ranked = sorted(shape.items(), key=lambda item: item[0].rank)
        for fixed_accumulation in (False, True):
            for quad_delay, noise, seed in ((0, 0, 0), (20, 0, 0), (20, 2, 2)):
                for base in range(40 if leaf else 60, 100):
                    for rotation in (2, 3):
                        knobs = {"seed": seed, "noise": noise, "reserve": 2, "window": 10, "spare": 0,
                                 "horizon": 8, "quad_delay": quad_delay, "period": period, "base": base,
                                 "rotation": rotation, "guard": 10, "template_seed": template_seed,
                                 "fixed_accumulation": fixed_accumulation}
                        program = build(leaf)
                        firsts = [op for op in program.ops if op.stream == "shift" and op.child == 0]
                        knobs["template"] = {op: t for op, (_, t) in zip(firsts, ranked)}
                        schedule = list_schedule(program, knobs)
                        if schedule is not None and (best is None or schedule.length < best.length):
                            best = schedule
                            best.knobs = knobs
    if best is None:
        sys.exit("schedule.py: no schedule found")
    return best


# MICROWORDS

def child_field(op):
    return 0 if op.child is None else 8 | op.child


def microwords(schedule):
    program = schedule.program
    words = [dict() for _ in range(schedule.length)]
    iterative_values = set()
    for op in program.ops:
        t = schedule.cycle[op]
        if op.unit in ("mul", "add"):
            word = words[t]
            prefix = op.unit
            word[f"{prefix}_valid"] = 1
            word[f"{prefix}_child"] = child_field(op)
            word[f"{prefix}_a"] = schedule.access[(op, 0)]
            word[f"{prefix}_b"] = schedule.access[(op, 1)]
            word[f"{prefix}_dst"] = op.results[0].entry
            if op.unit == "add":
                word["add_negate"] = int(op.negate)
        elif op.unit == "load":
            word = words[t]
            word.update(req_valid=1, req_write=0, req_word=0 if op.particle else op.word,
                        req_child=op.child, req_pair=op.results[0].entry // 2)
        elif op.unit in ("recip", "sqrt"):
            words[t].update(read_valid=1, read_kind=READ_RECIP if op.unit == "recip" else READ_SQRT,
                            read_addr=op.sources[0].entry, read_dst=op.results[0].entry)
            iterative_values.add(op.results[0])
        elif op.unit == "store":
            low, high = op.sources
            words[t].update(read_valid=1, read_kind=READ_LOW, read_addr=low.entry)
            words[t + 1].update(read_valid=1, read_kind=READ_HIGH, read_addr=high.entry)
            words[t + 2].update(req_valid=1, req_write=1, req_word=op.word)
        elif op.unit == "radius":
            words[t].update(read_valid=1, read_kind=READ_LOW, read_addr=op.sources[0].entry)
            words[t + 1]["take_radius"] = 1
    for op in program.ops:
        if any(source in iterative_values for source in op.sources):
            words[schedule.cycle[op]]["wait_iter"] = 1
    words[-1]["end"] = 1
    return words


def pack(word):
    bits = 0
    position = 0
    for name, width, _ in FIELDS:
        value = word.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        bits |= value << position
        position += width
    return bits


def unpack(bits):
    word = {}
    position = 0
    for name, width, _ in FIELDS:
        word[name] = (bits >> position) & ((1 << width) - 1)
        position += width
    return word


# CHECKER
#
# The checker replays the packed microwords cycle by cycle for every child count, with the
# sequencer's squash rule and the nominal latencies, on symbolic values. It compares the record
# and radius with expressions built directly from the node computation, so a read before its
# producer is done, an overwritten live entry, a bypass from a squashed op or a change of the
# accumulation order all show as a wrong result.

def reference(leaf, count):
    def word_value(c, name, second):
        tag = "'" if second else ""
        return f"{name}{c}{tag}"

    mass = "+0"
    moments = ["+0", "+0", "+0"]
    quads = ["+0"] * 6
    for c in range(count):
        m = word_value(c, "m", False)
        mass = ("add", mass, m)
        for i, axis in enumerate("xyz"):
            moments[i] = ("add", moments[i], ("mul", m, word_value(c, axis, False)))
        if not leaf:
            for k in range(6):
                quads[k] = ("add", quads[k], f"q{k}.{c}")
    inverse = ("recip", mass)
    center = [("mul", moments[i], inverse) for i in range(3)]
    for c in range(count):
        m = word_value(c, "m", True)
        d = [("sub", word_value(c, axis, True), center[i]) for i, axis in enumerate("xyz")]
        r2 = ("add", ("add", ("mul", d[0], d[0]), ("mul", d[1], d[1])), ("mul", d[2], d[2]))
        mr2 = ("mul", m, r2)
        m3 = ("mul", m, "3.0")
        a = [("mul", m3, d[i]) for i in range(3)]
        for k, (i, j) in enumerate([(0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)]):
            term = ("mul", a[i], d[j])
            if k < 3:
                term = ("sub", term, mr2)
            quads[k] = ("add", quads[k], term)
    e = [("sub", center[i], f"g{axis}") for i, axis in enumerate("xyz")]
    dist = ("sqrt", ("add", ("add", ("mul", e[0], e[0]), ("mul", e[1], e[1])), ("mul", e[2], e[2])))
    radius = ("add", ("mul", "cell", "inv_theta"), dist)
    record = [(mass, center[0]), (center[1], center[2]),
              (quads[0], quads[1]), (quads[2], quads[3]), (quads[4], quads[5])]
    return record, radius


def replay(words, leaf, count):
    """Run the microwords on symbolic values; return the stores, the radius and the faults."""
    faults = []
    entries = [("stale", e) for e in range(ENTRIES)]
    arriving = {}                   # entry -> cycle from which the load or result is readable
    written = {}                    # entry -> cycle in which a pipe result is written
    writes = []                     # (cycle written at its end, entry, value)
    pipes = {"mul": [], "add": []}  # (issue cycle, destination, value or None)
    port = {"mul": None, "add": None}
    read_register = None
    low_register = None
    radius = None
    stores = {}
    iter_busy_until = -1
    mul_constants = {v: CONSTANT_NAMES[k] for k, v in MUL_CONSTANTS.items()}
    add_constants = {v: CONSTANT_NAMES[k] for k, v in ADD_CONSTANTS.items()}
    loads_seen = {}

    def squashed(child_code):
        return bool(child_code & 8) and (child_code & 7) >= count

    def read_entry(e, t, what):
        if e >= ENTRIES:
            faults.append(f"cycle {t}: {what} reads code {e} on port 5")
            return ("bad",)
        if arriving.get(e, -1) > t:
            faults.append(f"cycle {t}: {what} reads entry {e} before its data arrives")
        if written.get(e) == t:
            faults.append(f"cycle {t}: {what} reads entry {e} in the cycle it is written")
        return entries[e]

    for t, word in enumerate(words):
        # writes due at the end of the previous cycle
        for cycle, e, value in [w for w in writes if w[0] == t - 1]:
            entries[e] = value
        writes = [w for w in writes if w[0] >= t]
        for unit in ("mul", "add"):
            done = [p for p in pipes[unit] if p[0] == t - PIPE_LATENCY]
            pipes[unit] = [p for p in pipes[unit] if p[0] > t - PIPE_LATENCY]
            port[unit] = done[0][2] if done else port[unit]

        # operand reads
        results = {}
        for unit, constants in (("mul", mul_constants), ("add", add_constants)):
            if not word[f"{unit}_valid"]:
                continue
            operands = []
            for side in ("a", "b"):
                code = word[f"{unit}_{side}"]
                if code < ENTRIES:
                    operands.append(read_entry(code, t, f"{unit} {side}"))
                elif code == BYPASS_MUL:
                    operands.append(port["mul"])
                elif code == BYPASS_ADD:
                    operands.append(port["add"])
                else:
                    operands.append(constants.get(code, ("bad",)))
            if unit == "mul":
                value = ("mul", operands[0], operands[1])
            else:
                value = ("sub" if word["add_negate"] else "add", operands[0], operands[1])
            live = not squashed(word[f"{unit}_child"])
            results[unit] = (word[f"{unit}_dst"], value if live else None)

        # memory requests and the retire see the port 5 registers of the cycle start
        if word["req_valid"]:
            if word["req_write"]:
                stores[word["req_word"]] = (low_register, read_register)
            else:
                c = word["req_child"]
                key = (c, word["req_word"])
                second = key in loads_seen
                loads_seen[key] = True
                if not squashed(8 | c):
                    pair = word["req_pair"]
                    tag = "'" if second else ""
                    if leaf:
                        if pair % 2:
                            faults.append(f"cycle {t}: particle read into odd pair {pair}")
                        names = [f"m{c}{tag}", f"x{c}{tag}", f"y{c}{tag}", f"z{c}{tag}"]
                    else:
                        w = word["req_word"]
                        names = {0: [f"m{c}{tag}", f"x{c}{tag}"], 1: [f"y{c}{tag}", f"z{c}{tag}"]}.get(
                            w, [f"q{2 * (w - 2)}.{c}", f"q{2 * (w - 2) + 1}.{c}"])
                    for index, name in enumerate(names):
                        e = 2 * pair + index
                        latency = LOAD_LATENCY + index // 2
                        writes.append((t + latency - 1, e, name))
                        arriving[e] = t + latency
        if word["take_radius"]:
            radius = read_register

        # port 5
        if word["read_valid"]:
            value = read_entry(word["read_addr"], t, "port 5")
            kind = word["read_kind"]
            if kind in (READ_RECIP, READ_SQRT):
                if t <= iter_busy_until:
                    faults.append(f"cycle {t}: iterative unit started while busy")
                iter_busy_until = t + ITER_LATENCY - 1
                e = word["read_dst"]
                name = "recip" if kind == READ_RECIP else "sqrt"
                writes.append((t + ITER_LATENCY - 1, e, (name, value)))
                arriving[e] = t + ITER_LATENCY
            elif kind == READ_HIGH:
                low_register = read_register
            read_register = value

        # pipe issue
        for unit, (dst, value) in results.items():
            if value is not None:
                pipes[unit].append((t, dst, value))
                writes.append((t + PIPE_LATENCY, dst, value))
                written[dst] = t + PIPE_LATENCY
        # a squashed op leaves the write port register as it was
        if word["end"] and t != len(words) - 1:
            faults.append(f"cycle {t}: end before the last word")
    return stores, radius, faults


def check(words, leaf):
    faults = []
    for t, bits in enumerate(words):
        word = unpack(bits)
        for unit in ("mul", "add"):
            if word[f"{unit}_valid"] and word[f"{unit}_dst"] >= ENTRIES:
                faults.append(f"cycle {t}: {unit} destination out of range")
    decoded = [unpack(bits) for bits in words]
    if len(decoded) > PROGRAM_LIMIT:
        faults.append(f"program of {len(decoded)} words does not fit")
    for count in range(1, CHILDREN + 1):
        stores, radius, replay_faults = replay(decoded, leaf, count)
        faults += [f"count {count}: {fault}" for fault in replay_faults]
        record, expected_radius = reference(leaf, count)
        for w, expected in enumerate(record):
            if stores.get(w) != expected:
                faults.append(f"count {count}: record word {w} differs from the node computation")
        if radius != expected_radius:
            faults.append(f"count {count}: opening radius differs from the node computation")
    return faults


# OUTPUT

def describe_operand(op, index, schedule):
    source = op.sources[index]
    if isinstance(source, str):
        return CONSTANT_NAMES[source]
    code = schedule.access.get((op, index), source.entry)
    if code == BYPASS_MUL:
        return f"{source.name}(bm)"
    if code == BYPASS_ADD:
        return f"{source.name}(ba)"
    return f"{source.name}(r{code})"


def table_rows(schedule):
    rows = [["", "", "", "", ""] for _ in range(schedule.length)]
    for op in schedule.program.ops:
        t = schedule.cycle[op]
        if op.unit in ("mul", "add"):
            symbol = "-" if op.negate else ("*" if op.unit == "mul" else "+")
            text = (f"r{op.results[0].entry} {op.results[0].name} = "
                    f"{describe_operand(op, 0, schedule)} {symbol} {describe_operand(op, 1, schedule)}")
            rows[t][1 if op.unit == "mul" else 2] = text
        elif op.unit == "load":
            space = "particle" if op.particle else f"word {op.word}"
            names = ", ".join(f"r{v.entry} {v.name}" for v in op.results)
            rows[t][3] = f"load {space} child {op.child}: {names}"
        elif op.unit in ("recip", "sqrt"):
            rows[t][4] = (f"{op.unit} {op.sources[0].name}(r{op.sources[0].entry}) to "
                          f"r{op.results[0].entry} {op.results[0].name}")
        elif op.unit == "store":
            low, high = op.sources
            rows[t][4] = f"store low {low.name}(r{low.entry})"
            rows[t + 1][4] = f"store high {high.name}(r{high.entry})"
            rows[t + 2][3] = f"store word {op.word}"
        elif op.unit == "radius":
            rows[t][4] = f"radius {op.sources[0].name}(r{op.sources[0].entry})"
    occupancy = occupancy_map(schedule)
    for t, row in enumerate(rows):
        row[0] = occupancy[t]
    return rows


def occupancy_map(schedule):
    """One character an entry a cycle: '.' free, a letter for the value group holding it."""
    lines = [["."] * ENTRIES for _ in range(schedule.length)]
    spans = {}
    for op in schedule.program.ops:
        for value in op.results:
            start = schedule.cycle[op]
            end = start
            for consumer in value.consumers:
                read = schedule.cycle[consumer]
                if consumer.unit == "store" and consumer.sources[1] is value:
                    read += 1
                end = max(end, read)
            key = value.chain if value.chain is not None else value
            old = spans.get(key)
            spans[key] = (value.entry, min(start, old[1]) if old else start, max(end, old[2]) if old else end,
                          key.name)
    for entry, start, end, name in spans.values():
        mark = name[0] if name[0] in "MSQ" else ("l" if name[0] in "mxyzq" else "t")
        if name in ("inv", "dist", "cx", "cy", "cz", "ex", "ey", "ez", "rad", "ct"):
            mark = "c"
        for t in range(start, min(end + 1, schedule.length)):
            lines[t][entry] = mark
    return ["".join(line) for line in lines]


def counts(schedule):
    units = {}
    for op in schedule.program.ops:
        units[op.unit] = units.get(op.unit, 0) + 1
    return units


def write_rom(path, programs):
    lines = ["// Microcode ROM of the tile sequencer, generated by scripts/schedule.py (do not edit).",
             "module upb_seq_rom (",
             "  input  logic [8:0] addr,",
             f"  output logic [{WORD_WIDTH - 1}:0] word",
             ");",
             "",
             "  always_comb begin",
             "    case (addr)"]
    for base, words in programs:
        for index, bits in enumerate(words):
            if bits:
                lines.append(f"      9'h{base + index:03x}: word = {WORD_WIDTH}'h{bits:0{(WORD_WIDTH + 3) // 4}x};")
    lines += ["      default: word = '0;",
              "    endcase",
              "  end",
              "",
              "endmodule",
              ""]
    Path(path).write_text("\n".join(lines))


def rst_table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    out.append("")
    for row in [header] + rows:
        first = True
        for cell in row:
            cell = str(cell) if cell != "" else ""
            if cell and cell[0] in "*-+":
                cell = "\\" + cell
            out.append(f"   {'* -' if first else '  -'} {cell}".rstrip())
            first = False
    out.append("")
    return out


def write_doc(path, results):
    text = [".. Generated by scripts/schedule.py from the node computation; do not edit.",
            "",
            "Tile schedule",
            "=============",
            "",
            "The tile runs one of two microprograms, one for an internal node and one for a leaf. Each",
            "word issues at most one multiply, one add, one memory request and one read on port 5. An",
            "op of a child at or beyond the node's count is squashed, so the same program serves every",
            "count. The tables below assume the uncontended latencies; a late load or iterative result",
            "stalls issue and both pipes together, which keeps every distance in the table.",
            "",
            "Latencies used by the scheduler:",
            "",
            f"* multiply and add: a dependent op issues {PIPE_LATENCY} cycles later from the pipe's write "
            f"port register, or {PIPE_LATENCY + 1} or more cycles later from the entry.",
            f"* load: the pair is readable {LOAD_LATENCY} cycles after the request issues, and the second "
            "pair of a particle one cycle later.",
            f"* reciprocal and square root: the result is readable {ITER_LATENCY} cycles after the port 5 "
            "read of the operand.",
            "* port 5 reads entries only. A store reads its low half, then its high half, and issues in the "
            "third cycle.",
            "",
            "Accumulators (M, Sx, Sy, Sz, Q0 to Q5) stay in one entry from their first add to their last",
            "read. A value made by a child's op is read through the bypass only by an op of the same or a",
            "later child, so a squashed producer never feeds a live consumer.",
            "",
            "Totals",
            "------",
            ""]
    header = ["program", "words", "multiplies", "adds", "loads", "stores", "iterative"]
    rows = []
    for name, schedule, _ in results:
        units = counts(schedule)
        rows.append([name, schedule.length, units.get("mul", 0), units.get("add", 0),
                     units.get("load", 0), units.get("store", 0),
                     units.get("recip", 0) + units.get("sqrt", 0)])
    text += rst_table(header, rows)
    text += ["The node takes two cycles from dispatch to its first word, and the retire follows the",
             "last store's write response.",
             "",
             "Pass 2 is software pipelined. Every child runs the same template of loads, multiplies and",
             "adds, and child c starts c periods after child 0. At a period of 14 both pipes are full",
             "with pass 2, so the template was chosen for the fewest entries live at once. Where the",
             "quadrupole accumulations are left out of the template, they are list scheduled behind the",
             "products, so the last pass 1 sums can still use the add pipe while pass 2 starts.",
             ""]
    rows = []
    for name, schedule, _ in results:
        knobs = schedule.knobs
        rows.append([name, knobs["period"], knobs["base"],
                     "yes" if knobs["fixed_accumulation"] else "no"])
    text += rst_table(["program", "period", "first pass 2 word", "accumulations in the template"], rows)
    text += [
             "Microword",
             "---------",
             "",
             f"A word has {WORD_WIDTH} bits. Fields are listed from bit 0 upwards.",
             ""]
    rows = []
    position = 0
    for name, width, meaning in FIELDS:
        bits = f"{position + width - 1}:{position}" if width > 1 else f"{position}"
        rows.append([bits, name, meaning])
        position += width
    text += rst_table(["bits", "field", "meaning"], rows)
    text += ["Operand codes 0 to 23 read an entry. Code 24 reads the multiply write port register and",
             "code 25 the add write port register. Codes 26 to 28 are 3.0, inv_theta and cell on the",
             "multiply pipe, and gx, gy and gz on the add pipe, where code 29 is +0.",
             ""]
    for name, schedule, _ in results:
        title = f"{name.capitalize()} program"
        text += [title, "-" * len(title), "",
                 "In the entries column each character is one entry, 0 on the left. M, S and Q mark",
                 "accumulators, l loaded values, c the center of mass and radius terms, t other",
                 "temporaries, and a dot a free entry. (bm) and (ba) mark a bypass read.",
                 ""]
        rows = []
        for t, row in enumerate(table_rows(schedule)):
            rows.append([t, f"``{row[0]}``", row[1], row[2], row[3], row[4]])
        text += rst_table(["cycle", "entries", "multiply", "add", "memory", "port 5"], rows,
                          widths=[4, 14, 24, 24, 18, 16])
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--check-only", action="store_true",
                        help="check the programs without writing the outputs")
    arguments = parser.parse_args()

    results = []
    failed = False
    for name, leaf in (("internal", False), ("leaf", True)):
        schedule = best_schedule(leaf)
        words = [pack(word) for word in microwords(schedule)]
        faults = check(words, leaf)
        for fault in faults[:20]:
            print(f"schedule.py: {name}: {fault}", file=sys.stderr)
        failed |= bool(faults)
        units = counts(schedule)
        print(f"{name}: {schedule.length} words, {units.get('mul', 0)} multiplies, "
              f"{units.get('add', 0)} adds, {units.get('load', 0)} loads")
        results.append((name, schedule, words))
    if failed:
        sys.exit(1)
    if not arguments.check_only:
        write_rom(arguments.root / "rtl" / "upb_seq_rom.sv",
                  [(0x000, results[0][2]), (0x100, results[1][2])])
        write_doc(arguments.root / "doc" / "schedule.rst", results)


if __name__ == "__main__":
    main()
