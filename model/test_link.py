import random

import pytest

from gbx_model import (
    PAYLOAD_MASK, TX_STATE_BASE, TYPE_DIAGNOSTIC, TYPE_SKIP,
    TransmitLink, Word, deframe, frame_lanes, framing_type,
    is_framing_word, pointer_groups, restripe, scramble, undo_inversion,
    unstripe)


def random_stream(rng, words):
    stream = []
    for _ in range(words):
        word = Word(rng.getrandbits(64), rng.random() < 0.2)
        if is_framing_word(word):
            word = Word(word.payload, False)
        stream.append(word)
    return stream


def far_end(rng, lanes, length_log2, metaframes, skip_rate=0.0):
    length = 1 << length_log2
    stream = random_stream(rng, lanes * length * metaframes)
    skips = {slot for slot in range(length * metaframes) if rng.random() < skip_rate}
    states = [rng.getrandbits(58) for _ in range(lanes)]
    streams = frame_lanes(stream, lanes, length_log2, length * metaframes, states,
                          skip_slots=lambda slot: slot in skips)
    return stream, streams


def assert_suffix(output, stream):
    assert output, "the receiver delivered nothing"
    start = stream.index(output[0])
    assert output == stream[start:start + len(output)]


def aligned_start(receiver, stream):
    return stream.index(receiver.stream()[0])


@pytest.mark.parametrize("lanes, seed", [(4, 1), (9, 2), (16, 3)])
def test_receive_round_trip(lanes, seed):
    rng = random.Random(seed)
    stream, streams = far_end(rng, lanes, 7, 7, skip_rate=0.05)
    offsets = [rng.randrange(49) for _ in range(lanes)]
    receiver = deframe(streams, 7, offsets)
    assert not receiver.align_error
    assert all(lane.crc_errors == 0 and lane.header_errors == 0 for lane in receiver.lanes)
    assert_suffix(receiver.stream(), stream)


def test_every_lane_aligns_to_one_metaframe():
    rng = random.Random(4)
    stream, streams = far_end(rng, 6, 7, 7)
    receiver = deframe(streams, 7, [0, 48, 17, 3, 30, 45])
    assert len({len(rows) for rows in receiver.rows}) <= 2
    assert aligned_start(receiver, stream) % (6 * 124) == 0


def test_gearbox_round_trip_with_staggered_transmit_lanes():
    rng = random.Random(5)
    stream, streams = far_end(rng, 10, 7, 8, skip_rate=0.02)
    receiver = deframe(streams, 7, [rng.randrange(49) for _ in range(10)])
    payload = receiver.stream()

    link = TransmitLink(lanes=5, length_log2=8)
    sent = [[] for _ in range(5)]
    lead = [rng.randrange(4) for _ in range(5)]
    pushed = 0
    for step in range(2000):
        for _ in range(rng.randrange(5)):
            if pushed < len(payload):
                link.push(payload[pushed])
                pushed += 1
        for lane in range(5):
            if len(sent[lane]) < step + lead[lane]:
                sent[lane].append(link.pull(lane))
    common = min(len(words) for words in sent)
    far_receiver = deframe([words[:common] for words in sent], 8)
    assert not far_receiver.align_error
    assert_suffix(far_receiver.stream(), payload)
    assert len(far_receiver.stream()) > 1000


def payload_positions(words, lane):
    state = TX_STATE_BASE + lane
    positions = []
    for position, word in enumerate(words):
        framing, payload = undo_inversion(word)
        plain, state = scramble(state, payload)
        if position % 128 in (0, 1):
            continue
        if not (framing == 0b10 and framing_type(plain) in (TYPE_SKIP, TYPE_DIAGNOSTIC)):
            positions.append(position)
    return positions


def test_slot_choice_is_common_to_all_lanes():
    link = TransmitLink(lanes=3, length_log2=7)
    sent = [[], [], []]
    rng = random.Random(6)
    for word in random_stream(rng, 40):
        link.push(word)
        lane = rng.randrange(3)
        sent[lane].append(link.pull(lane))
    for lane in range(3):
        while len(sent[lane]) < 128:
            sent[lane].append(link.pull(lane))
    carried = [payload_positions(words, lane) for lane, words in enumerate(sent)]
    assert carried[0] == carried[1] == carried[2]
    assert len(carried[0]) == link.rows_chosen == 13


def test_link_down_sends_only_skip_slots():
    link = TransmitLink(lanes=2, length_log2=7, link_up=False)
    link.push(Word(1))
    link.push(Word(2))
    link.pull_all(128)
    assert link.rows_chosen == 0
    assert len(link.queues[0]) == 1


def test_crc_error_is_counted_and_data_passes():
    rng = random.Random(7)
    stream, streams = far_end(rng, 4, 7, 7)
    streams[2][5 * 128 + 40] ^= 1 << 17
    receiver = deframe(streams, 7)
    assert [lane.crc_errors for lane in receiver.lanes] == [0, 0, 1, 0]
    assert not receiver.align_error
    output = receiver.stream()
    start = aligned_start(receiver, stream)
    differences = [index for index, word in enumerate(output) if word != stream[start + index]]
    assert len(differences) == 1


def test_illegal_framing_bits_are_counted():
    rng = random.Random(8)
    _, streams = far_end(rng, 4, 7, 7)
    streams[1][6 * 128 + 9] &= ~(3 << 64)
    receiver = deframe(streams, 7)
    assert receiver.lanes[1].header_errors == 1
    assert not receiver.align_error


def test_skip_word_read_as_payload_raises_the_alignment_error():
    rng = random.Random(9)
    stream, streams = far_end(rng, 4, 7, 8)
    skip = 5 * 128 + 2
    assert undo_inversion(streams[3][skip])[0] == 0b10
    streams[3][skip] ^= 3 << 64
    receiver = deframe(streams, 7)
    assert receiver.align_error


def test_lock_loss_after_arming_raises_the_alignment_error():
    rng = random.Random(10)
    _, streams = far_end(rng, 4, 7, 10)
    for metaframe in range(5, 9):
        streams[2][metaframe * 128] ^= 1
    receiver = deframe(streams, 7)
    assert receiver.align_error


def test_four_bad_sync_words_are_needed_to_lose_lock():
    rng = random.Random(11)
    stream, streams = far_end(rng, 4, 7, 10)
    for metaframe in range(5, 8):
        streams[2][metaframe * 128] ^= 1
    receiver = deframe(streams, 7)
    assert not receiver.align_error
    assert_suffix(receiver.stream(), stream)


def test_skew_of_half_a_metaframe_misaligns_without_an_error():
    rng = random.Random(12)
    stream, streams = far_end(rng, 4, 7, 8)
    receiver = deframe(streams, 7, [0, 64, 0, 0])
    assert not receiver.align_error
    lane0 = receiver.rows[0][0]
    lane1 = receiver.rows[1][0]
    assert stream.index(lane0) - stream.index(lane1) == 4 * 124 - 1


def test_unstripe_and_restripe_orders():
    assert unstripe([[0, 3], [1, 4], [2, 5]]) == [0, 1, 2, 3, 4, 5]
    assert restripe(list(range(7)), 3) == [[0, 3, 6], [1, 4], [2, 5]]


def test_pointer_groups_carry_into_the_next_row():
    groups = list(pointer_groups(16, 8, 18))
    assert [len(group) for group in groups] == [3] * 6
    assert groups[5] == [(0, 15, 7), (1, 0, 0), (1, 1, 1)]
    assert [len(group) for group in pointer_groups(8, 2, 8)] == [2] * 4


def test_inverted_words_are_restored():
    link = TransmitLink(lanes=1, length_log2=7)
    link.push(Word(PAYLOAD_MASK))
    words = link.pull_all(4)[0]
    assert any(word >> 66 for word in words)
    state = TX_STATE_BASE
    for word in words:
        framing, payload = undo_inversion(word)
        plain, state = scramble(state, payload)
    assert framing == 0b01
    assert plain == PAYLOAD_MASK
