# Batken-RUDP reference model checks

import copy
import sys
import tempfile
import unittest
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import repetition_bound as bound  # noqa: E402
import rudp_model as model  # noqa: E402

CASES = None


class InvariantError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise InvariantError(message)


# Independent view of the stream

def ru_streams(ppdu, tones, lost):
    symbols = {}
    for segment in ppdu.used_segments:
        size = ppdu.seg_tones[segment]
        port = [llrs for _, llrs in tones[segment]]
        symbols[segment] = [port[n * size:(n + 1) * size] for n in range(ppdu.n_sym)]
    streams = {}
    for index, descriptor in ppdu.descriptors.items():
        stream = []
        order = model.symbol_order(descriptor)
        for n in range(ppdu.n_sym):
            for segment, tone, stream_index, slot in order:
                value = 0 if n in lost else symbols[segment][n][tone][12 * stream_index + slot]
                stream.append((value, n))
        streams[index] = stream
    return streams


# Expected content of every position of one codeword, located in the stream
# by arithmetic on the piece lengths rather than by walking the pieces.
def codeword_positions(descriptor, codeword, start, stream):
    shortened = descriptor.shortened(codeword)
    punctured = descriptor.punctured(codeword)
    repeated = descriptor.repeated(codeword)
    k, length = descriptor.k_ldpc, descriptor.l_ldpc
    repeat_start = start + length - shortened - punctured
    data_end = start + k - shortened
    parity_end = repeat_start
    flush_end = repeat_start + repeated

    # positions past the end of the PPDU hold no value
    def at(index):
        return stream[index] if index < len(stream) else (None, None)

    def symbol_before(index):
        return at(index - 1)[1] if index > 0 else 0

    # the first r_c transmitted bits, data then parity, are repeated
    positions = []
    for position in range(length):
        if position < k - shortened:
            sent = position
        elif k <= position < length - punctured:
            sent = position - shortened
        else:
            sent = None
        if sent is not None and sent < repeated:
            held, again = at(start + sent), at(repeat_start + sent)
            value = None if None in (held[0], again[0]) else model.saturate(held[0] + again[0])
            positions.append(("flush", value, None, symbol_before(flush_end),
                              {held[1], again[1]}))
        elif position < k - shortened:
            value, symbol = at(start + position)
            positions.append(("data", value, symbol, symbol, {symbol}))
        elif position < k:
            positions.append(("shortening", 15, None, symbol_before(data_end), set()))
        elif position < length - punctured:
            value, symbol = at(start + position - shortened)
            positions.append(("parity", value, symbol, symbol, {symbol}))
        else:
            positions.append(("puncturing", 0, None, symbol_before(parity_end), set()))
    return positions


def check_words(ppdu, tones, lost, outcome):
    words = outcome.words
    streams = ru_streams(ppdu, tones, lost)
    require(not outcome.refused and outcome.done, "PPDU did not finish")

    # turn order
    for before, after in zip(words, words[1:]):
        require((before.symbol, before.ru) <= (after.symbol, after.ru),
                f"word order breaks at symbol {after.symbol} RU {after.ru}")

    # word shape
    for word in words:
        require(1 <= word.count <= model.WORD_SIZE, f"count {word.count}")
        require(len(word.llrs) == word.count, "LLR list length differs from count")
        require(all(model.LLR_MIN <= v <= model.LLR_MAX for v in word.llrs), "LLR range")

    # codewords of one RU in index order
    groups = {}
    for index in ppdu.descriptors:
        sequence = [word.codeword for word in words if word.ru == index]
        for before, after in zip(sequence, sequence[1:]):
            require(after in (before, before + 1), f"RU {index}: codeword {after} after {before}")
        require(not sequence or sequence[0] == 0, f"RU {index}: first codeword {sequence[0]}")
    for word in words:
        require(word.ru in ppdu.descriptors, f"RU {word.ru} not enabled")
        groups.setdefault((word.ru, word.codeword), []).append(word)

    incomplete = False
    for index, descriptor in ppdu.descriptors.items():
        stream = streams[index]
        start = 0
        for codeword in range(descriptor.n_cw):
            group = groups.get((index, codeword), [])
            name = f"RU {index} codeword {codeword}"
            length = descriptor.stream_length(codeword)
            complete = start + length <= len(stream)
            if not complete:
                incomplete = True
            if not group:
                require(not complete, f"{name}: not presented")
                break
            positions = codeword_positions(descriptor, codeword, start, stream)

            # order within the codeword, flush last
            keys = [(positions[word.offset][0] == "flush", word.offset) for word in group]
            require(keys == sorted(set(keys)), f"{name}: offsets out of order")

            # flags
            require(group[0].first and not any(word.first for word in group[1:]),
                    f"{name}: first flag")
            require(not any(word.last for word in group[:-1]), f"{name}: early last flag")
            require(group[-1].last == complete, f"{name}: last flag")

            # coverage and content
            covered = [0] * descriptor.l_ldpc
            for word in group:
                require(word.offset + word.count <= descriptor.l_ldpc, f"{name}: beyond L")
                span = positions[word.offset:word.offset + word.count]
                kinds = {entry[0] for entry in span}
                require(len(kinds) == 1, f"{name}: word at {word.offset} spans pieces {kinds}")
                kind = kinds.pop()
                require([entry[1] for entry in span] == word.llrs,
                        f"{name}: LLRs of word at {word.offset}")
                sources = set().union(*(entry[4] for entry in span))
                require(word.err == bool(sources & set(lost)), f"{name}: err at {word.offset}")
                symbols = {entry[3] for entry in span}
                require(symbols == {word.symbol},
                        f"{name}: word at {word.offset} issued in {word.symbol}, expected {symbols}")
                for position in range(word.offset, word.offset + word.count):
                    covered[position] += 1

                # a short word ends at a piece end or a symbol end
                if word.count < model.WORD_SIZE:
                    end = word.offset + word.count
                    piece_end = end == len(positions) or positions[end][0] != kind
                    symbol_end = (kind in ("data", "parity") and not piece_end
                                  and positions[end][2] != positions[end - 1][2])
                    require(piece_end or symbol_end, f"{name}: word at {word.offset} cut short")
            if complete:
                require(covered == [1] * descriptor.l_ldpc, f"{name}: coverage")
            else:
                require(max(covered) <= 1, f"{name}: position presented twice")
                require(group is groups.get((index, max(c for r, c in groups if r == index))),
                        f"{name}: incomplete codeword followed by others")
            start += length
        extra = [c for r, c in groups if r == index and c >= descriptor.n_cw]
        require(not extra, f"RU {index}: codewords beyond N_CW")
    require(outcome.incomplete == incomplete, "incomplete status")


def run_case(name):
    return next(case for case in CASES if case.name == name)


def setUpModule():
    global CASES
    CASES = make_cases.build_cases()


class GeneratedCases(unittest.TestCase):
    def test_invariants(self):
        for case in CASES:
            with self.subTest(case=case.name):
                print(f"checking {case.name}: {len(case.outcome.words)} words", flush=True)
                check_words(case.ppdu, case.tones, case.lost, case.outcome)

    def test_case_files_match_model(self):
        for case in CASES:
            with self.subTest(case=case.name):
                folder = make_cases.CASES / case.name
                expected = make_cases.case_files(case)
                for name in make_cases.FILES:
                    lines = (folder / f"{name}.hex").read_text().splitlines()
                    self.assertEqual(lines[0], make_cases.HEADER)
                    self.assertEqual(lines[1:], expected[name], f"{case.name}/{name}.hex")

    def test_register_round_trip(self):
        for case in CASES:
            with self.subTest(case=case.name):
                registers = dict(case.writes[:-1])
                self.assertEqual(model.decode_ppdu(registers), case.ppdu)
                self.assertEqual(case.writes[-1], (model.CTRL, 1))

    def test_statistics(self):
        workload = run_case("workload").outcome.words
        per_symbol = [sum(word.symbol == n for word in workload) for n in range(3)]
        self.assertTrue(all(1960 <= count <= 2000 for count in per_symbol), per_symbol)
        self.assertTrue(run_case("lat_g0_ss1").outcome.incomplete)
        overrun = run_case("overrun").outcome.words
        for word in overrun:
            lost = word.symbol in (2, 3) and word.kind in ("data", "parity")
            self.assertEqual(word.err, lost)
            if lost:
                self.assertEqual(word.llrs, [0] * word.count)

    def test_flush_err_by_position(self):
        # symbols of the hold and repeat LLRs of each flush word
        sources = {(0, 0): {0, 13, 14}, (0, 48): {1, 14, 15},
                   (1, 0): {15, 16, 29}, (1, 48): {16, 17, 30}}
        for symbol in (15, 16, 17, 29, 30):
            with self.subTest(symbol=symbol):
                words = run_case(f"flush_err_{symbol}").outcome.words
                flags = {(word.codeword, word.offset): word.err
                         for word in words if word.kind == "flush"}
                self.assertEqual(flags, {key: symbol in held for key, held in sources.items()})


class Corruption(unittest.TestCase):
    def corrupted(self, name, change):
        case = run_case(name)
        outcome = copy.deepcopy(case.outcome)
        change(outcome.words)
        with self.assertRaises(InvariantError):
            check_words(case.ppdu, case.tones, case.lost, outcome)

    def test_checker_rejects_bad_words(self):
        def flip_llr(words):
            words[5].llrs[3] = -words[5].llrs[3] - 1

        def drop_word(words):
            del words[7]

        def swap_words(words):
            words[1], words[2] = words[2], words[1]

        def clear_first(words):
            words[0].first = False

        def set_err(words):
            words[3].err = True

        def split_word(words):
            word = words[0]
            tail = replace(word, offset=word.offset + 20, count=word.count - 20,
                           llrs=word.llrs[20:], first=False)
            words[0] = replace(word, count=20, llrs=word.llrs[:20])
            words.insert(1, tail)

        def wrong_shortening(words):
            word = next(w for w in words if w.kind == "shortening")
            word.llrs[0] = 14

        def wrong_turn(words):
            word = next(w for w in words if w.kind == "puncturing")
            word.symbol += 1

        def flush_not_last(words):
            index = next(i for i, w in enumerate(words) if w.kind == "flush")
            words.insert(index - 1, words.pop(index))

        def move_ru(words):
            index = next(i for i, w in enumerate(words) if w.ru == 1)
            words.insert(0, words.pop(index))

        for name, change in [("small", flip_llr), ("small", drop_word), ("small", swap_words),
                             ("small", clear_first), ("small", set_err), ("small", split_word),
                             ("small", wrong_shortening), ("small", wrong_turn),
                             ("bpsk_rep", flush_not_last), ("mu", move_ru)]:
            with self.subTest(name=name, change=change.__name__):
                self.corrupted(name, change)


class HandComputed(unittest.TestCase):
    def test_tone_map_242(self):
        descriptor = model.Descriptor(segment_mask=1, n_ss=1, n_bpscs=2, n_sd=234, d_tm=9,
                                      rows=26)
        tones = [model.tone_index(descriptor, 0, k) for k in range(234)]
        self.assertEqual([tones[k] for k in (0, 1, 2, 25, 26, 27, 52, 233)],
                         [0, 9, 18, 225, 1, 10, 2, 233])
        self.assertEqual(sorted(tones), list(range(234)))

    def test_stream_block(self):
        self.assertEqual({n: model.stream_block(n) for n in model.BPSCS_ALLOWED},
                         {1: 1, 2: 1, 4: 2, 6: 3, 8: 4, 10: 5, 12: 6})

    def test_order_12_bits_two_streams_four_segments(self):
        descriptor = model.Descriptor(segment_mask=0xF, n_ss=2, n_bpscs=12, n_sd=980, d_tm=20,
                                      rows=49, bases=(0, 5, 10, 15))
        order = model.symbol_order(descriptor)
        self.assertEqual(len(order), 980 * 96)
        expected = {0: (0, 0, 0, 0), 5: (0, 0, 0, 5), 6: (0, 0, 1, 0), 11: (0, 0, 1, 5),
                    12: (1, 5, 0, 0), 24: (2, 10, 0, 0), 47: (3, 15, 1, 5), 48: (0, 0, 0, 6),
                    60: (1, 5, 0, 6), 95: (3, 15, 1, 11), 96: (0, 20, 0, 0),
                    96 * 49: (0, 1, 0, 0), 96 * 979 + 95: (3, 15 + 979, 1, 11)}
        for index, entry in expected.items():
            self.assertEqual(order[index], entry, index)

    def test_order_small_constellations(self):
        bpsk = model.Descriptor(segment_mask=0b0101, n_ss=2, n_bpscs=1, n_sd=2, d_tm=1, rows=2,
                                bases=(3, 0, 7, 0))
        self.assertEqual(model.symbol_order(bpsk), [
            (0, 3, 0, 0), (0, 3, 1, 0), (2, 7, 0, 0), (2, 7, 1, 0),
            (0, 4, 0, 0), (0, 4, 1, 0), (2, 8, 0, 0), (2, 8, 1, 0)])
        qpsk = replace(bpsk, segment_mask=1, n_ss=1, n_bpscs=2, n_sd=1, rows=1)
        self.assertEqual(model.symbol_order(qpsk), [(0, 3, 0, 0), (0, 3, 0, 1)])
        qam16 = replace(bpsk, segment_mask=1, n_bpscs=4, n_sd=1, rows=1)
        self.assertEqual(model.symbol_order(qam16), [
            (0, 3, 0, 0), (0, 3, 0, 1), (0, 3, 1, 0), (0, 3, 1, 1),
            (0, 3, 0, 2), (0, 3, 0, 3), (0, 3, 1, 2), (0, 3, 1, 3)])

    def test_order_unequal_segments(self):
        # 16-QAM: a unit is two LLRs, half a tone; ratio 2:1, N_SD 5 and 2
        descriptor = model.Descriptor(segment_mask=0b0011, n_ss=1, n_bpscs=4, n_sd=5, d_tm=1,
                                      rows=5, bases=(10, 20, 0, 0), ratios=(2, 1, 1, 1),
                                      second_mask=0b0010, n_sd2=2, d_tm2=1, rows2=2)
        units = [(0, 0), (0, 1), (1, 0), (0, 2), (0, 3), (1, 1), (0, 4), (0, 5), (1, 2),
                 (0, 6), (0, 7), (1, 3), (0, 8), (0, 9)]
        self.assertEqual(model.unit_sequence(descriptor), units)
        order = model.symbol_order(descriptor)
        self.assertEqual(len(order), 7 * 4)
        self.assertEqual(order[:6], [(0, 10, 0, 0), (0, 10, 0, 1), (0, 10, 0, 2),
                                     (0, 10, 0, 3), (1, 20, 0, 0), (1, 20, 0, 1)])
        self.assertEqual(order[10:12], [(1, 20, 0, 2), (1, 20, 0, 3)])
        self.assertEqual(order[-4:], [(0, 14, 0, 0), (0, 14, 0, 1), (0, 14, 0, 2),
                                      (0, 14, 0, 3)])

        # ratio 4:3 starts the second subblock's block inside a tone
        descriptor = replace(descriptor, ratios=(4, 3, 1, 1), n_sd2=3, rows2=3, n_ss=2)
        units = model.unit_sequence(descriptor)
        self.assertEqual(units[:7], [(0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1), (1, 2)])
        self.assertEqual(units[7:14], [(0, 4), (0, 5), (0, 6), (0, 7), (1, 3), (1, 4), (1, 5)])
        self.assertEqual(units[14:], [(0, 8), (0, 9)])
        order = model.symbol_order(descriptor)
        self.assertEqual(order[44:48], [(1, 21, 0, 2), (1, 21, 0, 3), (1, 21, 1, 2),
                                        (1, 21, 1, 3)])

        # leftovers of different lengths, one unit per segment and pass
        bpsk = model.Descriptor(segment_mask=0b1101, n_ss=1, n_bpscs=1, n_sd=3, d_tm=1,
                                rows=3, ratios=(1, 1, 2, 1), second_mask=0b1000, n_sd2=1,
                                d_tm2=1, rows2=1)
        self.assertEqual(model.unit_sequence(bpsk), [
            (0, 0), (2, 0), (2, 1), (3, 0), (0, 1), (2, 2), (0, 2)])

    def test_order_equal_ratios_match_tone_rounds(self):
        for n_bpscs in model.BPSCS_ALLOWED:
            descriptor = model.Descriptor(segment_mask=0b1011, n_ss=2, n_bpscs=n_bpscs, n_sd=6,
                                          d_tm=2, rows=3, bases=(1, 2, 0, 3))
            block = model.stream_block(n_bpscs)
            expected = [(g, model.tone_index(descriptor, g, k), t, j * block + b)
                        for k in range(6) for j in range(n_bpscs // block)
                        for g in (0, 1, 3) for t in range(2) for b in range(block)]
            self.assertEqual(model.symbol_order(descriptor), expected, n_bpscs)

    def test_repetition_words(self):
        descriptor = model.Descriptor(segment_mask=1, n_ss=1, n_bpscs=1, n_sd=24, d_tm=1,
                                      rows=24, l_ldpc=648, k_ldpc=324, n_cw=1,
                                      short_base=10, rep_base=40)
        ppdu = model.Ppdu(n_sym=30, seg_tones=(24, 0, 0, 0), descriptors={0: descriptor})
        values = [15 if n % 2 else (-16 if i % 3 else 7) for n in range(30) for i in range(24)]
        tones = [[(i % 24 == 0, (value,) * 24) for i, value in enumerate(values)], [], [], []]
        outcome = model.run(model.register_writes(ppdu), tones)
        self.assertTrue(outcome.done and not outcome.incomplete)

        # hold 40, data 274, shortening 10, parity 324, repeat 40, flush 40
        expected = [(40, 8, 1)]
        expected += [(48 + 24 * i, 24, 2 + i) for i in range(11)]
        expected += [(312, 2, 13), (314, 10, 13), (324, 22, 13)]
        expected += [(346 + 24 * i, 24, 14 + i) for i in range(12)]
        expected += [(634, 14, 26), (0, 40, 28)]
        self.assertEqual([(w.offset, w.count, w.symbol) for w in outcome.words], expected)
        self.assertEqual([w.first for w in outcome.words], [True] + [False] * 28)
        self.assertEqual([w.last for w in outcome.words], [False] * 28 + [True])
        self.assertEqual(outcome.words[13].llrs, [15] * 10)

        # flush sums hold (symbols 0, 1) and repeat (symbols 26 to 28)
        flush = outcome.words[-1].llrs
        for position in range(40):
            held, again = values[position], values[638 + position]
            self.assertEqual(flush[position], max(-16, min(15, held + again)))
        self.assertIn(15, flush)
        self.assertIn(-9, flush)

    def test_parity_repetition_words(self):
        descriptor = model.Descriptor(segment_mask=1, n_ss=1, n_bpscs=1, n_sd=24, d_tm=1,
                                      rows=24, l_ldpc=648, k_ldpc=324, n_cw=1,
                                      short_base=300, rep_base=40)
        ppdu = model.Ppdu(n_sym=17, seg_tones=(24, 0, 0, 0), descriptors={0: descriptor})
        values = [(7 * i + 3) % 32 - 16 for i in range(17 * 24)]
        tones = [[(i % 24 == 0, (value,) * 24) for i, value in enumerate(values)], [], [], []]
        self.assertIsNotNone(model.refusal(ppdu))
        outcome = model.run(model.register_writes(ppdu), tones, repeat_limit=None)
        self.assertTrue(outcome.done and not outcome.incomplete)

        # hold 24, shortening 300, hold 16 of parity, parity 308, repeat 24 + 16, flush 24 + 16
        expected = [(24 + 48 * i, 48, 0) for i in range(6)] + [(312, 12, 0), (340, 8, 1)]
        expected += [(348 + 24 * i, 24, 2 + i) for i in range(12)]
        expected += [(636, 12, 14), (0, 24, 16), (324, 16, 16)]
        self.assertEqual([(w.offset, w.count, w.symbol) for w in outcome.words], expected)
        self.assertEqual([w.last for w in outcome.words], [False] * 22 + [True])

        # flush of data positions, then of the first parity positions
        data_flush, parity_flush = outcome.words[-2].llrs, outcome.words[-1].llrs
        for position in range(24):
            self.assertEqual(data_flush[position],
                             model.saturate(values[position] + values[348 + position]))
        for position in range(16):
            self.assertEqual(parity_flush[position],
                             model.saturate(values[24 + position] + values[372 + position]))

    def test_repetition_limits(self):
        case = run_case("small")
        base = case.ppdu
        descriptor = base.descriptors[0]

        def with_descriptor(**changes):
            return replace(base, descriptors={0: replace(descriptor, **changes)})

        # whole-codeword store: refused only past the transmitted codeword (L = 1296)
        def whole(**changes):
            fields = dict(short_base=20, short_extra=0, punc_base=0, punc_extra=0)
            return model.refusal(with_descriptor(**{**fields, **changes}), None)

        self.assertIsNone(whole(rep_base=1275, rep_extra=1))
        self.assertIsNotNone(whole(rep_base=1276, rep_extra=1))
        self.assertIsNone(whole(punc_base=1, rep_base=1275))
        self.assertIsNotNone(whole(punc_base=2, rep_base=1275))
        self.assertIsNotNone(model.refusal(with_descriptor(short_base=0, rep_base=97, rep_extra=0)))

    def test_repetition_bound(self):
        ru = bound.RU_SIZES[5]
        known = bound.encode(ru, 1, 3, *bound.padding(28, ru, 1, 3))
        self.assertEqual((known.repeat_most, known.extra, known.n_cw, known.length),
                         (156, True, 1, 648))
        self.assertEqual(run_case("rep_psdu28").ppdu.descriptors[0].rep_base, 156)
        self.assertEqual(run_case("rep_worst").ppdu.descriptors[0].rep_base, 1916)

        # the specification holds the generated text, and an edit is caught
        text = bound.generate(report=lambda line: None)
        specification = Path(__file__).resolve().parent.parent / "doc" / "interface.rst"
        self.assertTrue(bound.check(text, specification))
        self.assertIn("reaches 1916", text)
        with tempfile.TemporaryDirectory() as folder:
            edited = Path(folder) / "interface.rst"
            edited.write_text(specification.read_text().replace("     - 1916", "     - 1915", 1))
            self.assertFalse(bound.check(text, edited))

    def test_repetition_bound_by_length(self):
        # walk PSDU lengths byte by byte, far past the scan's own stop
        for ru in bound.RU_SIZES[:2]:
            for n_ss in (1, 2):
                found = max(bound.encode(ru, n_ss, mcs, *bound.padding(length, ru, n_ss, mcs))
                            .repeat_most for mcs in range(len(bound.MCS_TABLE))
                            for length in range(1, 2000))
                with self.subTest(ru=ru[0], n_ss=n_ss):
                    self.assertEqual(found, bound.scan(ru, n_ss, False)[0].repeat_most)

    def test_saturation(self):
        self.assertEqual(model.saturate(15 + 15), 15)
        self.assertEqual(model.saturate(-16 - 16), -16)
        self.assertEqual(model.saturate(-16 + 15), -1)

    def test_refusals(self):
        case = run_case("small")
        base = case.ppdu
        descriptor = base.descriptors[0]

        def with_descriptor(**changes):
            return replace(base, descriptors={0: replace(descriptor, **changes)})

        refused = [
            replace(base, n_sym=0),
            replace(base, descriptors={}),
            with_descriptor(segment_mask=0),
            with_descriptor(n_bpscs=3),
            with_descriptor(l_ldpc=1000),
            with_descriptor(k_ldpc=1296),
            with_descriptor(d_tm=0),
            with_descriptor(rows=0),
            with_descriptor(n_sd=0),
            with_descriptor(n_cw=0),
            replace(base, seg_tones=(0, 0, 0, 0)),
            with_descriptor(bases=(1, 0, 0, 0)),
            with_descriptor(short_base=800, short_extra=0, rep_base=64, rep_extra=1),
            with_descriptor(short_base=0, rep_base=96, rep_extra=1),
            with_descriptor(punc_base=431, punc_extra=1),
            with_descriptor(punc_base=432, punc_extra=0),
            with_descriptor(second_mask=0b0001, n_sd2=0, d_tm2=9, rows2=26),
            with_descriptor(second_mask=0b0001, n_sd2=234, d_tm2=0, rows2=26),
            with_descriptor(second_mask=0b0001, n_sd2=234, d_tm2=9, rows2=0),
            with_descriptor(second_mask=0b0001, n_sd2=235, d_tm2=5, rows2=47),
        ]
        accepted = [
            with_descriptor(short_base=800, short_extra=0, rep_base=64, rep_extra=0),
            with_descriptor(short_base=0, rep_base=95, rep_extra=1),
            with_descriptor(punc_base=430, punc_extra=1),
            with_descriptor(second_mask=0b0010, n_sd2=0, d_tm2=0, rows2=0),
            with_descriptor(second_mask=0b0001, n_sd2=230, d_tm2=5, rows2=46,
                            ratios=(4, 1, 1, 1)),
        ]
        for ppdu in refused:
            with self.subTest(refused=ppdu):
                outcome = model.run(model.register_writes(ppdu), case.tones)
                self.assertTrue(outcome.refused)
                self.assertEqual(outcome.words, [])
        for ppdu in accepted:
            with self.subTest(accepted=ppdu):
                self.assertIsNone(model.refusal(ppdu))

    def test_start_with_abort(self):
        case = run_case("small")
        writes = case.writes[:-1] + [(model.CTRL, 3)]
        with self.assertRaises(ValueError):
            model.run(writes, case.tones)

    def test_format_errors(self):
        ppdu = model.Ppdu(n_sym=2, seg_tones=(3, 0, 0, 0), descriptors={})
        llrs = (0,) * 24
        tones = [(False, llrs), (True, llrs), (False, llrs), (False, llrs),
                 (True, llrs), (False, llrs), (False, llrs), (True, llrs)]
        symbols, format_err = model.collect_symbols(ppdu, 0, tones)
        self.assertTrue(format_err)
        self.assertEqual([len(symbol) for symbol in symbols], [3, 3])
        symbols, format_err = model.collect_symbols(ppdu, 0, tones[1:7])
        self.assertFalse(format_err)


if __name__ == "__main__":
    unittest.main()
