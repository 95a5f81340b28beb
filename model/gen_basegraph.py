#!/usr/bin/env python3
"""Base-graph package and step programs of the Belay-HARQ LDPC encoder.

Reads the base graphs of TS 38.212, section 5.3.2, through basegraph.py,
builds the encoder's step programs for one to three circulant engines,
checks them against the reference encoder and writes rtl/ldpc_bg_pkg.sv.
A cycle model of ldpc_enc then gives the cycles per code block, which are
printed as a reStructuredText table, followed by the engine counts whose
figure at RV0 and rate 1/2 lies within 320/E + 40 cycles.

The output depends on the tables alone, so every run writes the same files.
"""

import argparse
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import basegraph  # noqa: E402

ENGINE_CHOICES = (1, 2, 3)
MAX_ENGINES = max(ENGINE_CHOICES)
SET_MAX = tuple(group[-1] for group in basegraph.LIFTING_SETS)
# odd part of the lifting sizes of a set; set 0 is taken as powers of two
SET_ODD = tuple(1 if group[0] == 2 else group[0] for group in basegraph.LIFTING_SETS)

# operand sources of an engine
SRC_READ = 0
SRC_C0 = 1
SRC_C1 = 2
SRC_SLOT = 3

# A step takes its operands two stages before it accumulates, so a slot
# written by one step is an operand from three steps later.
SLOT_DELAY = 3


class Graph:
    """Nonzero entries of one base graph and its core-parity structure.
    The programs index self.shifts: the entries in row order, then the
    zero shift and the inverse shift of p0."""

    def __init__(self, bg):
        self.bg = bg
        self.kb = basegraph.SYSTEMATIC_COLUMNS[bg]
        self.rows = basegraph.ROWS[bg]
        self.columns = basegraph.COLUMNS[bg]
        self.entries = [(row, column, tuple(shifts)) for row, column, shifts in basegraph.entries(bg)]
        self.shifts = [shifts for _, _, shifts in self.entries]
        self.by_row = [[] for _ in range(self.rows)]
        for index, (row, column, _) in enumerate(self.entries):
            self.by_row[row].append((column, index))
        self._core()

    def _core(self):
        kb = self.kb
        core = range(kb, kb + 4)

        # the entries of a core column cancel in pairs of equal shift vectors
        # when the four core rows are summed, all but one of the first column
        odd = {}
        for column in core:
            left = []
            for row in range(4):
                for entry_column, index in self.by_row[row]:
                    if entry_column != column:
                        continue
                    match = [item for item in left if self.shifts[item[1]] == self.shifts[index]]
                    if match:
                        left.remove(match[0])
                    else:
                        left.append((row, index))
            odd[column] = left
        if len(odd[kb]) != 1 or any(odd[column] for column in core if column != kb):
            raise ValueError(f"base graph {self.bg} has no double-diagonal core")
        self.odd_row, odd_index = odd[kb][0]

        # P^V p0 is the sum of the lambdas, so p0 takes the inverse shift; every
        # lifting size of a set divides the set's largest, so one value serves it
        inverse = tuple((SET_MAX[i] - self.shifts[odd_index][i]) % SET_MAX[i] for i in range(8))
        self.zero_shift = len(self.shifts)
        self.shifts.append((0,) * 8)
        self.inverse_shift = len(self.shifts)
        self.shifts.append(inverse)

        # the other core columns one at a time, each from a row where it is the
        # only unknown; that row's slot then holds it, so the map is a permutation
        self.slot_of = {kb: self.odd_row}
        self.peels = []
        used = {self.odd_row}
        while len(self.slot_of) < 4:
            for row in range(4):
                if row in used:
                    continue
                unknown = [(c, i) for c, i in self.by_row[row] if c in core and c not in self.slot_of]
                if len(unknown) != 1:
                    continue
                column, own = unknown[0]
                if any(self.shifts[own]):
                    raise ValueError(f"base graph {self.bg} row {row} shifts its own parity column")
                known = [(c, i) for c, i in self.by_row[row] if c in core and c in self.slot_of]
                self.peels.append((row, column, known))
                self.slot_of[column] = row
                used.add(row)
                break
            else:
                raise ValueError(f"base graph {self.bg} core cannot be solved")
        self.slot_map = tuple(self.slot_of[kb + k] for k in range(4))

    def systematic(self, row):
        return [(c, i) for c, i in self.by_row[row] if c < self.kb]

    def extension_operands(self, row):
        own = self.kb + row
        operands = []
        for column, index in self.by_row[row]:
            if column == own:
                if any(self.shifts[index]):
                    raise ValueError(f"row {row} shifts its own parity column")
                continue
            if column >= self.kb + 4:
                raise ValueError(f"row {row} uses extension column {column}")
            operands.append((column, index))
        return operands


class Op:
    """One engine's work in a step: the rotation of one operand into its
    accumulator, with the row's first and last flags and an optional
    write of the result into a core-parity slot."""

    __slots__ = ("source", "shift", "first", "last", "write")

    def __init__(self, source, shift):
        self.source = source
        self.shift = shift
        self.first = False
        self.last = False
        self.write = -1


class Step:
    __slots__ = ("read", "capture", "ops")

    def __init__(self, engines, read=-1, capture=-1):
        self.read = read
        self.capture = capture
        self.ops = [None] * engines


def _place(steps, engines, engine, op, start):
    """Puts op into the first step from start where the engine is idle."""
    position = start
    while True:
        while position >= len(steps):
            steps.append(Step(engines))
        if steps[position].ops[engine] is None:
            steps[position].ops[engine] = op
            return position
        position += 1


def _mark(steps, engine, start, end):
    """Sets the first and last flags of the engine's ops in steps[start:end]
    and returns the step of the last one."""
    positions = [p for p in range(start, end) if steps[p].ops[engine] is not None]
    steps[positions[0]].ops[engine].first = True
    steps[positions[-1]].ops[engine].last = True
    return positions[-1]


def core_passes(graph, engines):
    """Rows of each core pass and the columns that it reads, in column order."""
    passes = []
    for number in range(math.ceil(4 / engines)):
        rows = list(range(number * engines, min(4, number * engines + engines)))
        columns = {c for row in rows for c, _ in graph.systematic(row)}
        if number == 0:
            columns |= {0, 1}
        else:
            columns -= {0, 1}
        passes.append((rows, sorted(columns)))
    return passes


def core_program(graph, engines, orders):
    """Steps of the core passes and of the core-parity solution.

    A pass gives each engine one core row and reads the systematic columns
    that its rows use; columns 0 and 1 are read in the first pass only and
    kept in the cache registers. Each row ends by writing its lambda sum into
    the slot of its row number. The solution then runs on the free engines as
    jobs over the slots, with the p0 job first. A job takes its operands as
    they become readable, SLOT_DELAY steps after their write, and writes its
    result only once every read of the lambda in that slot has been placed.
    orders is the read order of each pass. Returns the steps and the step
    range of each pass."""
    steps = []
    ready = {}
    engine_free = [0] * engines
    ranges = []
    for number, (rows, columns) in enumerate(core_passes(graph, engines)):
        start = len(steps)
        assert sorted(orders[number]) == columns
        for column in orders[number]:
            step = Step(engines, read=column, capture=column if number == 0 and column < 2 else -1)
            for engine, row in enumerate(rows):
                for entry_column, index in graph.systematic(row):
                    if entry_column == column:
                        step.ops[engine] = Op(SRC_READ, index)
            steps.append(step)
        if number:
            for engine, row in enumerate(rows):
                for column, index in graph.systematic(row):
                    if column < 2:
                        _place(steps, engines, engine, Op(SRC_C0 + column, index), start)
        for engine, row in enumerate(rows):
            last = _mark(steps, engine, start, len(steps))
            steps[last].ops[engine].write = row
            ready[(row, 0)] = last + SLOT_DELAY
            engine_free[engine] = last + 1
        ranges.append((start, start + len(columns)))

    # jobs as (operands, destination slot), an operand as (slot, version, shift);
    # version 0 of a slot is its lambda sum, version 1 the parity block
    jobs = [([(slot, 0, graph.inverse_shift) for slot in range(4)], graph.odd_row)]
    for row, _, known in graph.peels:
        operands = [(row, 0, graph.zero_shift)]
        operands += [(graph.slot_of[column], 1, index) for column, index in known]
        jobs.append((operands, row))
    lambda_reads = [sum(1 for operands, _ in jobs for s, v, _ in operands if s == slot and v == 0)
                    for slot in range(4)]
    placed_reads = [0] * 4

    active = {}
    pending = list(range(len(jobs)))
    time = min(engine_free)
    last_write = 0
    while pending or active:
        for engine in range(engines):
            if engine not in active and time >= engine_free[engine] and pending:
                for job in pending:
                    if any(ready.get((s, v), math.inf) <= time for s, v, _ in jobs[job][0]):
                        active[engine] = [job, list(jobs[job][0]), False]
                        pending.remove(job)
                        break
            if engine not in active:
                continue
            job, left, started = active[engine]
            choice = [item for item in left if ready.get(item[:2], math.inf) <= time]
            if not choice:
                continue
            slot, version, shift = choice[0]
            destination = jobs[job][1]
            if len(left) == 1:
                own = 1 if version == 0 and slot == destination else 0
                if placed_reads[destination] + own < lambda_reads[destination]:
                    continue
            op = Op(SRC_SLOT + slot, shift)
            position = _place(steps, engines, engine, op, time)
            assert position == time
            if version == 0:
                placed_reads[slot] += 1
            left.remove(choice[0])
            if not started:
                op.first = True
                active[engine][2] = True
            if not left:
                op.last = True
                op.write = destination
                ready[(destination, 1)] = time + SLOT_DELAY
                last_write = max(last_write, time)
                engine_free[engine] = time + 1
                del active[engine]
        time += 1

    # every slot is readable from the first step of an extension group
    while len(steps) < last_write + SLOT_DELAY:
        steps.append(Step(engines))
    return steps, ranges


def group_program(graph, engines, group):
    """Steps of one extension group, rows 4 + group * engines + e on engine e.

    The group reads the union of its rows' buffer columns once: the columns
    of the first engine's row first and those of the higher engines' rows
    last, so that the rows finish in sending order. Each engine's cached and
    core-parity operands fill its idle steps, the earliest ones on engine 0
    and the latest ones on the others."""
    rows = [4 + group * engines + e for e in range(engines) if 4 + group * engines + e < graph.rows]
    operands = {row: graph.extension_operands(row) for row in rows}
    users = {}
    for engine, row in enumerate(rows):
        for column, _ in operands[row]:
            if 2 <= column < graph.kb:
                users.setdefault(column, []).append(engine)
    columns = sorted(users, key=lambda c: (min(users[c]), max(users[c]), c))
    steps = []
    for column in columns:
        step = Step(engines, read=column)
        for engine, row in enumerate(rows):
            for entry_column, index in operands[row]:
                if entry_column == column:
                    step.ops[engine] = Op(SRC_READ, index)
        steps.append(step)
    length = max([len(steps)] + [len(ops) for ops in operands.values()])
    while len(steps) < length:
        steps.append(Step(engines))
    for engine, row in enumerate(rows):
        registers = []
        for column, index in operands[row]:
            if column < 2:
                registers.append(Op(SRC_C0 + column, index))
            elif column >= graph.kb:
                registers.append(Op(SRC_SLOT + graph.slot_map[column - graph.kb], index))
        idle = [p for p in range(length) if steps[p].ops[engine] is None]
        chosen = idle[len(idle) - len(registers):] if engine > 0 else idle[:len(registers)]
        for position, op in zip(chosen, registers):
            steps[position].ops[engine] = op
        _mark(steps, engine, 0, length)
    return steps


class Schedule:
    """Step program of one base graph for one engine count: the core
    program from step 0, then the extension groups one after another."""

    def __init__(self, graph, engines, core_orders=None):
        self.graph = graph
        self.engines = engines
        self.core_orders = core_orders or [columns for _, columns in core_passes(graph, engines)]
        self.steps, self.pass_ranges = core_program(graph, engines, self.core_orders)
        self.core_length = len(self.steps)
        self.groups = math.ceil((graph.rows - 4) / engines)
        self.group_start = []
        self.group_length = []
        for group in range(self.groups):
            program = group_program(graph, engines, group)
            self.group_start.append(len(self.steps))
            self.group_length.append(len(program))
            self.steps += program


def rotate(value, shift, zc):
    """Block whose bit k is bit (k + shift) mod zc of value."""
    if shift == 0:
        return value
    mask = (1 << zc) - 1
    return ((value >> shift) | (value << (zc - shift))) & mask


def run_steps(schedule, steps, zc, ils, columns, state):
    """Executes steps in issue order as the pipeline sees the registers:
    step t takes its operands while step t - 2 accumulates. Returns the
    rows completed, by engine."""
    acc = state.setdefault("acc", [0] * schedule.engines)
    pipeline = [None, None]
    results = {}

    def retire(done):
        for engine, op, value in done:
            acc[engine] = value if op.first else acc[engine] ^ value
            if op.write >= 0:
                state["slot"][op.write] = acc[engine]
            if op.last:
                results[engine] = acc[engine]

    for step in steps + [None, None]:
        done = []
        if step is not None:
            read = columns[step.read] if step.read >= 0 else None
            for engine, op in enumerate(step.ops):
                if op is None:
                    continue
                if op.source == SRC_READ:
                    operand = read
                elif op.source == SRC_C0:
                    operand = state["c0"]
                elif op.source == SRC_C1:
                    operand = state["c1"]
                else:
                    operand = state["slot"][op.source - SRC_SLOT]
                shift = schedule.graph.shifts[op.shift][ils] % zc
                done.append((engine, op, rotate(operand, shift, zc)))
            if step.capture == 0:
                state["c0"] = read
            if step.capture == 1:
                state["c1"] = read
        if pipeline[0]:
            retire(pipeline[0])
        pipeline = [pipeline[1], done]
    return results


def encode_columns(schedule, zc, ils, systematic):
    """Codeword columns 0 .. columns - 1 by the step programs."""
    graph = schedule.graph
    state = {"slot": [None] * 4, "c0": None, "c1": None}
    run_steps(schedule, schedule.steps[:schedule.core_length], zc, ils, systematic, state)
    word = list(systematic) + [state["slot"][graph.slot_map[k]] for k in range(4)]
    for group in range(schedule.groups):
        start = schedule.group_start[group]
        steps = schedule.steps[start:start + schedule.group_length[group]]
        results = run_steps(schedule, steps, zc, ils, systematic, state)
        for engine in sorted(results):
            word.append(results[engine])
    return word


def reference_columns(graph, zc, ils, systematic):
    """Codeword columns by the reference encoder of harq_model.py."""
    import harq_model
    import numpy as np
    bits = np.array([c >> b & 1 for c in systematic for b in range(zc)], dtype=np.int8)
    coded = harq_model.ldpc_encode(bits, graph.bg, zc, ils)
    full = np.concatenate([bits[:2 * zc], coded]).astype(np.int64)
    return [int(sum(int(full[c * zc + b]) << b for b in range(zc))) for c in range(graph.columns)]


def check_programs(schedules, sizes, seed=1):
    """Encodes a random block with every schedule at every size given."""
    generator = random.Random(seed)
    for schedule in schedules:
        graph = schedule.graph
        for zc in sizes:
            ils = basegraph.set_index(zc)
            systematic = [generator.getrandbits(zc) for _ in range(graph.kb)]
            if encode_columns(schedule, zc, ils, systematic) != reference_columns(graph, zc, ils, systematic):
                raise AssertionError(f"BG{graph.bg} E={schedule.engines} Zc={zc}: program differs from the reference")


class CodeBlock:
    """One code block as the segmenter hands it over; systematic holds the
    buffer rows, or None where only the timing matters."""

    def __init__(self, bg, zc, kprime, ncb, k0, er, systematic=None):
        self.bg = bg
        self.zc = zc
        self.ils = basegraph.set_index(zc)
        self.kprime = kprime
        self.k = basegraph.SYSTEMATIC_COLUMNS[bg] * zc
        self.ncb = ncb
        self.k0 = k0
        self.er = er
        self.systematic = systematic


def needed_bits(block, column):
    """Bits of a column that bit selection takes: d index below N_cb, no filler."""
    zc = block.zc
    start = (column - 2) * zc
    count = 0
    for bit in range(zc):
        d = start + bit
        if d >= block.ncb:
            break
        if block.kprime - 2 * zc <= d < block.k - 2 * zc:
            continue
        count += 1
    return count


class EncoderModel:
    """Cycle model of ldpc_enc, with the registers of ldpc_seq and the
    engines. step() works out one cycle's decisions from the registers and
    inputs, then updates the registers as the clock edge does."""

    def __init__(self, schedules, engines):
        self.schedules = schedules
        self.engines = engines
        self.running = False
        self.block = None
        self.tokens = [None] * 4
        self.fifo = []
        self.rom = None
        self.fetch_on = False
        self.busy = [False] * engines
        self.acc = [0] * engines
        self.rotated = [0] * engines
        self.operand = [0] * engines
        self.slot = [0] * 4
        self.cache = [0, 0]
        self.buffer_out = 0
        self.cw_valid = False
        self.cw_col = 0
        self.cw_first = False
        self.cw_data = 0
        self.parity_ok = False
        self.inflight = False
        # columns sent on a read of their own, as (column, step at the head)
        self.unshared = None

    @property
    def first_column(self):
        return 2 + self.div_quotient[0]

    @property
    def last_column(self):
        return 2 + self.div_quotient[1]

    def _keep(self, group, first_lap):
        keep = []
        for engine in range(self.engines):
            row = 4 + group * self.engines + engine
            column = self.kb + row
            keep.append(row < self.rows and column <= self.last_column
                        and not (first_lap and column < self.first_column))
        return keep

    def _start_group(self, group, first_lap):
        self.fetch_step = self.schedule.group_start[group]
        self.fetch_left = self.schedule.group_length[group] - 1
        self.fetch_extension = True
        self.fetch_group = group
        self.fetch_group_start = True
        self.fetch_new_lap = not first_lap and group == 0
        self.fetch_keep = self._keep(group, first_lap)
        self.lap_first = first_lap

    def _accept(self, block):
        self.block = block
        self.schedule = self.schedules[block.bg]
        self.kb = basegraph.SYSTEMATIC_COLUMNS[block.bg]
        self.rows = basegraph.ROWS[block.bg]
        self.running = True
        self.div_rem = [block.k0, block.ncb]
        self.div_quotient = [0, 0]
        self.div_bit = 6
        self.div_done = False
        self.group_ready = False
        self.send_column = 2
        self.send_valid = block.k0 == 0
        self.first_pending = True
        self.parity_ok = False
        self.busy = [False] * self.engines
        self.hold = False
        self.fetch_on = True
        self.fetch_step = 0
        self.fetch_left = self.schedule.core_length - 1
        self.fetch_extension = False
        self.fetch_group = 0
        self.fetch_keep = [False] * self.engines
        self.fetch_group_start = False
        self.fetch_new_lap = False
        self.lap_first = True
        self.engine_lap = 0
        self.sender_lap = 0

    def _kill(self):
        self.running = False
        self.tokens = [None] * 4
        self.fifo = []
        self.rom = None
        self.fetch_on = False
        self.busy = [False] * self.engines
        self.hold = False
        self.parity_ok = False
        self.inflight = False
        self.cw_valid = False

    def _source(self, source):
        if source == SRC_READ:
            return self.buffer_out
        if source in (SRC_C0, SRC_C1):
            return self.cache[source - SRC_C0]
        return self.slot[source - SRC_SLOT]

    def step(self, cw_ready, cb_done, cb_valid, block_in):
        """One cycle; returns True when a descriptor was taken."""
        if cb_done:
            self._kill()
            return False
        if not self.running:
            if cb_valid:
                self._accept(block_in)
                return True
            return False

        block = self.block
        schedule = self.schedule
        kb = self.kb
        engines = self.engines
        token_a, token_b, token_c, token_d = self.tokens
        column = self.send_column
        advance = not self.hold

        # sender
        safe = self.div_done or column < self.last_column
        out_free = not self.cw_valid or cw_ready
        systematic = column < kb
        core = not systematic and column < kb + 4
        send_engine = (column - kb - 4) % engines
        send_ok = self.send_valid and systematic and safe and not self.inflight and out_free and advance
        source_ok = self.parity_ok if core else self.busy[send_engine]
        parity_load = self.send_valid and not systematic and safe and not self.inflight and out_free and source_ok

        # issue
        queue = self.fifo + ([self.rom] if self.rom is not None else [])
        head = queue[0] if queue else None
        extension_in_pipe = any(t and t["extension"] for t in self.tokens)
        same_lap = self.engine_lap == self.sender_lap
        gate_ok = head is not None and (not head["group_start"]
                                        or (self.send_valid and not systematic and same_lap)
                                        or (not any(self.busy) and not extension_in_pipe))
        step_ok = gate_ok and advance
        shared = send_ok and step_ok and head["step"].read == column
        issue_step = step_ok and (not send_ok or shared)
        issue_send = send_ok
        if issue_send and not shared and self.unshared is not None:
            self.unshared.append((column, head["pc"] if head else None))

        # fetch
        core_last = not self.fetch_extension and self.fetch_left == 0
        fetch = (self.fetch_on and len(queue) - issue_step <= 1
                 and not (core_last and not self.group_ready))

        # busy flags after this edge, and the hold of the next cycle
        busy_next = list(self.busy)
        for engine in range(engines):
            if advance and token_d and token_d["ops"][engine] and token_d["ops"][engine][0].last \
                    and token_d["keep"][engine]:
                busy_next[engine] = True
            elif parity_load and not core and send_engine == engine:
                busy_next[engine] = False
        token_d_next = token_c if advance else token_d
        hold_next = bool(token_d_next) and any(
            entry and entry[0].first and busy_next[e] for e, entry in enumerate(token_d_next["ops"]))

        # ---- clock edge ----
        if issue_send or parity_load:
            wrap = self.div_done and column == self.last_column
            self.send_column = 2 if wrap else column + 1
            self.sender_lap ^= wrap
        if issue_step and head["new_lap"]:
            self.engine_lap ^= 1

        # codeword register
        loaded = False
        if advance and token_b and token_b["send"]:
            self.cw_data = self.buffer_out
            self.cw_col = token_b["column"]
            self.inflight = False
            loaded = True
        if parity_load:
            if core:
                self.cw_data = self.slot[schedule.graph.slot_map[column - kb]]
            else:
                self.cw_data = self.acc[send_engine]
            self.cw_col = column
            loaded = True
        if loaded:
            self.cw_valid = True
            self.cw_first = self.first_pending
            self.first_pending = False
        elif self.cw_valid and cw_ready:
            self.cw_valid = False
        if issue_send:
            self.inflight = True

        # stage B takes its operands from the registers as they were before the edge
        operands = None
        if advance and token_b:
            operands = [self._source(entry[0].source) if entry else None for entry in token_b["ops"]]

        # stage D
        if advance and token_d:
            for engine, entry in enumerate(token_d["ops"]):
                if entry is None:
                    continue
                op = entry[0]
                value = self.rotated[engine] if op.first else self.acc[engine] ^ self.rotated[engine]
                self.acc[engine] = value
                if op.write >= 0:
                    self.slot[op.write] = value
            if token_d["core_done"]:
                self.parity_ok = True
        self.busy = busy_next
        self.hold = hold_next

        # stage C
        if advance and token_c:
            for engine, entry in enumerate(token_c["ops"]):
                if entry is not None:
                    self.rotated[engine] = rotate(self.operand[engine], entry[1], block.zc)

        # stage B, and the buffer read of stage A
        if operands is not None:
            for engine, value in enumerate(operands):
                if value is not None:
                    self.operand[engine] = value
            if token_b["capture"] >= 0:
                self.cache[token_b["capture"]] = self.buffer_out
        if advance and token_a and token_a["fetch"]:
            self.buffer_out = block.systematic[token_a["column"]] if block.systematic else 0

        # new token
        if advance:
            new = None
            if issue_step or issue_send:
                step = head["step"] if issue_step else None
                new = {
                    "fetch": issue_send or step.read >= 0,
                    "send": issue_send,
                    "column": column if issue_send else step.read,
                    "capture": step.capture if step else -1,
                    "ops": ([(op, schedule.graph.shifts[op.shift][block.ils] % block.zc) if op else None
                             for op in step.ops] if step else [None] * engines),
                    "extension": head["extension"] if step else False,
                    "keep": head["keep"] if step else [False] * engines,
                    "core_done": head["core_done"] if step else False,
                }
            self.tokens = [new, token_a, token_b, token_c]

        # step queue and fetch
        self.fifo = queue[1:] if issue_step else queue
        self.rom = None
        if fetch:
            self.rom = {"step": schedule.steps[self.fetch_step], "pc": self.fetch_step,
                        "extension": self.fetch_extension, "keep": list(self.fetch_keep),
                        "group_start": self.fetch_group_start, "new_lap": self.fetch_new_lap,
                        "core_done": core_last}
            if self.fetch_left:
                self.fetch_step += 1
                self.fetch_left -= 1
                self.fetch_group_start = False
                self.fetch_new_lap = False
            elif not self.fetch_extension:
                if self.last_column >= kb + 4:
                    first = (self.first_column - kb - 4) // engines if self.first_column >= kb + 4 else 0
                    self._start_group(first, True)
                else:
                    self.fetch_on = False
            elif self.fetch_group == (self.last_column - kb - 4) // engines:
                self._start_group(0, False)
            else:
                self._start_group(self.fetch_group + 1, self.lap_first)

        # k0 / Zc and (N_cb - 1) / Zc, one quotient bit a cycle; the groups
        # that follow from them are ready a cycle after the last bit
        self.group_ready = self.div_done
        if not self.div_done:
            for d in range(2):
                step_size = block.zc << self.div_bit
                if self.div_rem[d] > step_size or (d == 0 and self.div_rem[d] == step_size):
                    self.div_rem[d] -= step_size
                    self.div_quotient[d] |= 1 << self.div_bit
            if self.div_bit == 0:
                self.div_done = True
                if not self.send_valid:
                    self.send_column = 2 + self.div_quotient[0]
                    self.send_valid = True
            self.div_bit -= 1
        return False


def run_blocks(schedules, engines, blocks, period, limit=100000, unshared=None):
    """Runs code blocks back to back through the model, with a rate matcher
    stand-in that takes one column every period cycles and ends a block at
    E_r bits. Returns the cycles at which the descriptors were taken, with
    the cycle after the last block's end, and the columns sent in each block
    as (column, first, data)."""
    model = EncoderModel(schedules, engines)
    model.unshared = unshared
    queue = list(blocks)
    accepted = []
    sent = []
    wait = 0
    taken = 0
    for cycle in range(limit):
        cw_ready = wait == 0
        handshake = model.cw_valid and cw_ready
        done = False
        if handshake:
            block = model.block
            sent[-1].append((model.cw_col, model.cw_first, model.cw_data))
            taken += needed_bits(block, model.cw_col)
            done = taken >= block.er
        if model.step(cw_ready, done, bool(queue), queue[0] if queue else None):
            accepted.append(cycle)
            sent.append([])
            queue.pop(0)
            taken = 0
        wait = period - 1 if handshake else max(wait - 1, 0)
        if done and not queue:
            accepted.append(cycle + 1)
            return accepted, sent
    raise RuntimeError("the model did not finish")


def expected_columns(block, columns):
    """Columns in sending order until E_r bits are taken."""
    last = 2 + (block.ncb - 1) // block.zc
    column = 2 + block.k0 // block.zc
    order = []
    taken = 0
    while taken < block.er:
        order.append(column)
        taken += needed_bits(block, column)
        column = 2 if column == last else column + 1
    return [(c, i == 0, columns[c]) for i, c in enumerate(order)]


def model_check(schedules, engines, cases, seed=2):
    """Runs blocks through the cycle model and compares every column sent
    with the reference encoder."""
    generator = random.Random(seed)
    blocks = []
    for bg, zc, ncb, k0, er in cases:
        kb = basegraph.SYSTEMATIC_COLUMNS[bg]
        systematic = [generator.getrandbits(zc) for _ in range(kb)]
        blocks.append(CodeBlock(bg, zc, kb * zc, ncb, k0, er, systematic))
    _, sent = run_blocks(schedules, engines, blocks, 3)
    for block, columns in zip(blocks, sent):
        graph = schedules[block.bg].graph
        reference = reference_columns(graph, block.zc, block.ils, block.systematic)
        if columns != expected_columns(block, reference):
            raise AssertionError(f"cycle model differs at BG{block.bg} Zc={block.zc} E={engines}")


def full_block(bg, zc, er):
    n = basegraph.COLUMNS[bg] * zc - 2 * zc
    return CodeBlock(bg, zc, basegraph.SYSTEMATIC_COLUMNS[bg] * zc, n, 0, er)


def rate_half_block(bg, zc=384):
    """A full code block at RV0 and rate 1/2, the sustained workload."""
    return full_block(bg, zc, 2 * basegraph.SYSTEMATIC_COLUMNS[bg] * zc)


def block_cycles(schedules, engines, block, period=3):
    """Cycles per code block in a stream of equal blocks."""
    accepted, _ = run_blocks(schedules, engines, [block] * 4, period)
    return accepted[3] - accepted[2]


def tune_core(graph, engines):
    """Read orders of the core passes that let the systematic columns of
    the sustained workload leave on the passes' own reads.

    A column that the sender reads on a slot of its own delays the step at
    the head of the queue. Where the same pass reads that column elsewhere,
    the two reads swap places, so that one read serves both; a swap stays
    when the block takes no more cycles and fewer columns need a read of
    their own."""
    block = rate_half_block(graph.bg)
    orders = [columns for _, columns in core_passes(graph, engines)]

    def measure(candidate):
        schedule = Schedule(graph, engines, candidate)
        unshared = []
        accepted, _ = run_blocks({graph.bg: schedule}, engines, [block], 3, unshared=unshared)
        return accepted[1] - accepted[0], unshared, schedule

    best, unshared, schedule = measure(orders)
    progress = True
    while progress:
        progress = False
        for column, pc in unshared:
            if pc is None:
                continue
            number = next((n for n, (start, end) in enumerate(schedule.pass_ranges) if start <= pc < end), None)
            if number is None or column not in orders[number]:
                continue
            position = pc - schedule.pass_ranges[number][0]
            old = orders[number].index(column)
            candidate = [list(o) for o in orders]
            candidate[number][position], candidate[number][old] = column, candidate[number][position]
            cycles, new_unshared, new_schedule = measure(candidate)
            if cycles <= best and len(new_unshared) < len(unshared):
                best, unshared, schedule, orders = cycles, new_unshared, new_schedule, candidate
                progress = True
                break
    return orders


def build(check_all=False):
    """Graphs and schedules, checked against the reference encoder."""
    graphs = {bg: Graph(bg) for bg in (1, 2)}
    schedules = {(e, bg): Schedule(graphs[bg], e, tune_core(graphs[bg], e))
                 for e in ENGINE_CHOICES for bg in (1, 2)}
    sizes = basegraph.LIFTING_SIZES if check_all else (2, 7, 15, 64, 208, 384)
    check_programs(schedules.values(), sizes)
    for e in ENGINE_CHOICES:
        per_graph = {bg: schedules[(e, bg)] for bg in (1, 2)}
        cases = [(1, 384, 66 * 384, 0, 16896), (2, 7, 50 * 7, 13 * 7, 700),
                 (1, 15, 66 * 15, 33 * 15, 2000), (2, 64, 50 * 64 - 100, 0, 5000)]
        model_check(per_graph, e, cases)
    return graphs, schedules


# ---------------------------------------------------------------------------
# package text


def _list(values, width, per_line=16, indent="    "):
    items = [f"{width}'d{v}" for v in values]
    rows = [", ".join(items[i:i + per_line]) for i in range(0, len(items), per_line)]
    return "'{\n" + ",\n".join(indent + "  " + r for r in rows) + "\n" + indent + "}"


def _op_literal(op):
    if op is None:
        return "op_t'{1'b0, 3'd0, 1'b0, 1'b0, 1'b0, 2'd0, 9'd0}"
    write = op.write >= 0
    return (f"op_t'{{1'b1, 3'd{op.source}, 1'b{int(op.first)}, 1'b{int(op.last)}, "
            f"1'b{int(write)}, 2'd{op.write if write else 0}, 9'd{op.shift}}}")


def package_text(graphs, schedules):
    lines = []
    w = lines.append
    w("// Generated by model/gen_basegraph.py from the base graphs of TS 38.212, section 5.3.2; do not edit.")
    w("package ldpc_bg_pkg;")
    w("")
    w(f"  localparam int MAX_ENGINES = {MAX_ENGINES};")
    w("")
    w("  // odd part of the lifting sizes of each set index, set 0 taken as powers of two")
    w("  localparam logic [3:0] SET_ODD [8] = " + _list(SET_ODD, 4, indent="  ") + ";")
    for bg, graph in graphs.items():
        w("")
        w(f"  // base graph {bg}: nonzero entries in row order")
        w(f"  localparam int BG{bg}_ROWS = {graph.rows};")
        w(f"  localparam int BG{bg}_ENTRIES = {len(graph.entries)};")
        w(f"  localparam logic [6:0] BG{bg}_COLUMN [{len(graph.entries)}] = "
          + _list([c for _, c, _ in graph.entries], 7, indent="  ") + ";")
        w("")
        w(f"  // shift coefficient V of each entry for set indices 0 to 7, then the zero shift")
        w(f"  // ({graph.zero_shift}) and the inverse shift of p0 in row {graph.odd_row} ({graph.inverse_shift})")
        w(f"  localparam logic [8:0] BG{bg}_SHIFT [{len(graph.shifts)}][8] = '{{")
        for index, shifts in enumerate(graph.shifts):
            if index < len(graph.entries):
                row, column, _ = graph.entries[index]
                note = f"row {row} column {column}"
            else:
                note = "zero" if index == graph.zero_shift else "inverse p0"
            comma = "," if index + 1 < len(graph.shifts) else ""
            w("    '{" + ", ".join(f"9'd{v}" for v in shifts) + "}" + comma + f"  // {note}")
        w("  };")
        w("")
        w("  // core parity: slot of the core-parity register that holds p0 to p3")
        w(f"  localparam logic [1:0] BG{bg}_PARITY_SLOT [4] = " + _list(graph.slot_map, 2, indent="  ") + ";")

    w("")
    w("  // one engine's part of a step: operand source (0 read, 1 and 2 cached")
    w("  // columns 0 and 1, 3 to 6 slots 0 to 3), row flags, slot write, and the")
    w("  // index of its shift in the graph's shift table")
    w("  typedef struct packed {")
    w("    logic op;")
    w("    logic [2:0] source;")
    w("    logic first;")
    w("    logic last;")
    w("    logic write;")
    w("    logic [1:0] slot;")
    w("    logic [8:0] entry;")
    w("  } op_t;")
    w("")
    w("  typedef struct packed {")
    w("    logic read;")
    w("    logic capture;")
    w("    logic cache;")
    w("    op_t [MAX_ENGINES-1:0] ops;")
    w("  } step_t;")

    order = [(e, bg) for e in ENGINE_CHOICES for bg in (1, 2)]
    base = {}
    total = 0
    for key in order:
        base[key] = total
        total += len(schedules[key].steps)
    max_groups = 64

    def table(name, value):
        outer = []
        for e in ENGINE_CHOICES:
            outer.append("'{" + ", ".join(str(value(schedules[(e, bg)])) for bg in (1, 2)) + "}")
        return f"  localparam int {name} [{len(ENGINE_CHOICES)}][2] = '{{" + ", ".join(outer) + "};"

    w("")
    w("  // step programs, indexed [engines - 1][base graph - 1]: the core program from")
    w("  // step 0, then the extension groups of rows 4 + g * engines + e")
    w(table("PROGRAM_BASE", lambda s: base[(s.engines, s.graph.bg)]))
    w(table("PROGRAM_LENGTH", lambda s: len(s.steps)))
    w(table("CORE_LENGTH", lambda s: s.core_length))
    for name, attribute, width in (("GROUP_START", "group_start", 9), ("GROUP_LENGTH", "group_length", 5)):
        blocks = []
        for e in ENGINE_CHOICES:
            inner = []
            for bg in (1, 2):
                values = getattr(schedules[(e, bg)], attribute)
                values = values + [0] * (max_groups - len(values))
                inner.append(_list(values, width, per_line=14, indent="      "))
            blocks.append("    '{\n      " + ",\n      ".join(inner) + "\n    }")
        w(f"  localparam logic [{width - 1}:0] {name} [{len(ENGINE_CHOICES)}][2][{max_groups}] = '{{")
        w(",\n".join(blocks))
        w("  };")

    w("")
    w(f"  localparam int PROGRAM_STEPS = {total};")
    w("  localparam step_t PROGRAM [PROGRAM_STEPS] = '{")
    entries = []
    for key in order:
        schedule = schedules[key]
        e, bg = key
        for number, step in enumerate(schedule.steps):
            read = step.read >= 0
            ops = ", ".join(_op_literal(step.ops[k] if k < e else None) for k in reversed(range(MAX_ENGINES)))
            if number < schedule.core_length:
                note = f"E{e} BG{bg} core {number}"
            else:
                group = max(g for g in range(schedule.groups) if schedule.group_start[g] <= number)
                note = f"E{e} BG{bg} group {group} step {number - schedule.group_start[group]}"
            if read:
                columns = {schedule.graph.entries[op.shift][1] for op in step.ops if op and op.source == SRC_READ}
                assert columns == {step.read}, "a read step needs an engine that takes the read"
                note += f" reads {step.read}"
            entries.append((f"    '{{1'b{int(read)}, 1'b{int(step.capture >= 0)}, 1'b{int(step.capture == 1)}, "
                            f"{{{ops}}}}}", note))
    for i, (text, note) in enumerate(entries):
        w(text + ("," if i + 1 < len(entries) else "") + "  // " + note)
    w("  };")
    w("")
    w("endpackage")
    return "\n".join(lines) + "\n"


def count_table(schedules):
    """Derived cycles per code block, BG1 at Zc = 384, as an rst table, and
    the engine counts whose RV0 figure lies within 320/E + 40."""
    rows = []
    within = []
    for e in ENGINE_CHOICES:
        per_graph = {bg: schedules[(e, bg)] for bg in (1, 2)}
        whole = block_cycles(per_graph, e, full_block(1, 384, 66 * 384))
        rv0 = block_cycles(per_graph, e, rate_half_block(1))
        bound = 320 / e + 40
        rows.append((str(e), str(whole), str(rv0), f"{bound:.1f}"))
        if rv0 <= bound:
            within.append(e)
    header = ("Engines E", "Whole codeword", "RV0, rate 1/2", "320/E + 40")
    widths = [max(len(r[i]) for r in [header] + rows) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(c.ljust(width) for c, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(c.ljust(width) for c, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text), within


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", type=pathlib.Path, default=HERE.parent / "rtl" / "ldpc_bg_pkg.sv")
    parser.add_argument("--check", action="store_true", help="check the programs at all 51 lifting sizes")
    args = parser.parse_args()

    graphs, schedules = build(args.check)
    args.package.write_text(package_text(graphs, schedules))
    table, within = count_table(schedules)
    print(table)
    print()
    print("engines within 320/E + 40: " + " ".join(str(e) for e in within))


if __name__ == "__main__":
    main()
