import json
import random
import subprocess
import sys
from pathlib import Path

from gbx_model import (
    CRC_POLYNOMIAL, PAYLOAD_MASK, SKIP_PAYLOAD, STATE_MASK, SYNC_PAYLOAD,
    TX_STATE_BASE, TYPE_DIAGNOSTIC, TYPE_SKIP, TYPE_STATE, TYPE_SYNC,
    TransmitLink, crc_update, diagnostic_payload, disparity_count,
    disparity_encode, framing_type, line_fields, metaframe_crc, scramble,
    undo_inversion)

MODEL = Path(__file__).resolve().parent
KNOWN_ANSWERS = MODEL.parent / "tests" / "cases" / "known_answers.json"


def polynomial_crc(payloads):
    """CRC32 as the remainder of (message x^32 + init x^n) by the polynomial."""
    message = 0
    for payload in payloads:
        message = (message << 64) | payload
    bits = 64 * len(payloads)
    dividend = (message << 32) ^ (0xFFFF_FFFF << bits)
    divisor = (1 << 32) | CRC_POLYNOMIAL
    for bit in range(dividend.bit_length() - 1, 31, -1):
        if dividend >> bit & 1:
            dividend ^= divisor << (bit - 32)
    return dividend ^ 0xFFFF_FFFF


def test_framing_types_match_the_constants():
    assert framing_type(SYNC_PAYLOAD) == TYPE_SYNC
    assert framing_type(SKIP_PAYLOAD) == TYPE_SKIP
    assert framing_type(diagnostic_payload(1, 1, 0)) == TYPE_DIAGNOSTIC
    assert diagnostic_payload(1, 0, 0xDEAD_BEEF) & (1 << 33)
    assert not diagnostic_payload(1, 0, 0) & (1 << 32)


def test_scrambler_known_answer():
    output, state = scramble(TX_STATE_BASE, 0)
    assert output == 0x0000_0000_1FFF_FC00
    assert state == 0x000_0001_FFFF_C00


def test_scrambler_is_its_own_inverse():
    rng = random.Random(3)
    state = rng.getrandbits(58)
    payloads = [rng.getrandbits(64) for _ in range(20)]
    sent, receive_state = [], state
    for payload in payloads:
        word, state = scramble(state, payload)
        sent.append(word)
    for word, payload in zip(sent, payloads):
        plain, receive_state = scramble(receive_state, word)
        assert plain == payload
    assert receive_state == state


def test_scrambler_state_advances_independently_of_data():
    rng = random.Random(4)
    state = rng.getrandbits(58)
    assert scramble(state, 0)[1] == scramble(state, PAYLOAD_MASK)[1]


def test_crc_matches_polynomial_division():
    rng = random.Random(5)
    for words in (1, 2, 7):
        payloads = [rng.getrandbits(64) for _ in range(words)]
        crc = 0xFFFF_FFFF
        for payload in payloads:
            crc = crc_update(crc, payload)
        assert crc ^ 0xFFFF_FFFF == polynomial_crc(payloads)


def test_crc_fails_on_a_reflected_polynomial():
    payloads = [0x0123_4567_89AB_CDEF]
    reflected = int(f"{CRC_POLYNOMIAL:032b}"[::-1], 2)
    crc = 0xFFFF_FFFF
    for bit in range(63, -1, -1):
        feedback = ((crc >> 31) ^ (payloads[0] >> bit)) & 1
        crc = ((crc << 1) & 0xFFFF_FFFF) ^ (reflected if feedback else 0)
    assert crc ^ 0xFFFF_FFFF != polynomial_crc(payloads)


def test_crc_known_answer():
    payloads = [SYNC_PAYLOAD, TYPE_STATE << 58, SKIP_PAYLOAD]
    payloads += list(range(3, 127))
    payloads.append(diagnostic_payload(1, 1, 0))
    assert metaframe_crc(payloads) == 0x3A5B_805A
    assert metaframe_crc(payloads) == polynomial_crc(payloads)


def test_crc_ignores_the_state_field_and_the_crc_field():
    base = [SYNC_PAYLOAD, TYPE_STATE << 58] + list(range(2, 127)) + [diagnostic_payload(1, 1, 0)]
    other = list(base)
    other[1] |= 0x155_5555_5555_5555 & STATE_MASK
    other[127] |= 0x1234_5678
    assert metaframe_crc(base) == metaframe_crc(other)


def test_disparity_stays_in_range():
    rng = random.Random(6)
    running = 0
    for _ in range(20_000):
        payload = rng.choice([0, PAYLOAD_MASK, rng.getrandbits(64), rng.getrandbits(8)])
        inverted, running = disparity_encode(running, payload)
        assert -65 <= running <= 64


def test_disparity_tracks_the_sent_word():
    rng = random.Random(7)
    running = 0
    for _ in range(500):
        payload = rng.getrandbits(64)
        inverted, after = disparity_encode(running, payload)
        sent = payload ^ PAYLOAD_MASK if inverted else payload
        ones = bin(sent).count("1") + int(inverted)
        assert after - running == 2 * ones - 65
        running = after
    assert disparity_count(PAYLOAD_MASK) == 63
    assert disparity_count(0) == -65


def test_transmit_words_after_restart():
    link = TransmitLink(lanes=2, length_log2=7, link_up=False)
    words = [link.pull(0) for _ in range(4)]
    assert words == [0x6_8709_8709_8709_8709, 0x6_D7FF_FFFF_E000_03FF,
                     0x2_EE1E_1F1E_1E21_E1E0, 0x2_1E1E_21E1_EDE1_E1E1]
    framing, payload = undo_inversion(words[1])
    assert framing == 0b10
    assert payload == (TYPE_STATE << 58) | 0x1FFF_FC00
    assert line_fields(words[0])[0] == 1


def test_transmit_lanes_start_from_their_own_state():
    link = TransmitLink(lanes=3, length_log2=7, link_up=False)
    for lane in range(3):
        link.pull(lane)
        _, payload = undo_inversion(link.pull(lane))
        assert payload & STATE_MASK == scramble(TX_STATE_BASE + lane, 0)[1]


def test_known_answers_file_is_current():
    subprocess.run([sys.executable, str(MODEL / "make_known_answers.py"), "--check"], check=True)
    answers = json.loads(KNOWN_ANSWERS.read_text())
    assert answers["crc32"]["crc32_field"] == "3A5B805A"
