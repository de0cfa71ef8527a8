#!/usr/bin/env python3
# ============================================================================
# gen_fp_schedule.py : FMA modulo schedules for cau_fp_seq
# ============================================================================
"""Schedules the 48 operations of a computed candidate over 2, 3 and 4 FMA
pipes, allocates the operand registers, checks the result by a cycle-level
simulation of the tables and writes rtl/cau_fp_schedule_pkg.sv.

Time t counts cycles from the one after the issue edge (t = 0, in which the
operands arrive). An operation at time t has its operands selected in cycle
t, and its result is at the pipe's output in cycle t + FMA_LATENCY. The
reciprocal of det applied in cycle t is held from cycle t + RECIP_LATENCY,
and a multiply by it applied in cycle t leaves in cycle t + MUL_LATENCY.
"""

import argparse
import os
import random
import sys

FMA_LATENCY = 6
RECIP_LATENCY = 15
MUL_LATENCY = 4
RECIP_BUSY = 12
OPERATIONS = 48
INPUT_WORDS = 27
WORDS = (3, 4, 5, 6, 7)

ONE = ("const", "one")
MINUS_ZERO = ("const", "minus_zero")


class ScheduleError(Exception):
    pass


# ----------------------------------------------------------------------------
# Operations of the specification's Table 4
# ----------------------------------------------------------------------------

def input_names():
    names = [f"W{row}{column}" for row in range(3) for column in range(4)]
    names += [f"o{k}" for k in range(3)] + [f"d{k}" for k in range(3)]
    names += [f"v{vertex}{k}" for vertex in range(3) for k in range(3)]
    return names


def operations():
    """name -> (a, b, c, negate c), operands as ("in", name), ("op", name) or constants."""
    ops = {}

    def inp(name):
        return ("in", name)

    def op(name):
        return ("op", name)

    for r in range(3):
        ops[f"a{r}"] = (inp(f"W{r}0"), inp("o0"), inp(f"W{r}3"), False)
        ops[f"b{r}"] = (inp(f"W{r}1"), inp("o1"), op(f"a{r}"), False)
        ops[f"O{r}"] = (inp(f"W{r}2"), inp("o2"), op(f"b{r}"), False)
        ops[f"e{r}"] = (inp(f"W{r}0"), inp("d0"), MINUS_ZERO, False)
        ops[f"f{r}"] = (inp(f"W{r}1"), inp("d1"), op(f"e{r}"), False)
        ops[f"D{r}"] = (inp(f"W{r}2"), inp("d2"), op(f"f{r}"), False)
    for k in range(3):
        ops[f"E1{k}"] = (inp(f"v1{k}"), ONE, inp(f"v0{k}"), True)
        ops[f"E2{k}"] = (inp(f"v2{k}"), ONE, inp(f"v0{k}"), True)
        ops[f"S{k}"] = (op(f"O{k}"), ONE, inp(f"v0{k}"), True)

    # Cross products, each as (first left, first right, second left, second right)
    cross = {0: (2, 1, 1, 2), 1: (0, 2, 2, 0), 2: (1, 0, 0, 1)}
    for k, (i1, j1, i2, j2) in cross.items():
        ops[f"g{k}"] = (op(f"D{i1}"), op(f"E2{j1}"), MINUS_ZERO, False)
        ops[f"P{k}"] = (op(f"D{i2}"), op(f"E2{j2}"), op(f"g{k}"), True)
        ops[f"h{k}"] = (op(f"S{i1}"), op(f"E1{j1}"), MINUS_ZERO, False)
        ops[f"Q{k}"] = (op(f"S{i2}"), op(f"E1{j2}"), op(f"h{k}"), True)

    ops["i"] = (op("E10"), op("P0"), MINUS_ZERO, False)
    ops["j"] = (op("E11"), op("P1"), op("i"), False)
    ops["det"] = (op("E12"), op("P2"), op("j"), False)
    ops["m"] = (op("S0"), op("P0"), MINUS_ZERO, False)
    ops["n"] = (op("S1"), op("P1"), op("m"), False)
    ops["unum"] = (op("S2"), op("P2"), op("n"), False)
    ops["p"] = (op("D0"), op("Q0"), MINUS_ZERO, False)
    ops["q"] = (op("D1"), op("Q1"), op("p"), False)
    ops["vnum"] = (op("D2"), op("Q2"), op("q"), False)
    if len(ops) != OPERATIONS:
        raise ScheduleError(f"{len(ops)} operations, expected {OPERATIONS}")
    return ops


# Output words: (low field, high field); "status" is built from det and the
# candidate's demand mask
WORD_FIELDS = {
    3: (("op", "O0"), ("op", "O1")),
    4: (("op", "O2"), ("op", "D0")),
    5: (("op", "D1"), ("op", "D2")),
    6: (("mul", "u"), ("mul", "v")),
    7: (("op", "det"), ("status", "status")),
}


# ----------------------------------------------------------------------------
# Scheduling
# ----------------------------------------------------------------------------

def heights(ops):
    """Longest time from an operation's start to the candidate's last word."""
    consumers = {name: [] for name in ops}
    for name, (a, b, c, _) in ops.items():
        for operand in (a, b, c):
            if operand[0] == "op":
                consumers[operand[1]].append(name)
    tail = {"det": RECIP_LATENCY + MUL_LATENCY + 2, "unum": MUL_LATENCY + 2,
            "vnum": MUL_LATENCY + 2}
    memo = {}

    def height(name):
        if name not in memo:
            below = [height(user) for user in consumers[name]]
            below.append(tail.get(name, 1))
            memo[name] = FMA_LATENCY + max(below)
        return memo[name]

    return {name: height(name) for name in ops}


class Schedule:
    def __init__(self, pipes, order_seed):
        self.pipes = pipes
        self.interval = OPERATIONS // pipes
        self.ops = operations()
        self.time = {}
        self.pipe = {}
        self.swap = {}
        self.order_seed = order_seed

    def ready(self, operand):
        kind, name = operand
        if kind == "in":
            return 1
        if kind == "const":
            return 0
        if kind == "op":
            return self.time[name] + FMA_LATENCY if name in self.time else None
        if kind == "mul":
            return self.mul_time[name] + MUL_LATENCY
        raise ScheduleError(f"unknown operand {operand}")

    def produced(self, operand):
        """Cycle in which a value is first readable, and its port."""
        kind, name = operand
        if kind == "in":
            return 0, None
        if kind == "op":
            return self.time[name] + FMA_LATENCY, ("pipe", self.pipe[name])
        if kind == "mul":
            return self.mul_time[name] + MUL_LATENCY, ("mul",)
        raise ScheduleError(f"no producer for {operand}")

    def source_key(self, operand, when):
        """What a read of an operand at cycle 'when' selects."""
        if operand[0] == "const":
            return operand
        first, port = self.produced(operand)
        if when < first or (port is None and when == first):
            raise ScheduleError(f"{operand} read at {when}, ready at {first}")
        if when == first:
            return ("port",) + port
        return ("stored", operand, (when - first - 1) // self.interval)

    def place(self, name, when, busy, mux):
        """Put an operation on the free pipe that adds the fewest mux inputs."""
        residue = when % self.interval
        a, b, c, _ = self.ops[name]
        best = None
        for p in range(self.pipes):
            if (p, residue) in busy:
                continue
            for swap in (False, True):
                first, second = (b, a) if swap else (a, b)
                keys = [self.source_key(x, when) for x in (first, second, c)]
                cost = sum(key not in mux[(p, k)] for k, key in enumerate(keys))
                choice = (cost, p, swap)
                if best is None or choice < best:
                    best = choice
        if best is None:
            return False
        _, p, swap = best
        self.time[name] = when
        self.pipe[name] = p
        self.swap[name] = swap
        busy.add((p, residue))
        first, second = (b, a) if swap else (a, b)
        for k, x in enumerate((first, second, c)):
            mux[(p, k)].add(self.source_key(x, when))
        return True

    def run(self):
        """Critical operations first: the ready operation with the greatest
        height goes to the earliest cycle whose slot is free. Ties, and a
        little noise on the heights, depend on the seed."""
        rng = random.Random(self.order_seed)
        height = heights(self.ops)
        noise = (0, 3, 6, 12)[self.order_seed % 4]
        priority = {name: height[name] + rng.uniform(0, noise) for name in self.ops}
        busy = set()
        mux = {(p, k): set() for p in range(self.pipes) for k in range(3)}
        while len(self.time) < OPERATIONS:
            ready = []
            for name, (a, b, c, _) in self.ops.items():
                if name in self.time:
                    continue
                times = [self.ready(x) for x in (a, b, c)]
                if None not in times:
                    ready.append((max(times), name))
            if not ready:
                raise ScheduleError("no operation is ready")
            earliest, name = max(ready, key=lambda item: (priority[item[1]], item[1]))
            when = earliest
            while not self.place(name, when, busy, mux):
                when += 1
                if when > earliest + self.interval:
                    raise ScheduleError(f"no free slot for {name}")

        # Reciprocal as soon as det is out, then the two multiplies
        det_ready = self.time["det"] + FMA_LATENCY
        self.recip_time = det_ready
        recip_ready = self.recip_time + RECIP_LATENCY
        self.mul_time = {}
        self.mul_time["u"] = max(recip_ready, self.time["unum"] + FMA_LATENCY)
        v_time = max(recip_ready, self.time["vnum"] + FMA_LATENCY)
        if v_time == self.mul_time["u"]:
            v_time += 1
        self.mul_time["v"] = v_time
        self.mul_operand = {"u": ("op", "unum"), "v": ("op", "vnum")}

        # Output words, one residue each. Words 6 and 7 wait for the
        # multiplies and are placed first, then 3 to 5 as early as they can go.
        self.word_time = {}
        used = set()

        def word_ready(word):
            low, high = WORD_FIELDS[word]
            ready = [self.ready(low)]
            if high[0] != "status":
                ready.append(self.ready(high))
            return max(ready)

        when = max(word_ready(6), word_ready(7) - 1)
        self.word_time[6] = when
        self.word_time[7] = when + 1
        used.update({when % self.interval, (when + 1) % self.interval})
        earliest = 0
        for word in (3, 4, 5):
            when = max(word_ready(word), earliest)
            while when % self.interval in used:
                when += 1
            self.word_time[word] = when
            used.add(when % self.interval)
            earliest = when + 1
        return self

    def last_word(self):
        return self.word_time[7]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Tables:
    """What the RTL reads: registers, write groups, muxes and event slots."""

    def __init__(self, schedule):
        s = schedule
        self.pipes = s.pipes
        self.interval = s.interval
        interval = s.interval
        names = input_names()

        # Every read: (cycle, operand)
        reads = []
        for name, (a, b, c, _) in s.ops.items():
            for operand in (a, b, c):
                if operand[0] != "const":
                    reads.append((s.time[name], operand))
        reads.append((s.recip_time, ("op", "det")))
        for which in ("u", "v"):
            reads.append((s.mul_time[which], s.mul_operand[which]))
        for word in WORDS:
            for field in WORD_FIELDS[word]:
                if field[0] != "status":
                    reads.append((s.word_time[word], field))

        # Lifetimes. A value is held in registers from the cycle after it
        # leaves its port (inputs from cycle 1) to its last read, in segments
        # of at most one interval. Segment k + 1 is copied from segment k at
        # the end of segment k's last full cycle.
        last_read = {}
        for when, operand in reads:
            key = s.source_key(operand, when)
            if key[0] == "stored":
                last_read[operand] = max(last_read.get(operand, 0), when)
        for name in names:
            if ("in", name) not in last_read:
                raise ScheduleError(f"input {name} is never read")
        segments = []
        ordered = [("in", name) for name in names]
        ordered += sorted((x for x in last_read if x[0] != "in"), key=lambda x: (x[0], x[1]))
        for operand in ordered:
            first, port = s.produced(operand)
            begin = first + 1
            previous = None
            while begin <= last_read[operand]:
                end = min(last_read[operand], begin + interval - 1)
                if previous is not None:
                    source = ("segment", previous)
                elif port is None:
                    source = ("input", names.index(operand[1]))
                elif port[0] == "pipe":
                    source = ("result", port[1])
                else:
                    source = ("result", s.pipes)
                previous = len(segments)
                segments.append({"value": operand, "begin": begin, "end": end,
                                 "source": source})
                begin = end + 1

        # Registers: segments whose cycles differ modulo the interval share
        # one. Longest segments first, each into the first register it fits.
        def residues(segment):
            return {cycle % interval for cycle in range(segment["begin"], segment["end"] + 1)}

        occupied = []
        order = sorted(range(len(segments)),
                       key=lambda i: (-(segments[i]["end"] - segments[i]["begin"]),
                                      segments[i]["begin"] % interval, i))
        for index in order:
            wanted = residues(segments[index])
            for register, taken in enumerate(occupied):
                if not taken & wanted:
                    taken |= wanted
                    segments[index]["register"] = register
                    break
            else:
                occupied.append(set(wanted))
                segments[index]["register"] = len(occupied) - 1
        self.segments = segments
        self.register_count = len(occupied)
        self.max_live = max(sum(cycle in residues(x) for x in segments) for cycle in range(interval))

        # Write events of each register: phase and stage of the cycle at whose
        # end it is written, and what it takes
        kinds = {"input": 0, "result": 1, "segment": 2}
        self.events = [[] for _ in range(self.register_count)]
        for segment in segments:
            written = segment["begin"] - 1
            kind, index = segment["source"]
            if kind == "segment":
                index = segments[index]["register"]
            self.events[segment["register"]].append(
                {"phase": written % interval, "stage": written // interval,
                 "kind": kinds[kind], "from": index, "segment": segment})
        for events in self.events:
            events.sort(key=lambda event: event["phase"])

        def holder(operand, when):
            for segment in segments:
                if segment["value"] == operand and segment["begin"] <= when <= segment["end"]:
                    return segment["register"]
            raise ScheduleError(f"{operand} is not held in cycle {when}")

        def source_index(key):
            if key == ONE:
                return 0
            if key == MINUS_ZERO:
                return 1
            if key[0] == "port" and key[1] == "pipe":
                return 2 + key[2]
            if key[0] == "port" and key[1] == "mul":
                return 2 + s.pipes
            raise ScheduleError(f"no source for {key}")

        def read_index(operand, when):
            key = s.source_key(operand, when)
            if key[0] == "stored":
                return 3 + s.pipes + holder(operand, when)
            return source_index(key)

        self.sources = 3 + s.pipes + self.register_count

        # FMA input multiplexers: per pipe and operand, the sources and the
        # phases that select each one
        self.mux = {}
        self.negate = [0] * s.pipes
        self.valid_stage = [[None] * interval for _ in range(s.pipes)]
        self.op_at = {}
        for name, (a, b, c, negate) in s.ops.items():
            p = s.pipe[name]
            when = s.time[name]
            phase = when % interval
            if self.valid_stage[p][phase] is not None:
                raise ScheduleError(f"pipe {p} phase {phase} used twice")
            self.valid_stage[p][phase] = when // interval
            self.op_at[(p, phase)] = name
            first, second = (b, a) if s.swap[name] else (a, b)
            for k, operand in enumerate((first, second, c)):
                index = read_index(operand, when) if operand[0] != "const" else source_index(operand)
                entry = self.mux.setdefault((p, k), {})
                entry[index] = entry.get(index, 0) | (1 << phase)
            if negate:
                self.negate[p] |= 1 << phase
        for p in range(s.pipes):
            for phase in range(interval):
                if self.valid_stage[p][phase] is None:
                    raise ScheduleError(f"pipe {p} phase {phase} is idle")

        # Reciprocal, multiplies and output words
        self.recip = (s.recip_time % interval, s.recip_time // interval,
                      read_index(("op", "det"), s.recip_time))
        self.muls = []
        for which in ("u", "v"):
            when = s.mul_time[which]
            self.muls.append((when % interval, when // interval,
                              read_index(s.mul_operand[which], when)))
        self.words = []
        for word in WORDS:
            when = s.word_time[word]
            low, high = WORD_FIELDS[word]
            low_index = read_index(low, when)
            high_index = -1 if high[0] == "status" else read_index(high, when)
            self.words.append((when % interval, when // interval, low_index, high_index))

        events = [event["stage"] for row in self.events for event in row]
        events += [stage for row in self.valid_stage for stage in row]
        events += [self.recip[1]] + [m[1] for m in self.muls] + [w[1] for w in self.words]
        self.stages = max(events) + 1
        self.last_word = s.last_word()


# ----------------------------------------------------------------------------
# Check by simulation of the tables
# ----------------------------------------------------------------------------

def simulate(schedule, tables, pattern):
    """Run candidates through the tables cycle by cycle, tracking what every
    register and port holds, and compare every read with what Table 4 needs.
    pattern[n] says whether a candidate issues at the start of interval n."""
    s = schedule
    t = tables
    interval = t.interval
    names = input_names()
    ops = s.ops
    inverse_op = t.op_at
    registers = [None] * t.register_count
    pipe_history = {}
    mul_history = {}
    recip_tag = None
    recip_pending = []
    last_start = None
    words_seen = {}
    cycles = (len(pattern) + t.stages + 2) * interval

    def expected_tag(candidate, operand):
        if operand[0] == "const":
            return operand
        return (candidate, operand)

    def source_tag(index, cycle):
        if index == 0:
            return ONE
        if index == 1:
            return MINUS_ZERO
        if 2 <= index < 2 + t.pipes:
            return pipe_history.get((index - 2, cycle - FMA_LATENCY))
        if index == 2 + t.pipes:
            return mul_history.get(cycle - MUL_LATENCY)
        return registers[index - 3 - t.pipes]

    def select(p, k, phase):
        chosen = [index for index, mask in t.mux[(p, k)].items() if mask >> phase & 1]
        if len(chosen) != 1:
            raise ScheduleError(f"pipe {p} operand {k} phase {phase} selects {chosen}")
        return chosen[0]

    for cycle in range(cycles):
        number = cycle // interval
        phase = cycle % interval

        def candidate_in(stage):
            issued = number - stage
            if 0 <= issued < len(pattern) and pattern[issued]:
                return issued
            return None

        # FMA pipes
        for p in range(t.pipes):
            name = inverse_op[(p, phase)]
            candidate = candidate_in(t.valid_stage[p][phase])
            if candidate is None:
                continue
            a, b, c, negate = ops[name]
            first, second = (b, a) if s.swap[name] else (a, b)
            for k, operand in enumerate((first, second, c)):
                got = source_tag(select(p, k, phase), cycle)
                if got != expected_tag(candidate, operand):
                    raise ScheduleError(f"cycle {cycle} pipe {p} {name} operand {k}: "
                                        f"read {got}, needs {expected_tag(candidate, operand)}")
            if bool(t.negate[p] >> phase & 1) != negate:
                raise ScheduleError(f"pipe {p} phase {phase}: negation wrong for {name}")
            pipe_history[(p, cycle)] = (candidate, ("op", name))

        # Reciprocal
        while recip_pending and recip_pending[0][0] == cycle:
            recip_tag = recip_pending.pop(0)[1]
        recip_phase, recip_stage, recip_source = t.recip
        candidate = candidate_in(recip_stage)
        if phase == recip_phase and candidate is not None:
            got = source_tag(recip_source, cycle)
            if got != (candidate, ("op", "det")):
                raise ScheduleError(f"cycle {cycle}: reciprocal reads {got}")
            if last_start is not None and cycle - last_start < RECIP_BUSY:
                raise ScheduleError(f"reciprocal restarted after {cycle - last_start} cycles")
            last_start = cycle
            recip_pending.append((cycle + RECIP_LATENCY, (candidate, "r")))
        busy_mul = 0
        for which, (mul_phase, mul_stage, mul_source) in zip(("u", "v"), t.muls):
            candidate = candidate_in(mul_stage)
            if phase != mul_phase or candidate is None:
                continue
            busy_mul += 1
            operand = s.mul_operand[which]
            got = source_tag(mul_source, cycle)
            if got != (candidate, operand) or recip_tag != (candidate, "r"):
                raise ScheduleError(f"cycle {cycle}: multiply {which} reads {got} and "
                                    f"{recip_tag}")
            mul_history[cycle] = (candidate, ("mul", which))
        if busy_mul > 1:
            raise ScheduleError(f"cycle {cycle}: two multiplies at once")

        # Result port
        firing = 0
        for word, (word_phase, word_stage, low, high) in zip(WORDS, t.words):
            candidate = candidate_in(word_stage)
            if phase != word_phase or candidate is None:
                continue
            firing += 1
            low_field, high_field = WORD_FIELDS[word]
            if source_tag(low, cycle) != (candidate, low_field):
                raise ScheduleError(f"cycle {cycle}: word {word} low reads {source_tag(low, cycle)}")
            if high >= 0 and source_tag(high, cycle) != (candidate, high_field):
                raise ScheduleError(f"cycle {cycle}: word {word} high reads "
                                    f"{source_tag(high, cycle)}")
            words_seen.setdefault(candidate, []).append(word)
        if firing > 1:
            raise ScheduleError(f"cycle {cycle}: {firing} result words collide")

        # Register writes at the end of the cycle. A register has at most
        # one write event per phase.
        updates = {}
        for index, events in enumerate(t.events):
            phases = [event["phase"] for event in events]
            if len(set(phases)) != len(phases):
                raise ScheduleError(f"register {index} has two writes in one phase")
            for event in events:
                candidate = candidate_in(event["stage"])
                if phase != event["phase"] or candidate is None:
                    continue
                if event["kind"] == 0:
                    got = (candidate, ("in", names[event["from"]]))
                elif event["kind"] == 1 and event["from"] < t.pipes:
                    got = pipe_history.get((event["from"], cycle - FMA_LATENCY))
                elif event["kind"] == 1:
                    got = mul_history.get(cycle - MUL_LATENCY)
                else:
                    got = registers[event["from"]]
                wanted = (candidate, event["segment"]["value"])
                if got != wanted:
                    raise ScheduleError(f"cycle {cycle}: register {index} takes {got}, "
                                        f"needs {wanted}")
                updates[index] = got
        for index, tag in updates.items():
            registers[index] = tag

    for number, issued in enumerate(pattern):
        if issued and words_seen.get(number) != list(WORDS):
            raise ScheduleError(f"candidate {number} wrote {words_seen.get(number)}")


def check(schedule, tables):
    s = schedule
    if sorted(s.time) != sorted(s.ops):
        raise ScheduleError("not every operation is scheduled")
    slots = [(s.pipe[name], s.time[name] % s.interval) for name in s.ops]
    if len(set(slots)) != len(slots):
        raise ScheduleError("a pipe slot is used twice")
    for name, (a, b, c, _) in s.ops.items():
        for operand in (a, b, c):
            ready = s.ready(operand)
            if ready > s.time[name]:
                raise ScheduleError(f"{name} starts at {s.time[name]} before {operand} at {ready}")
    if s.mul_time["u"] < s.recip_time + RECIP_LATENCY or s.mul_time["v"] < s.recip_time + RECIP_LATENCY:
        raise ScheduleError("a multiply starts before the reciprocal is ready")
    if max(s.mul_time.values()) >= s.recip_time + RECIP_LATENCY + s.interval:
        raise ScheduleError("a multiply starts after the next reciprocal replaces r")
    if s.interval < RECIP_BUSY:
        raise ScheduleError("the reciprocal cannot start every interval")
    residues = [s.word_time[word] % s.interval for word in WORDS]
    if len(set(residues)) != len(WORDS):
        raise ScheduleError("result words collide on the result port")
    times = [s.word_time[word] for word in WORDS]
    if times != sorted(times) or len(set(times)) != len(times):
        raise ScheduleError("result words are out of order")

    patterns = [[True] * (tables.stages + 3)]
    rng = random.Random(5)
    for _ in range(6):
        patterns.append([rng.random() < 0.6 for _ in range(3 * tables.stages)])
    patterns.append([True, False] * (tables.stages + 1))
    for pattern in patterns:
        simulate(schedule, tables, pattern)


# ----------------------------------------------------------------------------
# Package output
# ----------------------------------------------------------------------------

def sv_array(name, values, kind="int"):
    if not values:
        values = [0]
    body = ", ".join(str(v) for v in values)
    lines = []
    line = f"  localparam {kind} {name} [{len(values)}] = '{{"
    for value in [str(v) for v in values]:
        if len(line) + len(value) > 96:
            lines.append(line)
            line = "    "
        line += value + ", "
    lines.append(line[:-2] + "};")
    del body
    return "\n".join(lines)


def sv_mask(value):
    return f"32'h{value:08X}"


def emit(tables_by_pipes, path, script):
    out = []
    out.append("// " + "=" * 76)
    out.append("// cau_fp_schedule_pkg.sv : schedule tables, generated by " + script)
    out.append("// " + "=" * 76)
    out.append("package cau_fp_schedule_pkg;")
    out.append("")
    out.append("  localparam int FMA_LATENCY   = %d;" % FMA_LATENCY)
    out.append("  localparam int RECIP_LATENCY = %d;" % RECIP_LATENCY)
    out.append("  localparam int MUL_LATENCY   = %d;" % MUL_LATENCY)
    out.append("  localparam int INPUT_WORDS   = %d;" % INPUT_WORDS)
    out.append("  localparam int RESULT_WORDS  = %d;" % len(WORDS))
    out.append("")
    out.append("  // Source numbers: 0 is 1.0, 1 is -0, then the pipe results, the")
    out.append("  // multiplier result and the operand registers. High half -1 is the")
    out.append("  // status word. A register write takes (kind) 0 an input word, 1 a result")
    out.append("  // port or 2 another register.")
    out.append("  localparam int SOURCE_FIRST_PIPE = 2;")
    out.append("  localparam int HIGH_STATUS       = -1;")
    kinds = {"input": 0, "result": 1, "register": 2}

    for pipes, t in tables_by_pipes.items():
        tag = f"P{pipes}"
        out.append("")
        out.append(f"  // {'-' * 70}")
        out.append(f"  // {pipes} pipes, interval {t.interval}, last word at cycle {t.last_word}")
        out.append(f"  // {'-' * 70}")
        out.append(f"  localparam int STAGES_{tag}    = {t.stages};")
        out.append(f"  localparam int REGISTERS_{tag} = {t.register_count};")
        out.append(f"  localparam int LAST_WORD_{tag} = {t.last_word};")
        event_counts = [len(events) for events in t.events]
        event_offsets = [sum(event_counts[:r]) for r in range(len(event_counts))]
        flat = [event for events in t.events for event in events]
        out.append(sv_array(f"EVENT_COUNT_{tag}", event_counts))
        out.append(sv_array(f"EVENT_OFFSET_{tag}", event_offsets))
        out.append(sv_array(f"EVENT_PHASE_{tag}", [e["phase"] for e in flat]))
        out.append(sv_array(f"EVENT_STAGE_{tag}", [e["stage"] for e in flat]))
        out.append(sv_array(f"EVENT_KIND_{tag}", [e["kind"] for e in flat]))
        out.append(sv_array(f"EVENT_FROM_{tag}", [e["from"] for e in flat]))
        counts = []
        offsets = []
        sources = []
        phases = []
        for p in range(pipes):
            for k in range(3):
                entry = sorted(t.mux[(p, k)].items())
                offsets.append(len(sources))
                counts.append(len(entry))
                for index, mask in entry:
                    sources.append(index)
                    phases.append(sv_mask(mask))
        out.append(sv_array(f"MUX_COUNT_{tag}", counts))
        out.append(sv_array(f"MUX_OFFSET_{tag}", offsets))
        out.append(sv_array(f"MUX_SOURCE_{tag}", sources))
        out.append(sv_array(f"MUX_PHASES_{tag}", phases, "logic [31:0]"))
        out.append(sv_array(f"NEGATE_PHASES_{tag}", [sv_mask(m) for m in t.negate], "logic [31:0]"))
        out.append(sv_array(f"VALID_STAGE_{tag}", [s for row in t.valid_stage for s in row]))
        out.append(sv_array(f"RECIP_{tag}", list(t.recip)))
        out.append(sv_array(f"MUL_{tag}", [x for m in t.muls for x in m]))
        out.append(sv_array(f"WORD_{tag}", [x for w in t.words for x in w]))

    # Accessors by pipe count
    def accessor(name, scalar, kind="int"):
        lines = []
        if scalar:
            lines.append(f"  function automatic {kind} schedule_{name.lower()}(input int pipes);")
        else:
            lines.append(f"  function automatic {kind} schedule_{name.lower()}(input int pipes, "
                         "input int index);")
        lines.append("    case (pipes)")
        for pipes in tables_by_pipes:
            ref = f"{name}_P{pipes}" + ("" if scalar else "[index]")
            lines.append(f"      {pipes}: return {ref};")
        lines.append("      default: return '0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        return "\n".join(lines)

    out.append("")
    out.append(f"  // {'-' * 70}")
    out.append("  // Accessors")
    out.append(f"  // {'-' * 70}")
    for name in ("STAGES", "REGISTERS", "LAST_WORD"):
        out.append(accessor(name, True))
        out.append("")
    for name in ("EVENT_COUNT", "EVENT_OFFSET", "EVENT_PHASE", "EVENT_STAGE", "EVENT_KIND",
                 "EVENT_FROM", "MUX_COUNT", "MUX_OFFSET", "MUX_SOURCE", "VALID_STAGE",
                 "RECIP", "MUL", "WORD"):
        out.append(accessor(name, False))
        out.append("")
    for name in ("MUX_PHASES", "NEGATE_PHASES"):
        out.append(accessor(name, False, "logic [31:0]"))
        out.append("")
    out.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def best_schedule(pipes, tries):
    """The shortest schedule among several tie orders, then the fewest registers."""
    best = None
    for seed in range(tries):
        try:
            schedule = Schedule(pipes, seed).run()
            tables = Tables(schedule)
        except ScheduleError:
            continue
        score = (schedule.last_word(), tables.register_count, seed)
        if best is None or score < best[0]:
            best = (score, schedule, tables)
    if best is None:
        raise ScheduleError(f"no schedule for {pipes} pipes")
    return best[1], best[2]


def describe(schedule, tables):
    s = schedule
    lines = [f"{s.pipes} pipes, interval {s.interval}: last word leaves in cycle "
             f"{s.last_word() + 1} after the issue edge's cycle 0, {tables.register_count} "
             f"operand registers ({32 * tables.register_count} flops, at least "
             f"{tables.max_live}), {tables.stages} interval stages"]
    by_time = sorted(s.ops, key=lambda name: (s.time[name], s.pipe[name]))
    lines.append("  " + " ".join(f"{name}@{s.time[name]}/{s.pipe[name]}" for name in by_time))
    lines.append(f"  recip@{s.recip_time} u@{s.mul_time['u']} v@{s.mul_time['v']} words "
                 + " ".join(f"{w}@{s.word_time[w]}" for w in WORDS))
    widths = [len(tables.mux[(p, k)]) for p in range(s.pipes) for k in range(3)]
    lines.append(f"  multiplexer inputs per pipe operand: {widths}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    parser.add_argument("--out", default=os.path.join(root, "rtl", "cau_fp_schedule_pkg.sv"))
    parser.add_argument("--tries", type=int, default=512)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed package instead of writing it")
    args = parser.parse_args()

    tables_by_pipes = {}
    try:
        for pipes in (2, 3, 4):
            schedule, tables = best_schedule(pipes, args.tries)
            check(schedule, tables)
            tables_by_pipes[pipes] = tables
            print(describe(schedule, tables))
    except ScheduleError as error:
        print(f"gen_fp_schedule: FAILED: {error}", file=sys.stderr)
        return 1

    target = args.out
    if args.check:
        target = args.out + ".check"
    emit(tables_by_pipes, target, "scripts/gen_fp_schedule.py")
    if args.check:
        with open(target) as fresh, open(args.out) as committed:
            same = fresh.read() == committed.read()
        os.remove(target)
        if not same:
            print(f"gen_fp_schedule: FAILED: {args.out} is not what the script writes",
                  file=sys.stderr)
            return 1
        print(f"gen_fp_schedule: {args.out} is up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
