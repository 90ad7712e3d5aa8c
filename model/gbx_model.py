"""Reference model of the Kufstein-GBX data path, after the specification."""

from dataclasses import dataclass, field
from fractions import Fraction

PAYLOAD_MASK = (1 << 64) - 1
STATE_MASK = (1 << 58) - 1

FRAMING_DATA = 0b01
FRAMING_CONTROL = 0b10

SYNC_PAYLOAD = 0x78F6_78F6_78F6_78F6
SKIP_PAYLOAD = 0x1E1E_1E1E_1E1E_1E1E
TYPE_SYNC = 0b011110
TYPE_STATE = 0b001010
TYPE_SKIP = 0b000111
TYPE_DIAGNOSTIC = 0b011001
FRAMING_TYPES = (TYPE_SYNC, TYPE_STATE, TYPE_SKIP, TYPE_DIAGNOSTIC)

TX_STATE_BASE = 0x3FF_FFFF_FFFF_FFF0

CRC_POLYNOMIAL = 0x1EDC6F41

ROWS = 64
WRITE_COUNT_MODULUS = 128
TX_LANES_BUILT = 8
MACROS = 8

# lane rates in units of 10 kb/s, indexed by RX_RATE
RATE_UNITS = {0: 625_000, 1: 1_031_250, 2: 1_250_000}
TX_RATE_UNITS = 2_578_125


@dataclass(frozen=True)
class Word:
    """A word inside the block: 64 payload bits and the control flag."""

    payload: int
    control: bool = False


# word formats

def line_word(payload, control, inverted=False):
    framing = FRAMING_CONTROL if control else FRAMING_DATA
    return (int(inverted) << 66) | (framing << 64) | (payload & PAYLOAD_MASK)


def line_fields(word):
    return (word >> 66) & 1, (word >> 64) & 3, word & PAYLOAD_MASK


def framing_type(payload):
    return (payload >> 58) & 0x3F


def state_payload(state):
    return (TYPE_STATE << 58) | (state & STATE_MASK)


def diagnostic_payload(lane_status, link_status, crc):
    return ((TYPE_DIAGNOSTIC << 58) | (int(lane_status) << 33)
            | (int(link_status) << 32) | (crc & 0xFFFF_FFFF))


def is_sync(payload):
    return payload == SYNC_PAYLOAD


def is_framing_word(word):
    return word.control and framing_type(word.payload) in FRAMING_TYPES


# scrambler

def scramble(state, payload):
    """Return (scrambled payload, state after the word's 64 steps)."""
    out = 0
    for bit in range(63, -1, -1):
        key = ((state >> 57) ^ (state >> 38)) & 1
        out |= (((payload >> bit) & 1) ^ key) << bit
        state = ((state << 1) | key) & STATE_MASK
    return out, state


def scrambler_advance(state, words=1):
    for _ in range(words):
        _, state = scramble(state, 0)
    return state


# crc32

def crc_update(crc, payload):
    for bit in range(63, -1, -1):
        feedback = ((crc >> 31) ^ (payload >> bit)) & 1
        crc = (crc << 1) & 0xFFFF_FFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc_covered_payload(position, length, payload):
    """Payload bits as the CRC32 sees them at a metaframe position."""
    if position == 1:
        return payload & ~STATE_MASK & PAYLOAD_MASK
    if position == length - 1:
        return payload & ~0xFFFF_FFFF & PAYLOAD_MASK
    return payload


def metaframe_crc(payloads):
    """CRC32 field for a metaframe given its unscrambled payloads."""
    length = len(payloads)
    crc = 0xFFFF_FFFF
    for position, payload in enumerate(payloads):
        crc = crc_update(crc, crc_covered_payload(position, length, payload))
    return crc ^ 0xFFFF_FFFF


# disparity

def disparity_count(payload):
    ones = bin(payload & PAYLOAD_MASK).count("1")
    return 2 * ones - 64 - 1


def disparity_encode(running, payload):
    """Return (inverted, new running disparity) for one word."""
    count = disparity_count(payload)
    invert = (running >= 0 and count > 0) or (running < 0 and count < 0)
    if invert:
        return True, running - count
    return False, running + count


def undo_inversion(word):
    inverted, framing, payload = line_fields(word)
    if inverted:
        payload ^= PAYLOAD_MASK
    return framing, payload


# link settings

def settings_valid(rx_lanes, rate, tx_lanes, lrx_log2, ltx_log2,
                   rx_lanes_built=16):
    if not 4 <= rx_lanes <= rx_lanes_built:
        return False
    if not 2 <= tx_lanes <= TX_LANES_BUILT:
        return False
    if rate not in RATE_UNITS:
        return False
    if not (7 <= lrx_log2 <= 13 and 7 <= ltx_log2 <= 13):
        return False
    if ltx_log2 < lrx_log2:
        return False
    return tx_lanes * TX_RATE_UNITS * 10_000 >= rx_lanes * RATE_UNITS[rate] * 10_002


def minimum_tx_lanes(rx_lanes, rate):
    for tx_lanes in range(2, TX_LANES_BUILT + 1):
        if settings_valid(rx_lanes, rate, tx_lanes, 7, 7):
            return tx_lanes
    return None


def word_period(rate, ppm=0):
    """Receive word period in core clock cycles, as an exact fraction."""
    core = Fraction(TX_RATE_UNITS, 24)
    period = Fraction(67) * core / RATE_UNITS[rate]
    return period * Fraction(1_000_000, 1_000_000 + ppm)


TX_WORD_PERIOD = Fraction(67, 24)


# lane map

def lane_location(lane, rx_lanes):
    """Return (macro, slot) of a receive lane for N active lanes."""
    if rx_lanes in (9, 10) and lane >= 8:
        return lane - 6, 1
    return lane % MACROS, lane // MACROS


def lane_address(lane, rx_lanes, row):
    macro, slot = lane_location(lane, rx_lanes)
    return macro, slot * ROWS + row


def write_partner(lane, rx_lanes):
    """The other active lane on the same write port, or None."""
    macro, _ = lane_location(lane, rx_lanes)
    for other in range(rx_lanes):
        if other != lane and lane_location(other, rx_lanes)[0] == macro:
            return other
    return None


# unstripe and restripe

def unstripe(lane_words):
    """Join per-lane payload lists into the stream, row by row."""
    lanes = len(lane_words)
    rows = min(len(words) for words in lane_words)
    return [lane_words[lane][row] for row in range(rows) for lane in range(lanes)]


def restripe(stream, lanes):
    return [stream[lane::lanes] for lane in range(lanes)]


def pointer_groups(rx_lanes, tx_lanes, words, start=(0, 0, 0)):
    """Groups read by the unstripe pointer when every word is written.

    Yields (row, lane, tx lane) triples per group.
    """
    width = min(3, tx_lanes)
    row, lane, tx_lane = start
    done = 0
    while done < words:
        group = []
        for _ in range(min(width, words - done)):
            group.append((row, lane, tx_lane))
            lane += 1
            if lane == rx_lanes:
                lane = 0
                row += 1
            tx_lane = (tx_lane + 1) % tx_lanes
            done += 1
        yield group


# framing

class TransmitLink:
    """M transmit framers with the common payload-or-skip choice per slot.

    Words pushed in stream order are restriped across the lanes. A lane
    pulls its next 67-bit word with pull(lane).
    """

    def __init__(self, lanes, length_log2, states=None, link_up=True,
                 skip_slots=None, lane_status=True):
        self.lanes = lanes
        self.length = 1 << length_log2
        self.states = list(states) if states is not None else [
            (TX_STATE_BASE + lane) & STATE_MASK for lane in range(lanes)]
        self.link_up = link_up
        self.skip_slots = skip_slots
        self.lane_status = lane_status
        self.queues = [[] for _ in range(lanes)]
        self.pushed = 0
        self.position = [0] * lanes
        self.slot = [0] * lanes
        self.running = [0] * lanes
        self.crc = [0xFFFF_FFFF] * lanes
        self.choices = []
        self.rows_chosen = 0

    def push(self, word):
        self.queues[self.pushed % self.lanes].append(word)
        self.pushed += 1

    def row_held(self):
        # every lane must hold its word of the next output row, wherever the
        # other lanes stand in their metaframes
        return self.pushed >= (self.rows_chosen + 1) * self.lanes

    def choose(self, slot):
        while len(self.choices) <= slot:
            index = len(self.choices)
            forced = self.skip_slots is not None and self.skip_slots(index)
            payload = self.link_up and not forced and self.row_held()
            self.rows_chosen += payload
            self.choices.append(payload)
        return self.choices[slot]

    def pull(self, lane):
        position = self.position[lane]
        state = self.states[lane]
        scrambled = True
        if position == 0:
            payload, control, scrambled = SYNC_PAYLOAD, True, False
        elif position == 1:
            payload, control, scrambled = state_payload(state), True, False
        elif position == 2:
            payload, control = SKIP_PAYLOAD, True
        elif position == self.length - 1:
            payload, control = diagnostic_payload(self.lane_status, self.link_up, 0), True
        else:
            slot = self.slot[lane]
            self.slot[lane] += 1
            if self.choose(slot):
                word = self.queues[lane].pop(0)
                payload, control = word.payload, word.control
            else:
                payload, control = SKIP_PAYLOAD, True

        if position == self.length - 1:
            crc = crc_update(self.crc[lane], crc_covered_payload(position, self.length, payload))
            payload |= crc ^ 0xFFFF_FFFF
        else:
            self.crc[lane] = crc_update(
                self.crc[lane] if position else 0xFFFF_FFFF,
                crc_covered_payload(position, self.length, payload))

        scrambled_payload, self.states[lane] = scramble(state, payload)
        if scrambled:
            payload = scrambled_payload

        inverted, self.running[lane] = disparity_encode(self.running[lane], payload)
        if inverted:
            payload ^= PAYLOAD_MASK
        self.position[lane] = (position + 1) % self.length
        return line_word(payload, control, inverted)

    def pull_all(self, words_per_lane):
        streams = [[] for _ in range(self.lanes)]
        for _ in range(words_per_lane):
            for lane in range(self.lanes):
                streams[lane].append(self.pull(lane))
        return streams


SEARCHING, VERIFYING, LOCKED = "searching", "verifying", "locked"


@dataclass
class LaneEvent:
    kind: str
    word: Word | None = None


class ReceiveLane:
    """One receive framer: lock, descrambling, CRC32 check and removal of
    the framing layer. receive() takes a 67-bit word and returns events:
    ("payload", word), ("sync", None), ("half", None) at position L/2,
    ("lock_lost", None)."""

    def __init__(self, length_log2):
        self.length = 1 << length_log2
        self.mode = SEARCHING
        self.position = 0
        self.good_syncs = 0
        self.bad_syncs = 0
        self.bad_states = 0
        self.state = 0
        self.state_loaded = False
        self.crc = 0xFFFF_FFFF
        self.crc_errors = 0
        self.header_errors = 0

    @property
    def locked(self):
        return self.mode == LOCKED

    def lose_lock(self):
        self.mode = SEARCHING
        self.state_loaded = False
        self.good_syncs = self.bad_syncs = self.bad_states = 0

    def receive(self, raw):
        framing, payload = undo_inversion(raw)
        if framing not in (FRAMING_DATA, FRAMING_CONTROL):
            self.header_errors = min(self.header_errors + 1, 255)
            framing = FRAMING_DATA
        control = framing == FRAMING_CONTROL
        events = []

        # lock
        if self.mode == SEARCHING:
            if is_sync(payload):
                self.mode = VERIFYING
                self.good_syncs = 1
                self.position = 0
            else:
                return events
        elif self.position == 0:
            if is_sync(payload):
                self.bad_syncs = 0
                if self.mode == VERIFYING:
                    self.good_syncs += 1
                    if self.good_syncs == 4:
                        self.mode = LOCKED
            elif self.mode == VERIFYING:
                self.lose_lock()
                return events
            else:
                self.bad_syncs += 1
                if self.bad_syncs == 4:
                    self.lose_lock()
                    events.append(LaneEvent("lock_lost"))
                    return events

        position = self.position
        self.position = (position + 1) % self.length

        # framing positions and descrambling
        if position == 0:
            self.crc = crc_update(0xFFFF_FFFF, payload)
            self.state = scrambler_advance(self.state)
            if self.mode == LOCKED:
                events.append(LaneEvent("sync"))
            return events

        if position == 1:
            received = payload & STATE_MASK
            is_state = control and framing_type(payload) == TYPE_STATE
            if self.mode == LOCKED:
                if is_state and self.state_loaded and received == self.state:
                    self.bad_states = 0
                else:
                    self.bad_states += 1
            if is_state:
                self.state = received
                self.state_loaded = True
            self.crc = crc_update(self.crc, crc_covered_payload(1, self.length, payload))
            self.state = scrambler_advance(self.state)
            if self.mode == LOCKED and self.bad_states == 3:
                self.lose_lock()
                events.append(LaneEvent("lock_lost"))
            return events

        payload, self.state = scramble(self.state, payload)
        self.crc = crc_update(self.crc, crc_covered_payload(position, self.length, payload))
        if position == self.length // 2 and self.mode == LOCKED:
            events.append(LaneEvent("half"))

        if control and framing_type(payload) in FRAMING_TYPES:
            if framing_type(payload) == TYPE_DIAGNOSTIC and position == self.length - 1:
                if self.mode == LOCKED and self.state_loaded:
                    if (self.crc ^ 0xFFFF_FFFF) != payload & 0xFFFF_FFFF:
                        self.crc_errors = min(self.crc_errors + 1, 0xFFFF)
            return events
        if self.mode == LOCKED and self.state_loaded:
            events.insert(0, LaneEvent("payload", Word(payload, control)))
        return events


@dataclass
class Receiver:
    """N receive lanes, the aligner and the write-count check.

    Words are given in arrival order with receive(lane, word). The read side
    is taken to drain every complete row at once, so the 64-row check never
    fires here; the cycle model covers it.
    """

    rx_lanes: int
    length_log2: int
    lanes: list = field(default_factory=list)
    armed: bool = False
    aligned: list = field(default_factory=list)
    align_error: bool = False
    rows: list = field(default_factory=list)
    sync_counts: list = field(default_factory=list)

    def __post_init__(self):
        self.lanes = [ReceiveLane(self.length_log2) for _ in range(self.rx_lanes)]
        self.aligned = [False] * self.rx_lanes
        self.waiting = [False] * self.rx_lanes
        self.rows = [[] for _ in range(self.rx_lanes)]
        self.sync_counts = [[] for _ in range(self.rx_lanes)]

    @property
    def link_aligned(self):
        return all(self.aligned) and not self.align_error

    def receive(self, lane, raw):
        for event in self.lanes[lane].receive(raw):
            self.handle(lane, event)

    def handle(self, lane, event):
        if self.align_error:
            return
        if event.kind == "lock_lost" and self.armed:
            self.align_error = True
        elif event.kind == "half" and lane == 0 and not self.armed:
            if all(rx.locked for rx in self.lanes):
                self.armed = True
                self.waiting = [True] * self.rx_lanes
        elif event.kind == "sync":
            if self.waiting[lane]:
                self.waiting[lane] = False
                self.aligned[lane] = True
            if self.aligned[lane]:
                self.sync_counts[lane].append(len(self.rows[lane]) % WRITE_COUNT_MODULUS)
                self.compare_counts(lane)
        elif event.kind == "payload" and self.aligned[lane]:
            self.rows[lane].append(event.word)

    def compare_counts(self, lane):
        index = len(self.sync_counts[lane]) - 1
        others = range(1, self.rx_lanes) if lane == 0 else [lane]
        for other in others:
            counts = self.sync_counts[other]
            if len(counts) > index and len(self.sync_counts[0]) > index:
                if counts[index] != self.sync_counts[0][index]:
                    self.align_error = True

    def stream(self):
        if not all(self.aligned):
            return []
        return unstripe(self.rows)


def frame_lanes(stream, lanes, length_log2, words_per_lane, states=None,
                skip_slots=None):
    """Far-end framer: stripe a stream across lanes, as 67-bit words."""
    link = TransmitLink(lanes, length_log2, states=states, skip_slots=skip_slots)
    for word in stream:
        link.push(word)
    return link.pull_all(words_per_lane)


def interleave(lane_streams, offsets):
    """Arrival order of several lanes whose word w arrives at offset + w."""
    arrivals = []
    for lane, words in enumerate(lane_streams):
        for index, word in enumerate(words):
            arrivals.append((offsets[lane] + index, lane, word))
    arrivals.sort(key=lambda item: (item[0], item[1]))
    return [(lane, word) for _, lane, word in arrivals]


def deframe(lane_streams, length_log2, offsets=None):
    offsets = offsets or [0] * len(lane_streams)
    receiver = Receiver(len(lane_streams), length_log2)
    for lane, word in interleave(lane_streams, offsets):
        receiver.receive(lane, word)
    return receiver
