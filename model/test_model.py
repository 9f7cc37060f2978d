#!/usr/bin/env python3
# Trace compressor model self-tests

import argparse
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cycle_model import (  # noqa: E402
    BENCH_MIXES, FIVE_HITS, FOUR_HITS_8_9, ONE_HIT_12_13, SENT_LIMIT, WORD_BITS, CycleConfig, CycleModel,
    full_rate_case, long_token_case, mix_label, mixed_case, mixed_workload, residue_case, single_stream_case,
)
from trace_decoder import DecodeError, TraceDecoder, compare, decode, starts_with_sync  # noqa: E402
from trace_model import (  # noqa: E402
    ADDRESS_MASK, ATTRIBUTE_FIELDS, HIT, RESIDUAL, STREAMS, SYNC, Header, StreamFilter,
    StreamPredictor, TraceModel, Word, context_index, delta_nibbles,
    hit_token, overflow_token, read_headers, read_words, sync_token, write_headers, write_words,
)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_WORDS = os.path.join(CASES, "model_trace.words")
CASE_HEADERS = os.path.join(CASES, "model_trace.headers")
CASE_CORRUPT = os.path.join(CASES, "model_trace_corrupt.words")

# Selector rules before the lead pair, and the sync request between the two windows of a mix
EARLIER_RULES = {"pair": "none", "overflow": "beside_fitting"}
SYNC_REQUEST = 4500

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def check_equal(got, wanted, what):
    if got != wanted:
        raise AssertionError("%s: got %r, wanted %r" % (what, got, wanted))


# Random header streams

class HeaderSource:
    def __init__(self, generator):
        self.random = generator
        count = generator.choice((1, 2, 3, 6))
        self.ids = [generator.randrange(1 << 12) for _ in range(count)]

        # Add an ID that shares a context index with the first one
        if generator.random() < 0.5:
            offset = generator.randrange(1, 32)
            self.ids.append(self.ids[0] ^ (offset << 7) ^ offset)
        self.state = {id: self.fresh() for id in self.ids}
        self.last = self.ids[0]

    def fresh(self):
        pick = self.random
        address = pick.choice((pick.randrange(1 << 40), pick.randrange(1 << 20), (1 << 40) - 256))
        stride = pick.choice((0, 64, 64, 128, -64, 4096, pick.randrange(-(1 << 20), 1 << 20)))
        attributes = [pick.randrange(1 << width) for name, width in ATTRIBUTE_FIELDS]
        return [address, stride, attributes]

    def next(self):
        pick = self.random
        if pick.random() < 0.3:
            self.last = pick.choice(self.ids)
        state = self.state[self.last]
        roll = pick.random()
        if roll < 0.75:
            state[0] += state[1]
        elif roll < 0.8:
            pass
        elif roll < 0.9:
            state[0] += pick.randrange(-(1 << 12), 1 << 12)
        elif roll < 0.97:
            state[0] = pick.randrange(1 << 40)
        else:
            state[1] = pick.choice((64, -128, 1 << 38, pick.randrange(-(1 << 39), 1 << 39)))
        state[0] &= ADDRESS_MASK
        if pick.random() < 0.08:
            for _ in range(pick.randrange(1, 4)):
                bit = pick.randrange(len(ATTRIBUTE_FIELDS))
                state[2][bit] = pick.randrange(1 << ATTRIBUTE_FIELDS[bit][1])
        return Header.from_attributes(self.last, state[0], state[2])


def random_filter(generator, sources):
    pick = generator
    if pick.random() < 0.6:
        return StreamFilter()
    windows = []
    for _ in range(2):
        base = pick.randrange(1 << 40)
        windows.append((pick.random() < 0.5, base, min(base + pick.randrange(1 << 39), (1 << 40) - 1)))
    mask = pick.choice((0, 0, 0x800, 0x0F0))
    value = pick.choice(sources.ids)
    return StreamFilter(windows, value, mask)


def random_stimulus(seed, cycles, with_drops=True):
    generator = random.Random(seed)
    sources = [HeaderSource(generator) for _ in range(STREAMS)]
    filters = [random_filter(generator, source) for source in sources]
    rates = [generator.choice((0.0, 0.1, 0.5, 0.9, 1.0)) for _ in range(STREAMS)]
    enables = [rate > 0 or generator.random() < 0.5 for rate in rates]
    cycles_list = []
    for cycle in range(cycles):
        if generator.random() < 0.004:
            stream = generator.randrange(STREAMS)
            enables = list(enables)
            enables[stream] = not enables[stream]
        headers = {stream: sources[stream].next() for stream in range(STREAMS)
                   if generator.random() < rates[stream]}
        drops = {stream for stream in headers if with_drops and generator.random() < 0.02}
        cycles_list.append({
            "headers": headers,
            "enables": enables,
            "syncreq": generator.random() < 0.003,
            "flush": generator.random() < 0.004,
            "drops": drops,
        })
    return filters, cycles_list


def expected_headers(filters, stimulus, dropped=True):
    expected = [[] for _ in range(STREAMS)]
    for inputs in stimulus:
        for stream, header in inputs["headers"].items():
            if not inputs["enables"][stream] or not filters[stream].passes(header):
                continue
            if dropped and stream in inputs.get("drops", ()):
                continue
            expected[stream].append(header)
    return expected


def expected_from(log, start_word):
    # Headers of each stream after its first sync at or after the start word
    wanted = []
    for events in log:
        headers = None
        for kind, item in events:
            if kind == SYNC and headers is None and item >= start_word:
                headers = []
            elif kind == "header" and headers is not None:
                headers.append(item)
        wanted.append(headers or [])
    return wanted


def sync_words(log):
    return sorted({item for events in log for kind, item in events if kind == SYNC})


def run_trace_model(seed, cycles, sync_interval):
    filters, stimulus = random_stimulus(seed, cycles)
    model = TraceModel(filters, sync_interval)
    syncreq_words = []
    for inputs in stimulus:
        before = [len(events) for events in model.log]
        model.step(inputs["headers"], inputs["enables"], inputs["syncreq"], inputs["flush"], inputs["drops"])
        if inputs["syncreq"]:
            new = [item for events, count in zip(model.log, before) for kind, item in events[count:]
                   if kind == SYNC]
            if new:
                syncreq_words.append(min(new))
    model.step({}, [False] * STREAMS)
    return model, filters, stimulus, syncreq_words


def check_decode(words, log, start, label):
    streams = decode(words, start)
    wanted = expected_from(log, start)
    for stream in range(STREAMS):
        check_equal(len(streams[stream].headers), len(wanted[stream]), "%s stream %d header count" % (label, stream))
        check(streams[stream].headers == wanted[stream], "%s stream %d headers differ" % (label, stream))
    return streams


# Token formats and rules

@test
def token_formats():
    check_equal(hex(hit_token(2, 0x45).value), "0x8a9", "hit token")
    check_equal(hex(sync_token(3).value), "0xa5a5a533", "sync token")
    check_equal(hex(overflow_token(5, 0x1234).value), "0x123457", "overflow token")
    check_equal(overflow_token(0, 70000).value >> 8, 0xFFFF, "overflow saturation")
    token = StreamPredictor(1).encode(Header(0xABC, 0x1000, length=3))
    check_equal((token.kind, hex(token.value), token.nibbles), (RESIDUAL, "0x3100055e0286", 13), "residual token")
    token = StreamPredictor(7).encode(Header(0xFFF, 0x7F_FFFF_FFFF, *[(1 << width) - 1 for _, width in ATTRIBUTE_FIELDS]))
    check_equal(token.nibbles, 23, "longest residual")
    check_equal(context_index(0xFFF), 0x60, "context index")
    print("  hit, sync, overflow and residual encodings match hand-computed values")


@test
def sign_compression():
    cases = {0: 0, 1: 1, 7: 1, 8: 2, -1: 1, -8: 1, -9: 2, 0x7F: 2, 0x80: 3, 0xF40: 4,
             (1 << 39) - 1: 10, -(1 << 39): 10, 1 << 35: 10, (1 << 35) - 1: 9}
    for value, nibbles in cases.items():
        check_equal(delta_nibbles(value & ADDRESS_MASK), nibbles, "delta nibbles of %d" % value)
    print("  %d deltas give their smallest nibble count" % len(cases))


@test
def context_rules():
    predictor = StreamPredictor(0)
    attributes = (3, 4, 1, 0xF, 2, 0)
    alias = 5 ^ (9 << 7) ^ 9
    check_equal(context_index(alias), context_index(5), "alias index")
    steps = [
        # id, addr, attributes, kind, delta nibbles, stride, confidence after
        (5, 0x1000, attributes, RESIDUAL, 4, 0, 0),
        (5, 0x1040, attributes, RESIDUAL, 2, 0x40, 0),
        (5, 0x1080, attributes, HIT, None, 0x40, 1),
        (5, 0x10C0, attributes, HIT, None, 0x40, 2),
        (5, 0x2000, attributes, RESIDUAL, 4, 0x40, 1),
        (5, 0x2040, attributes, HIT, None, 0x40, 2),
        (5, 0x2080, (4,) + attributes[1:], RESIDUAL, 2, 0x40, 1),
        (5, 0x2080, (4,) + attributes[1:], RESIDUAL, 0, 0x40, 0),
        (5, 0x2000, (4,) + attributes[1:], RESIDUAL, 2, (-0x80) & ADDRESS_MASK, 0),
        (alias, 0x2000, attributes, RESIDUAL, 4, 0, 0),
        (5, 0x1F80, attributes, RESIDUAL, 4, 0, 0),
    ]
    for number, (id, address, fields, kind, nibbles, stride, confidence) in enumerate(steps):
        token = predictor.encode(Header.from_attributes(id, address, fields))
        check_equal(token.kind, kind, "step %d kind" % number)
        if nibbles is not None:
            check_equal((token.value >> 5) & 0xF, nibbles, "step %d delta nibbles" % number)
        context = predictor.contexts[context_index(id)]
        check_equal((context.tag, context.stride, context.confidence), (id, stride, confidence),
                    "step %d context" % number)
    print("  %d directed headers follow the hit, stride and confidence rules" % len(steps))


@test
def filters():
    window = StreamFilter([(True, 0x1000, 0x1FFF), (False, 0, 0)], 0x0A0, 0x0F0)
    check(window.passes(Header(0x0A5, 0x1000)), "base and ID pass")
    check(window.passes(Header(0x1A5, 0x1FFF)), "limit passes")
    check(not window.passes(Header(0x0A5, 0x2000)), "above limit fails")
    check(not window.passes(Header(0x0B5, 0x1800)), "ID fails")
    both = StreamFilter([(True, 0x1000, 0x1FFF), (True, 0x8000, 0x8FFF)], 0, 0)
    check(both.passes(Header(0, 0x8123)) and not both.passes(Header(0, 0x4000)), "second window")
    check(StreamFilter().passes(Header(0xFFF, ADDRESS_MASK)), "no window passes all")
    print("  window bounds, second window and ID mask")


@test
def sync_alignment_and_flush():
    model = TraceModel()
    enables = [True] + [False] * 7
    model.step({0: Header(1, 0x100)}, enables)
    for cycle in range(3):
        model.step({0: Header(1, 0x100)}, enables)
    words, done = model.step({}, enables, syncreq=True, flush=True)
    check(done, "flush done")
    check_equal(len(model.words), 2, "words after the flush")
    first, second = model.words

    # Sync, residual, three hits, pad nibbles, then the sync at bit 0 of the next word
    check_equal(first.atb_bytes, 15, "first word is full")
    check_equal(first.data & 0xFFFFFFFF, sync_token(0).value, "first word starts with a sync")
    check_equal(first.data >> 4 * 8 >> 4 * 17 >> 4 * 9, 0, "pad nibbles after the hits")
    check_equal(second.atb_bytes, 15, "early word is whole, padded after its sync")
    check_equal(second.data, sync_token(0).value, "partial word data")
    check_decode(model.words, model.log, 0, "flush")
    print("  sync starts a word after pad nibbles, flush sends a 4-byte partial word")


@test
def decoder_rejects_bad_words():
    model = TraceModel()
    enables = [True, True] + [False] * 6
    for cycle in range(40):
        model.step({0: Header(3, 0x40 * cycle), 1: Header(9, 0x1000 + 0x20 * cycle)}, enables)
    model.step({}, [False] * STREAMS)
    words = model.words
    decode(words)
    plain = next(index for index, word in enumerate(words) if not starts_with_sync(word))
    cases = {
        "unknown kind": [Word(15, (words[0].data & ~(0xF << 32)) | (0x4 << 32))] + words[1:],
        "sync inside a word": [Word(15, sync_token(0).value | overflow_token(0, 1).value << 32
                                    | sync_token(1).value << 56)] + words[1:],
        "no sync at the start": words[plain:],
        "data beyond atb_bytes": words[:-1] + [Word(words[-1].atb_bytes, words[-1].data | 1 << 127)],
        "partial word cuts a token": [Word(4, sync_token(0).value | (overflow_token(0, 1).value & 0xFF) << 32)],
    }
    for label, bad in cases.items():
        try:
            decode(bad)
        except DecodeError as error:
            print("  %s: %s" % (label, error))
            continue
        raise AssertionError("%s was decoded without error" % label)


@test
def random_round_trip():
    total = 0
    for seed, interval in ((1, 0), (2, 7), (3, 1), (4, 40)):
        model, filters, stimulus, syncreq_words = run_trace_model(seed, 3000, interval)
        streams = check_decode(model.words, model.log, 0, "seed %d" % seed)
        wanted = expected_headers(filters, stimulus)
        for stream in range(STREAMS):
            check(streams[stream].headers == wanted[stream], "seed %d stream %d against the stimulus" % (seed, stream))
            drops = sum(1 for inputs in stimulus if stream in inputs["drops"] and inputs["enables"][stream]
                        and filters[stream].passes(inputs["headers"][stream]))
            check_equal(streams[stream].overflow, drops, "seed %d stream %d overflow count" % (seed, stream))
        count = sum(len(trace.headers) for trace in streams)
        total += count
        print("  seed %d, SYNC_INTERVAL %d: %d words, %d headers, %d syncs decode exactly" %
              (seed, interval, len(model.words), count, sum(len(trace.syncs) for trace in streams)))
    check(total > 10000, "too few headers traced")


@test
def later_sync_starts():
    model, filters, stimulus, syncreq_words = run_trace_model(5, 3000, 11)
    starts = sync_words(model.log)
    check(len(starts) > 3 and syncreq_words, "too few syncs")
    chosen = [starts[1], starts[2], starts[len(starts) // 2], syncreq_words[0]]
    for start in chosen:
        check(starts_with_sync(model.words[start]), "word %d begins with a sync" % start)
        streams = check_decode(model.words, model.log, start, "start %d" % start)
        print("  from word %d: %d headers match from each stream's restart on" %
              (start, sum(len(trace.headers) for trace in streams)))
    plain = next(index for index in range(starts[1], len(model.words)) if index not in starts)
    try:
        decode(model.words, plain)
    except DecodeError as error:
        print("  a start word without a sync is refused: %s" % error)
    else:
        raise AssertionError("start word without a sync was accepted")


# Cycle model

@test
def full_rate_throughput():
    result = full_rate_case()
    print("  N = 6, D = 6, six hit streams: %d headers/kcycle, %d drops" %
          (result["headers_per_kcycle"], result["drops"]))
    check_equal(result["headers_per_kcycle"], 6000, "headers per kcycle")
    check_equal(result["drops"], 0, "drops")
    model = result["model"]
    check_decode(model.words, model.log, 0, "full rate")
    words = model.words
    decoder = TraceDecoder()
    streams = decoder.decode(words)
    for index in decoder.padded:
        check(index + 1 == len(words) or starts_with_sync(words[index + 1]),
              "word %d ends with pad but no sync follows" % index)
    check(all(word.full for word in words[:-1]), "partial word before the end")
    print("  %d words decode, every padded word is followed by a sync" % len(words))
    check(streams[0].headers, "no headers decoded")


@test
def review_case_r1():
    result = full_rate_case(fifo_depth=4, stride=0)
    bypass = full_rate_case(fifo_depth=4, stride=0, credit_bypass=True)
    strided = full_rate_case(fifo_depth=4)
    print("  D = 4, credit held 6 cycles: %d headers/kcycle, %d drops" %
          (result["headers_per_kcycle"], result["drops"]))
    print("  D = 4, credit usable from its return register (held 5 cycles): %d headers/kcycle" %
          bypass["headers_per_kcycle"])
    print("  D = 4, stride 64 (a drop turns the next header into a residual): %d headers/kcycle" %
          strided["headers_per_kcycle"])
    check(3950 <= result["headers_per_kcycle"] <= 4050, "D = 4 near 4 of 6")
    check(4750 <= bypass["headers_per_kcycle"] <= 4850, "D = 4 with bypass near 4 of 5")
    check(result["drops"] > 0, "D = 4 drops")


@test
def stream_behind_at_full_rate():
    result = mixed_case()
    before = mixed_case(FOUR_HITS_8_9, fifo_depth=6, merge_bits=0)
    print("  five hit streams and one of 44-bit residuals: %d and %d headers/kcycle from 3000 and 7000 cycles, "
          "%d drops" % (result["window_3000"], result["window_7000"], result["drops"]))
    print("  four hit streams beside 8 and 9 nibbles, D = 6 and no joined entries: %d and %d headers/kcycle" %
          (before["window_3000"], before["window_7000"]))
    check_equal(result["window_3000"], 6000, "headers from 3000 cycles")
    check_equal(result["window_7000"], 6000, "headers from 7000 cycles")
    check(before["window_7000"] < 6000, "D = 6 without joined entries keeps up")
    model = result["model"]
    check_decode(model.words, model.log, 0, "joined entries")


@test
def full_rate_mixes():
    # Judge the bench's mixes below 32 nibbles a cycle, and only measure those at 32
    for lengths in BENCH_MIXES:
        result = mixed_case(lengths)
        headers = 1000 * len(lengths)
        print("  %s (%d nibbles): %d and %d of %d headers/kcycle from 3000 and 7000 cycles, %d drops, "
              "latency up to %d, residue up to %d bits, window up to %d bits" %
              (mix_label(lengths), result["nibbles"], result["window_3000"], result["window_7000"], headers,
               result["drops"], result["latency_max"], result["max_residue"], result["max_window"]))
        check(result["max_residue"] <= WORD_BITS, "residue above one word")
        check(result["max_window"] <= 2 * WORD_BITS, "window above two words")
        if result["nibbles"] < WORD_BITS // 4:
            check_equal(result["window_3000"], headers, "%s, headers from 3000 cycles" % mix_label(lengths))
            check_equal(result["window_7000"], headers, "%s, headers from 7000 cycles" % mix_label(lengths))
        model = result["model"]
        check_decode(model.words, model.log, 0, mix_label(lengths))


@test
def two_word_batches():
    # Hits on stream 7 next after residual streams 5 and 6 in the order, which starts at every stream in turn
    for phase in range(STREAMS):
        result = mixed_case(ONE_HIT_12_13, phase=phase)
        print("  %s, order from stream %d at the enable: %d and %d headers/kcycle, %d drops" %
              (mix_label(ONE_HIT_12_13), phase, result["window_3000"], result["window_7000"], result["drops"]))
        check_equal(result["window_3000"], 3000, "order from stream %d, headers from 3000 cycles" % phase)
        check_equal(result["window_7000"], 3000, "order from stream %d, headers from 7000 cycles" % phase)

    # One-word batches lose what the bench measured on the RTL of fdb3db2, which had no lead pair
    result = mixed_case(ONE_HIT_12_13, budget="one_word", **EARLIER_RULES)
    print("  same with one-word batches: %d and %d headers/kcycle" % (result["window_3000"], result["window_7000"]))
    check_equal(3000 - result["window_7000"], 775, "one-word batches, headers dropped from 7000 cycles")


@test
def stream_behind_catches_up():
    # Stream 5 starts its 11-nibble residuals after its restart went alone, so it is not behind
    # before the sync request. The restart of the sync request puts it behind, and tokens that long
    # never join, so only the lead pair brings it back.
    # Every phase of the order gives the same latency here, so half of them are run to save time
    lengths = {**FIVE_HITS, 5: 11}
    starts = {5: 200}
    for phase in range(0, STREAMS, 2):
        result = mixed_case(lengths, phase=phase, sync_request=SYNC_REQUEST, starts=starts)
        print("  %s, order from stream %d at the enable: latency up to %d before the sync request and %d "
              "long after it, %d and %d headers/kcycle" %
              (mix_label(lengths), phase, result["latency_3000"], result["latency_7000"], result["window_3000"],
               result["window_7000"]))
        check(result["latency_3000"] <= 12, "order from stream %d, latency above 12 cycles" % phase)
        check(result["latency_7000"] <= result["latency_3000"],
              "order from stream %d, tokens later after the sync request" % phase)
        check_equal(result["window_3000"], 6000, "order from stream %d, headers from 3000 cycles" % phase)
        check_equal(result["window_7000"], 6000, "order from stream %d, headers from 7000 cycles" % phase)

    # Without the pair the stream stays one entry behind
    result = mixed_case(lengths, sync_request=SYNC_REQUEST, starts=starts, **EARLIER_RULES)
    print("  same without the lead pair and with the overflow token beside waiting heads: latency up to %d "
          "before and %d after" % (result["latency_3000"], result["latency_7000"]))
    check(result["latency_7000"] > result["latency_3000"], "earlier rules catch up")


@test
def full_words_after_restarts():
    # At 32 nibbles a cycle a drop turns the hit stream's next header into a 13-nibble residual.
    # The overflow token that reports the drop must leave the room in which the streams catch up.
    lengths = {7: 3, 5: 13, 6: 16}
    for phase in range(STREAMS):
        result = mixed_case(lengths, phase=phase, sync_request=SYNC_REQUEST)
        print("  %s, order from stream %d at the enable: %d headers/kcycle from 3000 cycles, %d from 7000 "
              "after a sync request, %d drops" %
              (mix_label(lengths), phase, result["window_3000"], result["window_7000"], result["drops"]))
        check_equal(result["window_3000"], 3000, "order from stream %d, headers from 3000 cycles" % phase)
        check_equal(result["window_7000"], 3000, "order from stream %d, headers from 7000 cycles" % phase)

    # The earlier rules keep dropping after the sync request
    result = mixed_case(lengths, sync_request=SYNC_REQUEST, **EARLIER_RULES)
    print("  same without the lead pair and with the overflow token beside waiting heads: %d and %d "
          "headers/kcycle" % (result["window_3000"], result["window_7000"]))
    check(result["window_7000"] < 3000, "earlier rules drop no header")


@test
def lead_pair_yields():
    # At 32 nibbles a cycle the pair of stream 5 goes first and pushes the heads of streams that are
    # behind out of the batch, which costs them a cycle. The pair now yields to them at every phase.
    cases = ({0: 3, 2: 9, 5: 14, 6: 3, 7: 3}, {1: 12, 2: 13, 3: 3})
    for lengths in cases:
        headers = 1000 * len(lengths)
        for phase in range(1, STREAMS + 1):
            result = mixed_case(lengths, phase=phase, sync_request=SYNC_REQUEST)
            print("  %s (%d nibbles), order from stream %d at the enable: latency up to %d and %d, "
                  "%d and %d headers/kcycle from 3000 and 7000 cycles" %
                  (mix_label(lengths), result["nibbles"], phase % STREAMS, result["latency_3000"],
                   result["latency_7000"], result["window_3000"], result["window_7000"]))
            for window in ("3000", "7000"):
                check(result["latency_" + window] <= 12, "%s, phase %d, latency above 12 cycles from %s cycles" %
                      (mix_label(lengths), phase, window))
                check_equal(result["window_" + window], headers, "%s, phase %d, headers from %s cycles" %
                            (mix_label(lengths), phase, window))

    # The pair that goes first takes 13 cycles in both windows
    result = mixed_case(cases[0], phase=1, sync_request=SYNC_REQUEST, pair="lead")
    print("  same with the pair that goes first: latency up to %d and %d" %
          (result["latency_3000"], result["latency_7000"]))
    check_equal((result["latency_3000"], result["latency_7000"]), (13, 13), "pair that goes first, latency")


def depths_after_enable(lengths, phase, sent_limit, pair=CycleConfig.pair, cycles=2000):
    # Record each stream's unchosen entries at every choice
    model = CycleModel(CycleConfig(sent_limit=sent_limit, pair=pair))
    for _ in range(phase):
        model.step({}, [False] * STREAMS)
    depths = {stream: [] for stream in lengths}
    for headers, enables in mixed_workload(lengths, cycles):
        for stream in lengths:
            depths[stream].append(len(model.fifos[stream]))
        model.step(headers, enables)
    return model, depths


def caught_up(depths):
    # At full rate one entry waits at each choice, the one written in the cycle before
    late = [cycle for cycle, depth in enumerate(depths) if depth > 1]
    return late[-1] + 1 if late else 0


@test
def two_entries_behind():
    # At the enable every first entry carries a restart, and a batch takes one restart within one word,
    # so both residual streams fall two entries behind without a drop. Their tokens never join, so
    # each needs two pairs, and a stream chosen in every cycle keeps both pairs' entries as sent.
    # The sent limit is checked with the pair that goes first, because a pair that yields can
    # wait for good while the other residual stream is behind too.
    lengths = ONE_HIT_12_13
    residuals = (5, 6)
    for phase in (1, 2):
        model, depths = depths_after_enable(lengths, phase, SENT_LIMIT, pair="lead")
        cycles = [caught_up(depths[stream]) for stream in residuals]
        print("  %s, order from stream %d at the enable: streams %s up to %s entries behind, caught up after %s "
              "cycles, %s sent entries held, %d drops" %
              (mix_label(lengths), phase, " and ".join(map(str, residuals)),
               " and ".join(str(max(depths[stream]) - 1) for stream in residuals),
               " and ".join(map(str, cycles)), " and ".join(str(model.sent[stream]) for stream in residuals),
               sum(model.drops)))
        check_equal(sum(model.drops), 0, "order from stream %d, drops" % phase)
        for stream, cycle in zip(residuals, cycles):
            check_equal(max(depths[stream]) - 1, 2, "order from stream %d, entries behind of stream %d" %
                        (phase, stream))
            check(cycle <= 40, "order from stream %d, stream %d still behind after %d cycles" % (phase, stream, cycle))
            check_equal(model.sent[stream], 2, "order from stream %d, sent entries of stream %d" % (phase, stream))

        # One sent entry leaves a stream behind for good
        model, depths = depths_after_enable(lengths, phase, 1, pair="lead")
        behind = [stream for stream in residuals if max(depths[stream][1000:]) > 1]
        print("  same with one sent entry: %s behind from 1000 cycles on, %d drops" %
              (" and ".join(map(str, behind)) or "no stream", sum(model.drops)))
        check(behind, "order from stream %d, one sent entry catches up" % phase)

        # Measure the pair that yields, which keeps both streams behind from stream 2 on
        model, depths = depths_after_enable(lengths, phase, SENT_LIMIT)
        behind = [stream for stream in residuals if max(depths[stream][1000:]) > 1]
        print("  same with the pair that yields: streams up to %s entries behind, %s behind from 1000 cycles on, "
              "%d drops" % (" and ".join(str(max(depths[stream]) - 1) for stream in residuals),
                            " and ".join(map(str, behind)) or "no stream", sum(model.drops)))
        check_equal(sum(model.drops), 0, "order from stream %d, drops with the pair that yields" % phase)


@test
def review_case_r2():
    result = full_rate_case(selector="free_part", stride=0)
    print("  fit the free part of the word: %d headers/kcycle, %d drops" %
          (result["headers_per_kcycle"], result["drops"]))
    check(4950 <= result["headers_per_kcycle"] <= 5050, "free-part rule near 5 a cycle")
    for lanes in (5,):
        other = full_rate_case(selector="free_part", stride=0, lanes=lanes)
        print("  same at N = %d: %d headers/kcycle" % (lanes, other["headers_per_kcycle"]))
        check(4950 <= other["headers_per_kcycle"] <= 5050, "free-part rule at N = %d" % lanes)


@test
def overflow_token_priority():
    result = long_token_case("first")
    literal = long_token_case("always")
    print("  overflow token first, waiting for a head that would not fit: %d headers/kcycle, %d of stream 0" %
          (result["headers_per_kcycle"], len(result["model"].traced_headers(0))))
    print("  overflow token first in every batch: %d headers/kcycle, %d of stream 0" %
          (literal["headers_per_kcycle"], len(literal["model"].traced_headers(0))))
    check(result["headers_per_kcycle"] > 1000, "selector stalls behind overflow tokens")
    check(len(result["model"].traced_headers(0)) > 400, "stream 0 starves")
    model = result["model"]
    check_decode(model.words, model.log, 0, "long tokens")
    check_equal([trace.overflow for trace in decode(model.words)], model.drops, "overflow counts")


@test
def single_stream_restarts():
    result = single_stream_case(sync_interval=2)
    print("  1000 headers, SYNC_INTERVAL = 2: %d traced, %d drops, %d restarts carried, %d alone" %
          (result["headers"], result["drops"], result["carried_restarts"], result["lone_restarts"]))
    check_equal(result["headers"], 1000, "headers traced")
    check_equal(result["drops"], 0, "drops")
    check_equal(result["lone_restarts"], 0, "restarts sent alone")
    check(result["carried_restarts"] > 100, "too few restarts")
    model = result["model"]
    check_decode(model.words, model.log, 0, "single stream")
    starts = sync_words(model.log)
    check_decode(model.words, model.log, starts[len(starts) // 2], "single stream, later sync")


@test
def residue_limit():
    result = residue_case()
    print("  residue %d bits, sync and %d-bit residual: window %d bits, residue %d bits after one word" %
          (result["residue_before"], result["residual_bits"], result["window"], result["residue_after"]))
    check_equal(result["residue_before"], 4, "residue before")
    check_equal(result["residual_bits"], 80, "residual length")
    check_equal(result["window"], 240, "window")
    check_equal(result["residue_after"], 112, "residue after")

    # Exactly 128 bits held: pad to the word, then a sync, a hit and an 84-bit residual
    model = CycleModel()
    enables = [True] * STREAMS
    model.merge([hit_token(0, 1)] * 6, enables)
    model.merge([hit_token(0, 1)] * 5, enables)
    residual = StreamPredictor(1).encode(Header(0x2A, 0x123456789A, length=0x0F, cache=0x7, qos=1))
    check_equal(residual.bits, 84, "84-bit residual")
    model.merge([sync_token(1), hit_token(2, 3), residual], enables)
    check_equal(model.packer.length, 128, "residue at its limit")
    model.merge(None, enables)
    check_equal(model.packer.length, 0, "residue after the held word")
    print("  sync, hit and 84-bit residual after a 4-bit residue leave 128 bits, sent the next cycle")


@test
def latency():
    result = full_rate_case()
    print("  tap to ATB at full rate: %d to %d cycles" % (result["latency_min"], result["latency_max"]))
    check(result["latency_max"] <= 12, "latency above 12 cycles")
    check_equal(result["latency_min"], 9, "shortest path")


@test
def cycle_model_random():
    for seed in (11, 12, 13):
        filters, stimulus = random_stimulus(seed, 4000, with_drops=False)
        generator = random.Random(seed + 100)
        model = CycleModel(CycleConfig(sync_interval=generator.choice((0, 5, 23)), filters=filters))
        ready = True
        for inputs in stimulus:
            if generator.random() < 0.01:
                ready = not ready
            model.step(inputs["headers"], inputs["enables"], inputs["syncreq"], ready)
        model.drain(limit=5000, ready=lambda: generator.random() < 0.7)
        streams = check_decode(model.words, model.log, 0, "cycle seed %d" % seed)
        wanted = expected_headers(filters, stimulus)
        for stream in range(STREAMS):
            check(compare(wanted, streams, True) == [], "seed %d against the stimulus" % seed)
            check_equal(streams[stream].overflow, model.drops[stream], "seed %d stream %d overflow" % (seed, stream))
        starts = sync_words(model.log)
        check_decode(model.words, model.log, starts[min(2, len(starts) - 1)], "cycle seed %d, third sync" % seed)
        check(model.max_residue <= 128, "residue above 128 bits")
        check(model.max_window <= 256, "window above 256 bits")
        print("  seed %d: %d words, %d headers, %d drops, buffer up to %d, residue up to %d bits" %
              (seed, len(model.words), sum(len(trace.headers) for trace in streams), sum(model.drops),
               model.max_buffer, model.max_residue))


@test
def corrupted_trace_case():
    words = read_words(CASE_WORDS)
    expected = read_headers(CASE_HEADERS)
    check_equal(compare(expected, decode(words), True), [], "clean case")
    errors = trace_errors(CASE_CORRUPT, CASE_HEADERS)
    check(errors, "corrupted trace was accepted")
    print("  clean case matches, corrupted case fails: %s" % errors[0])


def trace_errors(words_path, headers_path):
    try:
        streams = decode(read_words(words_path))
    except DecodeError as error:
        return ["decode: %s" % error]
    return compare(read_headers(headers_path), streams, True)


# Case files

def write_cases():
    model = TraceModel()
    generator = random.Random(42)
    sources = [HeaderSource(generator) for _ in range(4)]
    enables = [True] * 4 + [False] * 4
    for cycle in range(150):
        headers = {stream: sources[stream].next() for stream in range(4) if generator.random() < 0.6}
        model.step(headers, enables, syncreq=cycle == 70)
    model.step({}, [False] * STREAMS)
    title = "Generated by model/test_model.py --write-cases"
    write_words(CASE_WORDS, model.words, title)
    write_headers(CASE_HEADERS, [model.traced_headers(stream) for stream in range(STREAMS)], title)

    # Flip the lowest delta bit of a residual in the middle of the trace
    decoder = TraceDecoder()
    decoder.decode(model.words)
    for first, word, nibble, length in decoder.records:
        if first & 0b11 == 0b10 and word >= 3 and nibble + 8 < 32:
            break
    bit = 4 * (nibble + 7)
    corrupt = list(model.words)
    corrupt[word] = Word(corrupt[word].atb_bytes, corrupt[word].data ^ (1 << bit))
    write_words(CASE_CORRUPT, corrupt, "%s, word %d bit %d flipped" % (title, word, bit))
    print("wrote %s, %s and %s (%d words)" % (CASE_WORDS, CASE_HEADERS, CASE_CORRUPT, len(model.words)))


def main():
    parser = argparse.ArgumentParser(description="Self-tests of the reference model, decoder and cycle model.")
    parser.add_argument("--write-cases", action="store_true", help="write the trace case files and stop")
    parser.add_argument("--trace", help="also check this words file against --expect")
    parser.add_argument("--expect", help="headers file for --trace")
    arguments = parser.parse_args()
    if arguments.write_cases:
        write_cases()
        return 0

    tests = list(TESTS)
    if arguments.trace:
        def trace_file():
            errors = trace_errors(arguments.trace, arguments.expect)
            for error in errors:
                print("  %s" % error)
            check(not errors, "%s does not match %s" % (arguments.trace, arguments.expect))
        trace_file.__name__ = "trace_file"
        tests.append(trace_file)

    passed = failed = 0
    begin = time.time()
    for function in tests:
        print("RUN  %s" % function.__name__)
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    print("ran %d tests in %.1f s" % (len(tests), time.time() - begin))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
