#!/usr/bin/env python3
# Trace compressor cycle model

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

from trace_model import (
    ATTRIBUTE_FIELDS, OVERFLOW, OVERFLOW_LIMIT, STREAMS, SYNC, WORD_BITS, Header, StreamFilter,
    StreamPredictor, WordPacker, hit_token, overflow_token, sync_token,
)

SYNC_BITS = 32
HIT_BITS = 12
OVERFLOW_BITS = 24
# Cycles that an overflow token waits for room beside the heads before it is counted first
OVERFLOW_PATIENCE = 16
# Longest FIFO entry that a token of a stream that is behind may join
MERGE_BITS = 48
# Entries that a pair may leave in a FIFO, counted as sent, before the stream takes no new pair
SENT_LIMIT = 2
CLOSE = "close"

# Stages 3, 4 and 5 sit between the credit check and the FIFO write
MIDDLE_STAGES = 3

# Words that can still reach the buffer once the selector stops: the stage 8 register,
# the residue, and two selections in flight, each with up to 124 pad bits
BUFFER_MARGIN = 8


@dataclass
class CycleConfig:
    lanes: int = 6
    fifo_depth: int = 8
    merge_bits: int = MERGE_BITS
    credit_bypass: bool = False
    overflow: str = "beside"
    # Lead pair rule: "lead_yields", "lead" (the pair goes first and may push heads out) or "none"
    pair: str = "lead_yields"
    sent_limit: int = SENT_LIMIT
    selector: str = "window"
    budget: str = "two_words"
    sync_interval: int = 0
    buffer_depth: int = 128
    filters: list = None


class Entry:
    __slots__ = ("stream", "restart", "token", "capture", "joined")

    def __init__(self, stream, restart, token, capture):
        self.stream = stream
        self.restart = restart
        self.token = token
        self.capture = capture
        self.joined = []

    @property
    def bits(self):
        return ((SYNC_BITS if self.restart else 0) + (self.token.bits if self.token else 0)
                + sum(token.bits for token in self.joined))

    def tokens(self):
        tokens = [sync_token(self.stream)] if self.restart else []
        if self.token:
            tokens.append(self.token)
        return tokens + self.joined


class Choice:
    __slots__ = ("pops", "entries", "overflow", "alone")

    def __init__(self):
        self.pops = [0] * STREAMS
        self.entries = []
        self.overflow = None
        self.alone = False


class CycleModel:
    def __init__(self, config=None):
        self.config = config or CycleConfig()
        self.filters = self.config.filters or [StreamFilter() for _ in range(STREAMS)]
        self.predictors = [StreamPredictor(stream) for stream in range(STREAMS)]
        self.enabled = [False] * STREAMS
        self.restart_pending = [False] * STREAMS
        self.periodic_request = [False] * STREAMS
        self.credits = [self.config.fifo_depth] * STREAMS
        self.credit_return = [0] * STREAMS
        self.drop_counts = [0] * STREAMS
        self.pipes = [deque([None] * MIDDLE_STAGES) for _ in range(STREAMS)]
        self.fifos = [deque() for _ in range(STREAMS)]
        self.turn = 0
        self.lead_paired = False
        self.sent = [0] * STREAMS
        self.arriving = [0] * STREAMS
        self.overflow_pointer = 0
        self.overflow_wait = 0
        self.fill = 0
        self.selected = None
        self.placed = None
        self.residue_budget = None
        self.packer = WordPacker()
        self.word_register = None
        self.buffer = deque()
        self.output = None
        self.word_count = 0
        self.periodic_next = 0
        self.cycle = 0

        # Results
        self.words = []
        self.log = [[] for _ in range(STREAMS)]
        self.captures = {}
        self.latencies = []
        self.accepted = []
        self.drops = [0] * STREAMS
        self.carried_restarts = 0
        self.lone_restarts = 0
        self.max_residue = 0
        self.max_window = 0
        self.max_fifo = 0
        self.max_buffer = 0

    # Stage 6

    def select(self):
        if len(self.buffer) + BUFFER_MARGIN > self.config.buffer_depth:
            return None, [0] * STREAMS
        if self.config.selector == "window":
            return self.select_window()
        return self.select_free_part()

    def order(self):
        return [(self.turn + offset) % STREAMS for offset in range(STREAMS)]

    def residue_met(self):
        # Follow the packer through the batch in flight, after which it sends at most one word
        length = self.packer.length
        for token in self.placed or ():
            if token == CLOSE or token.kind == SYNC:
                length += -length % WORD_BITS
            if token != CLOSE:
                length += token.bits
        return length - WORD_BITS if length >= WORD_BITS else length

    def batch_room(self):
        # A batch without a sync may fill two words less the residue that it meets
        self.residue_budget = self.residue_met()
        if self.config.budget == "one_word":
            return WORD_BITS
        return 2 * WORD_BITS - self.residue_budget

    def next_overflow(self):
        for offset in range(STREAMS):
            stream = (self.overflow_pointer + offset) % STREAMS
            if self.drop_counts[stream]:
                return stream
        return None

    def heads(self):
        return [self.fifos[stream][0] for stream in self.order() if self.fifos[stream]]

    def sent_after(self, stream):
        # Shift the FIFO by one entry when any entry leaves it, and keep the rest counted as sent
        removed = self.sent[stream] + self.arriving[stream]
        return removed - 1 if removed else 0

    def lead_pair(self):
        # The stream that leads the order takes its second entry with the head, unless either is a restart
        stream = self.turn
        fifo = self.fifos[stream]
        if self.config.pair not in ("lead", "lead_yields") or self.config.selector != "window" or len(fifo) < 2:
            return False
        if fifo[0].restart or fifo[1].restart:
            return False

        # The pair reaches the FIFO a cycle after the choice and leaves one more sent entry there. A
        # stream chosen in every cycle keeps its sent entries, so it pairs only while below the limit.
        return self.sent_after(stream) < self.config.sent_limit

    def take_overflow(self, stream):
        token = overflow_token(stream, self.drop_counts[stream])
        self.drop_counts[stream] = 0
        self.overflow_pointer = (stream + 1) % STREAMS
        return token

    def select_window(self):
        room = self.batch_room()
        choice = self.choose(room, self.lead_paired)

        # Under the "lead_yields" rule the pair goes only where it fits and leaves no head of a stream that
        # is behind waiting. Otherwise the choice is made again as if the lead had no pair, so the other
        # heads and the overflow token are chosen as usual.
        if self.lead_paired and self.config.pair == "lead_yields" and self.pair_yields(choice):
            choice = self.choose(room, False)
        return self.commit(choice)

    def pair_yields(self, choice):
        if choice.alone:
            return True

        # Judge each stream on its FIFO before the choice
        for stream, fifo in enumerate(self.fifos):
            behind = fifo and (len(fifo) >= 2 or fifo[0].joined)
            if behind and not choice.pops[stream]:
                return True
        return False

    def choose(self, room, paired):
        # Decide the batch from the FIFO heads without popping them, so that a choice can be dropped
        choice = Choice()
        first = None
        total = 0
        beside = self.config.overflow in ("beside", "beside_fitting")

        # Count one overflow token first so that it can't starve. Under the "first" policy it
        # waits when the first head would then not fit, because a sync and a long residual
        # (up to 124 bits) would otherwise stay blocked while its stream keeps dropping. The
        # "beside" policy of the RTL counts it first only after OVERFLOW_PATIENCE cycles of waiting.
        pending = self.next_overflow()
        heads = self.heads()
        due = beside and self.overflow_wait >= OVERFLOW_PATIENCE
        if due:
            # While any hit is among the heads, wait until the last head in the order is one
            hits = [not entry.restart and entry.bits == HIT_BITS for entry in heads[:self.config.lanes]]
            due = not any(hits) or hits[-1]
        if pending is not None and (self.config.overflow in ("first", "always") or due):
            head = heads[0] if heads else None
            if (self.config.overflow == "always" or head is None
                    or head.bits + OVERFLOW_BITS <= (WORD_BITS if head.restart else room)):
                first = pending
                total = OVERFLOW_BITS

        # Take FIFO heads in round-robin order up to the first that does not fit
        # A batch that holds a sync stays within one word, since the sync starts a word. The
        # lead pair counts as one entry of its combined length.
        synced = False
        taken = 0
        waiting = False
        for position, stream in enumerate(self.order()):
            fifo = self.fifos[stream]
            if not fifo:
                continue
            if taken == self.config.lanes:
                waiting = True
                break
            entries = [fifo[0], fifo[1]] if position == 0 and paired else [fifo[0]]
            bits = sum(entry.bits for entry in entries)
            restart = entries[0].restart
            limit = WORD_BITS if synced or restart else room
            if total + bits > limit or (restart and synced):
                if len(entries) == 1:
                    waiting = True
                    break

                # Send the head alone, without the overflow token, and nothing behind it. The
                # "lead_yields" rule drops this choice and chooses again without the pair.
                entries = entries[:1]
                bits = entries[0].bits
                choice.alone = True
                first = None
                total = 0
            choice.entries.extend(entries)
            choice.pops[stream] = len(entries)
            total += bits
            synced = synced or restart
            taken += 1
            if choice.alone:
                break

        # Under the "last" policy an overflow token takes only the room left. Under the "beside"
        # policy it goes only when every head was taken and still fits beside it, so that it
        # never takes the room in which a stream that is behind catches up. The
        # "beside_fitting" policy lets it go while a head waits.
        choice.overflow = first
        limit = WORD_BITS if synced else room
        fitting = first is None and pending is not None and not choice.alone and total + OVERFLOW_BITS <= limit
        if self.config.overflow == "last" and fitting and taken < self.config.lanes:
            choice.overflow = pending
        if self.config.overflow == "beside" and fitting and not waiting:
            choice.overflow = pending
        if self.config.overflow == "beside_fitting" and fitting:
            choice.overflow = pending
        return choice

    def commit(self, choice):
        for stream, count in enumerate(choice.pops):
            for _ in range(count):
                self.fifos[stream].popleft()
        overflow = [] if choice.overflow is None else [self.take_overflow(choice.overflow)]
        if self.config.overflow in ("beside", "beside_fitting"):
            self.overflow_wait = 0 if overflow or self.next_overflow() is None else self.overflow_wait + 1

        # Put the sync first so that it can start a word
        synced = [token for entry in choice.entries if entry.restart for token in entry.tokens()]
        others = [token for entry in choice.entries if not entry.restart for token in entry.tokens()]
        tokens = synced + overflow + others
        return tokens or None, choice.pops

    def select_free_part(self):
        # Only heads that fit the free part of the current word are taken, and overflow
        # tokens fill what is left. The word is closed with pad nibbles when the next head or
        # overflow token does not fit, or no hit token would.
        pops = [0] * STREAMS
        tokens = []
        free = WORD_BITS - self.fill
        close = False
        for stream in self.order():
            if not self.fifos[stream]:
                continue
            entry = self.fifos[stream][0]
            if pops.count(1) == self.config.lanes:
                break
            if entry.bits > free or (entry.restart and free < WORD_BITS):
                close = True
                break
            self.fifos[stream].popleft()
            pops[stream] = 1
            tokens.extend(entry.tokens())
            free -= entry.bits
        stream = self.next_overflow()
        while stream is not None and not close and len(tokens) < self.config.lanes and free >= OVERFLOW_BITS:
            tokens.append(self.take_overflow(stream))
            free -= OVERFLOW_BITS
            stream = self.next_overflow()
        if stream is not None and free < OVERFLOW_BITS:
            close = True
        self.fill = WORD_BITS - free
        if close or free < HIT_BITS:
            tokens.append(CLOSE)
            self.fill = 0
        return tokens or None, pops

    # Stage 8

    def place(self, tokens):
        for token in tokens:
            if token == CLOSE:
                self.packer.align()
                continue
            start, end = self.packer.append(token)
            if token.kind == SYNC:
                self.log[token.stream].append((SYNC, start // WORD_BITS))
            elif token.kind == OVERFLOW:
                self.log[token.stream].append((OVERFLOW, token.value >> 8))
            else:
                self.log[token.stream].append(("header", token.header))
                self.captures.setdefault((end - 1) // WORD_BITS, []).append(token.capture)
        self.max_window = max(self.max_window, self.packer.length)

    def upstream_idle(self):
        return (self.selected is None
                and not any(self.fifos)
                and all(entry is None for pipe in self.pipes for entry in pipe)
                and not any(self.restart_pending)
                and not any(self.periodic_request)
                and not any(self.drop_counts))

    def merge(self, tokens, enables):
        if tokens:
            self.place(tokens)
        word = None
        if self.packer.has_word():
            word = self.packer.pop_word()
        elif not any(enables) and self.upstream_idle():
            word = self.packer.pad_out()
        self.max_residue = max(self.max_residue, self.packer.length)
        if word is None:
            return None
        return word, self.packer.word_index - 1

    def count_word(self, enables, requests):
        if self.config.sync_interval == 0:
            return
        self.word_count += 1
        if self.word_count < self.config.sync_interval:
            return
        self.word_count = 0
        for offset in range(STREAMS):
            stream = (self.periodic_next + offset) % STREAMS
            if enables[stream]:
                requests[stream] = True
                self.periodic_next = (stream + 1) % STREAMS
                return

    # Stage 2

    def capture(self, stream, header, enabled, syncreq):
        if enabled and not self.enabled[stream]:
            self.restart_pending[stream] = True
        if enabled and (syncreq or self.periodic_request[stream]):
            self.restart_pending[stream] = True
        if not enabled:
            self.restart_pending[stream] = False
            header = None
        if header is not None and not self.filters[stream].passes(header):
            header = None

        available = self.credits[stream]
        if self.config.credit_bypass:
            available += self.credit_return[stream]
        if header is not None and available == 0:
            self.drop_counts[stream] = min(self.drop_counts[stream] + 1, OVERFLOW_LIMIT)
            self.drops[stream] += 1
            return None, 0
        if header is None and not (self.restart_pending[stream] and available):
            return None, 0

        # Carry the restart on this header, or send it alone
        restart = self.restart_pending[stream]
        self.restart_pending[stream] = False
        if restart:
            self.predictors[stream].restart()
            if header is None:
                self.lone_restarts += 1
            else:
                self.carried_restarts += 1
        token = None
        if header is not None:
            token = self.predictors[stream].encode(header)
            token.capture = self.cycle
        return Entry(stream, restart, token, self.cycle), 1

    def step(self, headers=None, enables=None, syncreq=False, atb_ready=True):
        headers = headers or {}
        if enables is None:
            enables = self.enabled
        cycle = self.cycle

        # ATB transfer and stage 9
        output = self.output
        if output is not None and atb_ready:
            word, index = output
            self.words.append(word)
            for capture in self.captures.pop(index, ()):
                self.latencies.append((capture, cycle + 1 - capture))
            output = None
        if self.word_register is not None:
            self.buffer.append(self.word_register)
        if output is None and self.buffer:
            output = self.buffer.popleft()
        if len(self.buffer) > self.config.buffer_depth:
            raise AssertionError("cycle %d: trace buffer overflow" % cycle)
        self.max_buffer = max(self.max_buffer, len(self.buffer))
        self.output = output

        # Stages 8, 7 and 6
        requests = [False] * STREAMS
        self.word_register = self.merge(self.placed, enables)

        # Check the residue that the batch in flight was budgeted for
        if self.selected is not None and self.residue_budget not in (None, self.packer.length):
            raise AssertionError("cycle %d: batch budgeted for a residue of %d bits meets %d" %
                                 (cycle, self.residue_budget, self.packer.length))

        if self.word_register is not None:
            self.count_word(enables, requests)
        self.placed = self.selected
        unchosen = [len(fifo) for fifo in self.fifos]
        lead = self.turn
        self.lead_paired = self.lead_pair()
        self.selected, pops = self.select()

        # Start the order one stream later every cycle, whatever was taken
        self.turn = (self.turn + 1) % STREAMS

        # Update the sent counts with the pops that reach the FIFOs in this cycle
        for stream in range(STREAMS):
            self.sent[stream] = self.sent_after(stream)
            if self.sent[stream] + pops[stream] - 1 > self.config.sent_limit:
                raise AssertionError("cycle %d: stream %d FIFO would hold more than %d sent entries" %
                                     (cycle, stream, self.config.sent_limit))
        self.arriving = list(pops)

        # Stages 2 to 5
        accepted = 0
        for stream in range(STREAMS):
            entry, spent = self.capture(stream, headers.get(stream), enables[stream], syncreq)
            if entry is not None and entry.token is not None:
                accepted += 1
            pipe = self.pipes[stream]
            pipe.appendleft(entry)
            written = pipe.pop()
            joined = 0
            if written is not None:
                # A token of a stream that is behind joins the tail entry, and its credit returns
                # The entry behind the lead head stays whole, because it may leave in the pair.
                fifo = self.fifos[stream]
                tail = fifo[-1] if fifo else None
                behind = 3 if stream == lead else 2
                if (unchosen[stream] >= behind and not written.restart and tail is not None and not tail.restart
                        and tail.bits + written.bits <= self.config.merge_bits):
                    tail.joined.append(written.token)
                    joined = 1
                else:
                    fifo.append(written)
                if len(fifo) > self.config.fifo_depth:
                    raise AssertionError("cycle %d: stream %d FIFO overflow" % (cycle, stream))
            self.max_fifo = max(self.max_fifo, len(self.fifos[stream]))
            self.credits[stream] += self.credit_return[stream] - spent
            self.credit_return[stream] = pops[stream] + joined
            self.periodic_request[stream] = requests[stream]
        self.accepted.append(accepted)
        self.enabled = list(enables)
        self.cycle += 1

    def idle(self):
        return (self.upstream_idle()
                and self.placed is None
                and self.packer.length == 0
                and self.word_register is None
                and self.output is None
                and not self.buffer)

    def drain(self, limit=2000, ready=None):
        for _ in range(limit):
            if self.idle():
                return
            self.step({}, [False] * STREAMS, atb_ready=ready() if ready else True)
        raise AssertionError("not idle %d cycles after the last header" % limit)

    def traced_headers(self, stream):
        return [item for kind, item in self.log[stream] if kind == "header"]

    def headers_between(self, first, last):
        return sum(self.accepted[first:last])


# Workloads

def hit_stream_workload(streams, cycles, stride=64, start=40):
    # Send two headers per stream before the full-rate part, spaced out, to warm the contexts
    schedule = {}
    for stream in range(streams):
        schedule.setdefault(8 + 4 * stream, {})[stream] = 0
        schedule.setdefault(10 + 4 * stream, {})[stream] = 1
    enables = [stream < streams for stream in range(STREAMS)]
    for cycle in range(start + cycles):
        numbers = schedule.get(cycle, {})
        if cycle >= start:
            numbers = {stream: cycle - start + 2 for stream in range(streams)}
        headers = {}
        for stream, number in numbers.items():
            headers[stream] = Header(0x105 + 0x111 * stream, ((stream + 1) << 32) + stride * number,
                                     length=3, size=4, burst=1, cache=0xF, prot=2, qos=stream)
        yield headers, enables


def single_stream_workload(cycles):
    # Four IDs in turn, each with its own stride, and an occasional jump
    enables = [stream == 0 for stream in range(STREAMS)]
    addresses = [0x80000000 + 0x100000 * id for id in range(4)]
    strides = [64, 128, -32, 4096]
    for cycle in range(cycles):
        id = cycle % 4
        addresses[id] += strides[id] if cycle % 37 else 0x12345
        yield {0: Header(0x20 + id, addresses[id] & ((1 << 40) - 1), length=id, size=3, burst=1,
                         cache=0x3, prot=0, qos=1)}, enables


def long_token_workload(cycles):
    # Stream 0 jumps at random with new attributes, so every header is a 92-bit residual,
    # and streams 1 to 5 are hit streams
    generator = random.Random(7)
    enables = [stream < 6 for stream in range(STREAMS)]
    for cycle, (headers, _) in enumerate(hit_stream_workload(6, cycles)):
        if cycle >= 40:
            attributes = [1 + generator.randrange((1 << width) - 1) for name, width in ATTRIBUTE_FIELDS]
            headers[0] = Header.from_attributes(0x0F0, generator.randrange(1 << 40), attributes)
        yield headers, enables


def mixed_workload(lengths, cycles, starts=None):
    # Each stream sends hits on a stride of 0x100008 (a length of 3 nibbles), or residual tokens
    # of its length from two deltas of length - 7 nibbles in turn, all at full rate from one enable
    # unless starts holds a later first cycle for a stream
    starts = starts or {}
    enables = [stream in lengths for stream in range(STREAMS)]
    addresses = {stream: (8 + stream) << 36 for stream in lengths}
    for cycle in range(cycles):
        headers = {}
        for stream, length in lengths.items():
            if cycle < starts.get(stream, 0):
                continue
            if length == HIT_BITS // 4:
                addresses[stream] += 0x100008
            else:
                addresses[stream] += 1 << (4 * (length - 8) + cycle % 2)
            headers[stream] = Header((stream << 9) | 3, addresses[stream] & ((1 << 40) - 1), length=0, size=3,
                                     burst=1, cache=stream + 2, prot=(stream + 1) % 8, qos=stream)
        yield headers, enables


# Token nibbles of each stream in the bench's full-rate mixes at LANES = 6
FIVE_HITS = {stream: 3 for stream in range(5)}
FOUR_HITS_8_9 = {0: 3, 1: 3, 2: 3, 3: 3, 4: 8, 5: 9}
ONE_HIT_12_13 = {7: 3, 5: 12, 6: 13}
BENCH_MIXES = (
    {**FIVE_HITS, 5: 11},
    {**FIVE_HITS, 5: 13},
    FOUR_HITS_8_9,
    {0: 3, 1: 3, 2: 11, 3: 11},
    {**FIVE_HITS, 5: 17},
    ONE_HIT_12_13,
    {7: 3, 5: 10, 6: 15},
    {7: 3, 5: 12, 6: 14},
    {7: 3, 5: 13, 6: 16},
    {3: 3, 1: 12, 2: 13},
    {3: 3, 1: 10, 2: 15},
    {3: 3, 1: 12, 2: 14},
)


def mix_label(lengths):
    return ", ".join("%d: %d" % (stream, lengths[stream]) for stream in sorted(lengths))


def run(model, workload):
    for headers, enables in workload:
        model.step(headers, enables)
    model.drain()
    return model


# Review cases

def full_rate_case(fifo_depth=6, lanes=6, selector="window", credit_bypass=False, sync_interval=0,
                   stride=64, overflow="first", merge_bits=0):
    config = CycleConfig(lanes=lanes, fifo_depth=fifo_depth, selector=selector, merge_bits=merge_bits,
                         credit_bypass=credit_bypass, sync_interval=sync_interval, overflow=overflow)
    model = run(CycleModel(config), hit_stream_workload(6, 2000, stride))
    window = (540, 1540)
    latencies = [latency for capture, latency in model.latencies if window[0] <= capture < window[1]]
    return {
        "headers_per_kcycle": model.headers_between(*window),
        "drops": sum(model.drops),
        "latency_min": min(latencies),
        "latency_max": max(latencies),
        "max_residue": model.max_residue,
        "max_window": model.max_window,
        "model": model,
    }


def window_latency(model, first, last):
    return max(latency for capture, latency in model.latencies if first <= capture < last)


def mixed_case(lengths=None, fifo_depth=8, merge_bits=MERGE_BITS, budget=CycleConfig.budget, phase=0,
               pair=CycleConfig.pair, overflow=CycleConfig.overflow, sync_request=None, starts=None):
    lengths = lengths or {**FIVE_HITS, 5: 11}
    config = CycleConfig(fifo_depth=fifo_depth, merge_bits=merge_bits, budget=budget, pair=pair, overflow=overflow)
    model = CycleModel(config)

    # Enable after phase idle cycles, to start the order at another stream
    for _ in range(phase):
        model.step({}, [False] * STREAMS)

    # Run 100 cycles past the last window, so that none of its tokens waits for the drain's pad nibbles
    for cycle, (headers, enables) in enumerate(mixed_workload(lengths, 8100, starts)):
        model.step(headers, enables, syncreq=cycle == sync_request)
    model.drain()
    return {
        "nibbles": sum(lengths.values()),
        "window_3000": model.headers_between(phase + 3000, phase + 4000),
        "window_7000": model.headers_between(phase + 7000, phase + 8000),
        "latency_3000": window_latency(model, phase + 3000, phase + 4000),
        "latency_7000": window_latency(model, phase + 7000, phase + 8000),
        "drops": sum(model.drops),
        "latency_max": max(latency for capture, latency in model.latencies),
        "max_residue": model.max_residue,
        "max_window": model.max_window,
        "model": model,
    }


def long_token_case(overflow="first", sync_interval=4):
    model = run(CycleModel(CycleConfig(overflow=overflow, sync_interval=sync_interval)), long_token_workload(2000))
    return {
        "headers_per_kcycle": model.headers_between(540, 1540),
        "drops": sum(model.drops),
        "model": model,
    }


def single_stream_case(sync_interval=2, headers=1000):
    model = run(CycleModel(CycleConfig(sync_interval=sync_interval)), single_stream_workload(headers))
    return {
        "headers": sum(model.accepted),
        "drops": sum(model.drops),
        "carried_restarts": model.carried_restarts,
        "lone_restarts": model.lone_restarts,
        "max_residue": model.max_residue,
        "latency_max": max(latency for capture, latency in model.latencies),
        "model": model,
    }


def residue_case():
    # Leave 4 bits in the residue with 11 hits, then send a sync and an 80-bit residual
    model = CycleModel()
    enables = [True] * STREAMS
    hits = [hit_token(number % STREAMS, number) for number in range(11)]
    model.merge(hits[:6], enables)
    model.merge(hits[6:], enables)
    residue_before = model.packer.length
    residual = StreamPredictor(0).encode(Header(0x2A, 0x123456789A, length=0x0F, cache=0x7))
    model.max_window = 0
    model.merge([sync_token(0), residual], enables)
    return {
        "residual_bits": residual.bits,
        "residue_before": residue_before,
        "window": model.max_window,
        "residue_after": model.packer.length,
    }


CASES = (
    ("N = 6, D = 6, stride 64", {}),
    ("N = 6, D = 6, one address", {"stride": 0}),
    ("N = 6, D = 4, one address", {"fifo_depth": 4, "stride": 0}),
    ("N = 6, D = 4, one address, credit usable from its register", {"fifo_depth": 4, "stride": 0,
                                                                    "credit_bypass": True}),
    ("N = 6, D = 4, stride 64", {"fifo_depth": 4}),
    ("N = 6, D = 6, one address, fit the free part of the word", {"selector": "free_part", "stride": 0}),
    ("N = 6, D = 6, stride 64, fit the free part of the word", {"selector": "free_part"}),
    ("N = 6, D = 6, stride 64, SYNC_INTERVAL = 64", {"sync_interval": 64}),
    ("N = 6, D = 6, stride 64, SYNC_INTERVAL = 64, overflow last", {"sync_interval": 64, "overflow": "last"}),
)


MIXED_CASES = tuple((mix_label(lengths), {"lengths": lengths}) for lengths in BENCH_MIXES) + (
    ("D = 6, no joined entries, " + mix_label(FOUR_HITS_8_9),
     {"lengths": FOUR_HITS_8_9, "fifo_depth": 6, "merge_bits": 0}),
    ("no joined entries, " + mix_label(FOUR_HITS_8_9), {"lengths": FOUR_HITS_8_9, "merge_bits": 0}),
    ("one-word batches, " + mix_label(FOUR_HITS_8_9), {"lengths": FOUR_HITS_8_9, "budget": "one_word"}),
    ("one-word batches, " + mix_label(ONE_HIT_12_13), {"lengths": ONE_HIT_12_13, "budget": "one_word"}),
)


def main():
    parser = argparse.ArgumentParser(description="Run the cycle model's throughput, residue and latency cases.")
    parser.parse_args()

    print("six hit streams, one header a cycle each, 1000-cycle window")
    for label, arguments in CASES:
        result = full_rate_case(**arguments)
        print("  %-58s %5d headers/kcycle, %4d drops, latency %d to %d, residue <= %d" %
              (label, result["headers_per_kcycle"], result["drops"], result["latency_min"],
               result["latency_max"], result["max_residue"]))
    print("stream 0 all 92-bit residuals, streams 1 to 5 hits, SYNC_INTERVAL = 4")
    for policy in ("first", "always", "last"):
        result = long_token_case(policy)
        print("  overflow token %-6s %5d headers/kcycle, %5d drops, %4d headers of stream 0" %
              (policy, result["headers_per_kcycle"], result["drops"], len(result["model"].traced_headers(0))))
    print("hit and residual streams at full rate from one enable (stream: nibbles), D = 8 and joined entries "
          "up to 48 bits unless named, 1000-cycle windows")
    for label, arguments in MIXED_CASES:
        result = mixed_case(**arguments)
        print("  %-62s %5d and %5d headers/kcycle, %5d drops, latency up to %d, residue <= %d, window <= %d" %
              (label, result["window_3000"], result["window_7000"], result["drops"], result["latency_max"],
               result["max_residue"], result["max_window"]))
    result = single_stream_case()
    print("one stream, 1000 headers back to back, SYNC_INTERVAL = 2: %d traced, %d drops, "
          "%d restarts carried, %d alone, latency up to %d" %
          (result["headers"], result["drops"], result["carried_restarts"], result["lone_restarts"],
           result["latency_max"]))
    result = residue_case()
    print("residue %d bits, then a sync and a %d-bit residual: window %d bits, residue %d bits" %
          (result["residue_before"], result["residual_bits"], result["window"], result["residue_after"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
