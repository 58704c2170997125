"""Tests of the exchange reference model."""

import itertools
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import rxb_model as m  # noqa: E402


# Address map

def test_tag_fields_round_trip():
    for strip, row, word in itertools.product((0, 1), (0, 5, 127), (0, 95, 191, 200, 255)):
        fields = m.decode_tag(m.make_tag(strip, row, word))
        assert (fields.strip, fields.row, fields.word) == (strip, row, word)


def test_tag_classes():
    assert m.decode_tag(m.make_tag(0, 3, 191)).is_data
    assert m.decode_tag(m.make_tag(0, 3, 255)).is_position
    for word in range(192, 255):
        assert m.decode_tag(m.make_tag(1, 3, word)).is_bad


def test_address_map_fills_each_bank_once():
    seen = set()
    for row in range(4):
        for word in range(m.WORDS_PER_ROW):
            bank, bank_row = m.bank_location(row, word)
            assert 0 <= bank_row < m.BANK_ROWS
            seen.add((bank, bank_row))
    assert len(seen) == m.SLOTS * m.WORDS_PER_ROW == m.BANKS * m.BANK_ROWS


def test_address_map_examples():
    assert m.bank_location(1, 3) == (0, 65)
    assert m.bank_location(0, 96) == (0, 32)
    assert m.bank_location(5, 0) == m.bank_location(1, 0)
    assert m.bank_location(127, 191) == (2, 255)


def test_sides_pair_writers_with_readers():
    for partition in range(m.CORES):
        for strip in (0, 1):
            target = m.write_target(partition, strip)
            if target is None:
                assert (partition, strip) in ((0, 0), (3, 1))
                continue
            readers = [(p, side) for p in range(m.CORES) for side in (0, 1)
                       if m.read_source(p, side) is not None
                       and m.read_source(p, side)[:2] == target]
            assert len(readers) == 1
            reader, side = readers[0]
            assert m.read_source(reader, side)[2:] == (partition, strip)
            assert abs(reader - partition) == 1


# Rectangles and alignment

def test_rect_fields_round_trip():
    value = m.make_rect(1, 100, 1, 0, 17, 40, 9)
    rect = m.decode_rect(value)
    assert (rect.side, rect.row, rect.filtered, rect.chroma) == (1, 100, 1, 0)
    assert (rect.first, rect.count, rect.offset) == (17, 40, 9)


@pytest.mark.parametrize("filtered,chroma,base,rows", [
    (0, 0, 0, 64), (0, 1, 64, 32), (1, 0, 96, 64), (1, 1, 160, 32)])
def test_rect_words_and_plane_end(filtered, chroma, base, rows):
    rect = m.decode_rect(m.make_rect(0, 0, filtered, chroma, rows - 2, 3, 0))
    assert m.rect_words(rect) == [base + rows - 2, base + rows - 1, None, None]
    for word in m.rect_words(m.decode_rect(m.make_rect(0, 0, filtered, chroma, 0, rows - 1, 0))):
        assert m.word_kind(word) == filtered


def reference_align(lanes, offset, chroma):
    if not chroma:
        return [lanes[j + offset] if j + offset < 12 else 0 for j in range(12)]
    cb = [lanes[j + offset] if j + offset < 6 else 0 for j in range(6)]
    cr = [lanes[6 + j + offset] if j + offset < 6 else 0 for j in range(6)]
    return cb + cr


@pytest.mark.parametrize("chroma", [0, 1])
def test_align_every_offset(chroma):
    lanes = [100 + 7 * i for i in range(12)]
    word = m.word_of(lanes)
    for offset in range(16):
        assert m.lanes_of(m.align(word, offset, chroma)) == reference_align(lanes, offset, chroma)
        if not m.offset_in_range(offset, chroma):
            assert m.align(word, offset, chroma) == 0
    assert m.align(word, 0, chroma) == word


def test_memory_write_read_and_errors():
    memory = m.ExchangeMemory()
    for word in range(m.WORDS_PER_ROW):
        assert memory.write(1, m.make_tag(1, 9, word), 1000 + word) == "written"
    assert memory.write(0, m.make_tag(0, 9, 3), 5) == "dropped"
    assert memory.write(3, m.make_tag(1, 9, 3), 5) == "dropped"
    assert memory.write(1, m.make_tag(1, 9, 200), 5) == "dropped"
    assert memory.write(1, m.make_tag(1, 9, 255), 5) == "position"

    words, error = memory.read_rect(2, m.make_rect(0, 9, 0, 0, 60, 5, 0))
    assert words == [1060, 1061, 1062, 1063, 0, 0] and error

    words, error = memory.read_rect(2, m.make_rect(0, 9, 1, 1, 0, 1, 0))
    assert words == [1160, 1161] and not error

    words, error = memory.read_rect(0, m.make_rect(0, 9, 0, 0, 0, 3, 0))
    assert words == [0] * 4 and error

    words, error = memory.read_rect(2, m.make_rect(0, 9, 0, 1, 0, 0, 6))
    assert words == [0] and error


def test_slot_reuse_aliases_rows_four_apart():
    memory = m.ExchangeMemory()
    memory.write(0, m.make_tag(1, 0, 7), 111)
    memory.write(0, m.make_tag(1, 4, 7), 444)
    assert memory.read_rect(1, m.make_rect(0, 0, 0, 0, 7, 0, 0))[0] == [444]


# Scoreboard

def test_exchange_reset_holds_every_writer_until_its_neighbors_report():
    board = m.Scoreboard()
    for core in range(m.CORES):
        assert not any(board.may_write(core, row) for row in range(128))
    for core in range(m.CORES):
        board.release(core, 0, 0)
    for core in range(m.CORES):
        assert [board.may_write(core, row) for row in range(6)] == [True] * 4 + [False] * 2


def test_exchange_reset_far_past_the_start_row_lets_no_writer_pass():
    board = m.Scoreboard()
    for core in range(m.CORES):
        board.release(core, 70, 0)
    board.reset_exchange()
    for core in range(m.CORES):
        assert not board.may_write(core, 70) and not board.may_write(core, 74)
    board.release(0, 70, 0)
    board.release(2, 70, 0)
    assert board.may_write(1, 73) and not board.may_write(1, 74)


def test_late_core_holds_writer_until_it_reports():
    board = m.Scoreboard()
    assert not board.may_write(1, 4)
    board.release(0, 1, 0)
    assert not board.may_write(1, 4)
    board.release(2, 1, 0)
    assert board.may_write(1, 4) and not board.may_write(1, 5)


def test_disabled_neighbor_holds_nobody():
    board = m.Scoreboard(enables=0b1101)
    board.reset_exchange()
    assert board.may_write(0, 50)
    assert not board.may_write(2, 4)
    board.enables = 0b1010
    assert board.may_write(1, 50)
    assert not board.may_write(0, 50) and not board.may_write(2, 50)


def test_core_reset_holds_neighbors_whatever_the_row():
    board = m.Scoreboard()
    board.release(1, 20, 3)
    board.reset_core(1)
    for row in range(128):
        assert not board.may_write(0, row)
        assert not board.may_write(2, row)
    board.release(1, 20, 3)
    assert board.may_write(0, 23) and not board.may_write(0, 24)


def test_limit_matches_rule():
    generator = random.Random(7)
    for _ in range(20000):
        board = m.Scoreboard(enables=generator.randrange(16))
        board.reset_exchange()
        base = generator.randrange(128)
        for core in range(m.CORES):
            board.positions[core] = (base + generator.randrange(-8, 9)) & m.ROW_MASK
            board.valid[core] = generator.random() < 0.85
        core = generator.randrange(m.CORES)
        row = (base + generator.randrange(-12, 13)) & m.ROW_MASK
        assert m.limit_allows(board.limit(core), row) == board.may_write(core, row)


def test_rows_compare_across_the_wrap():
    board = m.Scoreboard()
    board.release(0, 126, 0)
    board.release(2, 127, 0)
    assert board.may_write(1, 1) and not board.may_write(1, 2)


def test_distance_and_column_errors():
    board = m.Scoreboard()
    board.release(1, 0, 0)
    board.release(0, 60, 29)
    assert board.distance_error == [False] * 4 and board.column_error == [False] * 4
    board.release(0, 61, 30)
    assert board.distance_error == [True, True, False, False]
    assert board.column_error == [True, False, False, False]


def test_distance_ignores_disabled_and_invalid():
    board = m.Scoreboard(enables=0b1110)
    board.reset_exchange()
    board.release(0, 100, 0)
    board.reset_core(2)
    board.release(1, 70, 0)
    assert board.distance_error == [False] * 4


def test_position_release_waits_for_earlier_rectangles():
    assert m.position_released(5, 5)
    assert not m.position_released(4, 5)
    assert m.position_released(2, 250)
    assert not m.position_released(250, 2)


def test_stamp_span_stops_requests_before_the_compare_wraps():
    assert m.request_ready_after(126, [0])
    assert not m.request_ready_after(127, [0])
    assert m.request_ready_after(3, [140])
    assert not m.request_ready_after(11, [140])
    for stamp in range(256):
        count = stamp
        while m.request_ready_after(count, [stamp]):
            count = (count + 1) & 0xFF
        assert m.position_released((stamp + (count - stamp) % 256) & 0xFF, stamp)
        assert (count - stamp) % 256 == m.STAMP_SPAN


# Done marks

def test_walker_holds_until_mark():
    mark = m.mark_reset(0)
    assert mark == 127
    assert not m.walker_may_issue(mark, 0)
    assert m.walker_may_issue(0, 0) and not m.walker_may_issue(0, 1)
    assert m.walker_may_issue(2, 127)
    assert m.completion_mark(95) == 0 and m.completion_mark(191) == 1
    assert m.completion_mark(94) is None


# Bank arbitration

STREAM = [0, 1, 2, 3, 96, 97, 98, 99]


def check_every_write_once(result, count):
    landed = result.written + result.pending
    assert sorted(landed) == list(range(result.writes))
    assert result.writes <= count


@pytest.mark.parametrize("slot", range(4))
@pytest.mark.parametrize("first", range(3))
def test_writer_against_short_read_stream(slot, first):
    pattern = m.read_pattern_banks(STREAM, slot)
    for shift in range(len(pattern)):
        result = m.simulate_side(lambda cycle: pattern[(cycle + shift) % len(pattern)],
                                 m.sequential_write_banks(first, 3000), 2376)
        assert result.writes >= 2200
        assert result.write_rate >= m.CORE_RATE_PER_EXCHANGE_CYCLE
        check_every_write_once(result, 3000)


def test_single_held_entry_misses_rate():
    pattern = m.read_pattern_banks(STREAM)
    rates = [m.simulate_side(lambda cycle: pattern[(cycle + shift) % 8],
                             m.sequential_write_banks(first, 3000), 2376,
                             held_per_bank=False).write_rate
             for shift in range(8) for first in range(3)]
    assert min(rates) < m.CORE_RATE_PER_EXCHANGE_CYCLE


def test_sequential_reader_on_writer_banks():
    for phase in range(3):
        result = m.simulate_side(lambda cycle: (cycle + phase) % 3,
                                 m.sequential_write_banks(0, 2000), 1500)
        assert result.write_rate >= m.CORE_RATE_PER_EXCHANGE_CYCLE
        check_every_write_once(result, 2000)


def test_random_reads_lose_no_write():
    generator = random.Random(3)
    reads = [generator.choice([None, 0, 1, 2]) for _ in range(3000)]
    banks = [generator.randrange(3) for _ in range(3000)]
    result = m.simulate_side(lambda cycle: reads[cycle], banks, 3000)
    check_every_write_once(result, 3000)
    order = {}
    for index in result.written:
        bank = banks[index]
        assert order.get(bank, -1) < index
        order[bank] = index


# Gray pointers

@pytest.mark.parametrize("depth", range(8, 13))
def test_gray_step_changes_one_bit(depth):
    sequence = m.gray_sequence(depth)
    assert len(sequence) == len(set(sequence)) == 2 * depth
    for a, b in zip(sequence, sequence[1:] + sequence[:1]):
        assert m.bits_changed(a, b) == 1
    code = m.gray_reset(depth)
    assert code == m.gray(16 - depth)
    for _ in range(10 * depth):
        following = m.gray_next(code, depth)
        assert m.bits_changed(code, following) == 1
        assert following in sequence
        code = following


@pytest.mark.parametrize("depth", range(8, 13))
def test_gray_occupancy(depth):
    write = read = m.gray_reset(depth)
    fill = 0
    generator = random.Random(depth)
    for _ in range(2000):
        if fill < depth and generator.random() < 0.5:
            write = m.gray_next(write, depth)
            fill += 1
        elif fill > 0:
            read = m.gray_next(read, depth)
            fill -= 1
        assert m.occupancy(write, read, depth) == fill


def test_plain_counter_wrap_changes_three_bits():
    assert m.bits_changed(m.gray(19), m.gray(0)) == 3


def test_depth_out_of_range_is_refused():
    with pytest.raises(ValueError):
        m.gray_indices(13)
