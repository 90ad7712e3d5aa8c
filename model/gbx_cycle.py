"""Cycle model of the deskew write side, the unstripe pointer and the
transmit payload storage."""

import random
from dataclasses import dataclass, field
from fractions import Fraction

from gbx_model import ROWS, TX_WORD_PERIOD, lane_location, word_period

# edge e ends cycle e - 1, so a value registered at edge e is seen by the
# logic of cycle e
HOLDING_DELAY = 4
SYNC_DELAY = 2
CREDITS = 10
READY_WORDS = 2
BUFFER_DELAY = 1
TX_SKEW_LIMIT = 7


@dataclass
class Settings:
    rx_lanes: int = 16
    rate: int = 2
    tx_lanes: int = 8
    lrx_log2: int = 7
    ltx_log2: int = 7
    ppm: int = 0
    credits: int = CREDITS


@dataclass
class Result:
    cycles: int
    rows_read: int = 0
    latency: list = field(default_factory=list)
    completion: list = field(default_factory=list)
    occupancy_max: int = 0
    occupancy_trace: list = field(default_factory=list)
    align_error_cycle: int | None = None
    aligned_metaframes: list = field(default_factory=list)
    read_start: int | None = None
    credit_min: int = CREDITS
    storage_max: int = 0
    tx_skew_max: int = 0
    payload_slots: int = 0
    skip_slots: int = 0
    order_errors: int = 0

    @property
    def latency_max(self):
        return max(self.latency) if self.latency else None

    def back_to_back(self, gap=6):
        """Latencies of rows that complete fewer than gap cycles after the
        row before them."""
        return [latency for row, latency in enumerate(self.latency)
                if row and self.completion[row] - self.completion[row - 1] < gap]


def phase_arrivals(offset, period, words):
    """Port cycles of a lane's words from a phase accumulator."""
    offset, period = Fraction(offset), Fraction(period)
    denominator = offset.denominator * period.denominator
    start = offset.numerator * period.denominator
    step = period.numerator * offset.denominator
    return [(start + index * step) // denominator for index in range(words)]


def random_offsets(settings, rng, skew_words=48):
    period = word_period(settings.rate, settings.ppm)
    offsets = []
    for _ in range(settings.rx_lanes):
        skew = rng.randrange(skew_words + 1)
        phase = Fraction(rng.randrange(1 << 16), 1 << 16)
        offsets.append((skew + phase) * period)
    return offsets


def receive_arrivals(settings, offsets, cycles):
    period = word_period(settings.rate, settings.ppm)
    words = int(cycles / period) + 2
    return [phase_arrivals(offset, period, words) for offset in offsets]


def tx_request_offsets(settings, rng, spread_words=3):
    return [Fraction(rng.randrange(spread_words * 67), 24)
            for _ in range(settings.tx_lanes)]


def lagging_tx_offsets(tx_lanes, words, lagging):
    """Request offsets with one lane as far behind the others as the
    interface allows."""
    late = TX_WORD_PERIOD * words - Fraction(1, 64) if words else Fraction(0)
    return [late if lane == lagging else Fraction(0) for lane in range(tx_lanes)]


def lane0_last_offsets(settings, rng, skew_words=48):
    """Lane 0 at the largest skew, every other lane ahead of it."""
    period = word_period(settings.rate, settings.ppm)
    offsets = []
    for lane in range(settings.rx_lanes):
        skew = skew_words if lane == 0 else rng.randrange(skew_words)
        phase = Fraction(rng.randrange(1 << 16), 1 << 16)
        offsets.append((skew + phase) * period)
    return offsets


def review_offsets(settings, phase=Fraction(0)):
    """Every lane in phase, lane 0 one word behind the rest, so lane 0 and
    lane 8 deliver in the same cycles."""
    period = word_period(settings.rate, settings.ppm)
    return [(phase + (1 if lane == 0 else 0)) * period for lane in range(settings.rx_lanes)]


class CycleModel:
    def __init__(self, settings, arrivals, tx_offsets=None, arm_metaframe=1):
        self.settings = settings
        self.arrivals = arrivals
        self.tx_offsets = tx_offsets or [Fraction(0)] * settings.tx_lanes
        self.arm_metaframe = arm_metaframe

    # alignment and write edges

    def write_schedule(self):
        settings = self.settings
        length = 1 << settings.lrx_log2
        arm_cycle = self.arrivals[0][self.arm_metaframe * length + length // 2]

        holding = []
        self.aligned_cycle = []
        self.aligned_metaframes = []
        for lane in range(settings.rx_lanes):
            arrivals = self.arrivals[lane]
            sync = next(index for index in range(0, len(arrivals), length)
                        if arrivals[index] > arm_cycle)
            self.aligned_metaframes.append(sync // length)
            self.aligned_cycle.append(arrivals[sync] + SYNC_DELAY)
            cycles = [arrivals[index] + HOLDING_DELAY
                      for index in range(sync + 1, len(arrivals))
                      if 3 <= index % length <= length - 2]
            holding.append(cycles)

        # fixed priority: the lower-numbered lane of a macro writes first
        edges = []
        for lane in range(settings.rx_lanes):
            macro, _ = lane_location(lane, settings.rx_lanes)
            lower = [other for other in range(lane)
                     if lane_location(other, settings.rx_lanes)[0] == macro]
            busy = set(holding[lower[0]]) if lower else set()
            edges.append([cycle + (2 if cycle in busy else 1) for cycle in holding[lane]])
        return edges

    def run(self, cycles, trace_every=0):
        settings = self.settings
        rx_lanes, tx_lanes = settings.rx_lanes, settings.tx_lanes
        result = Result(cycles)
        edges = self.write_schedule()
        result.aligned_metaframes = self.aligned_metaframes

        writes = sorted((edge, lane) for lane in range(rx_lanes) for edge in edges[lane]
                        if edge <= cycles)
        read_start = max(self.aligned_cycle)
        result.read_start = read_start

        # transmit production edges: word i is built READY_WORDS requests ahead
        tx_length = 1 << settings.ltx_log2
        productions = []
        for lane in range(tx_lanes):
            words = int(cycles / TX_WORD_PERIOD) + 2
            requests = phase_arrivals(self.tx_offsets[lane], TX_WORD_PERIOD, words)
            previous = -1
            for index in range(words):
                edge = 1 if index < READY_WORDS else requests[index - READY_WORDS] + 2
                edge = max(edge, previous + 2)
                previous = edge
                if edge > cycles:
                    break
                position = index % tx_length
                if 3 <= position <= tx_length - 2:
                    slot = (index // tx_length) * (tx_length - 4) + position - 3
                    productions.append((edge, lane, slot))
        productions.sort()

        written = [0] * rx_lanes
        row_writes = {}
        row_complete = {}
        row_queued = {}
        row_last = {}
        credits = [settings.credits] * tx_lanes
        queued = [0] * tx_lanes
        buffered = [0] * tx_lanes
        popped = [0] * tx_lanes
        pending_queue = {}
        pending_buffer = {}
        pending_credit = {}
        choices = {}
        rows_chosen = 0
        lane_slot = [0] * tx_lanes
        row, lane_next, tx_next = 0, 0, 0
        previous_row = 0
        width = min(3, tx_lanes)
        write_index = production_index = 0
        link_up = False

        for cycle in range(cycles + 1):
            # deskew writes at this edge
            while write_index < len(writes) and writes[write_index][0] == cycle:
                lane = writes[write_index][1]
                write_index += 1
                target = written[lane]
                if target >= previous_row + ROWS:
                    result.align_error_cycle = cycle
                    return result
                written[lane] += 1
                result.occupancy_max = max(result.occupancy_max, written[lane] - row)
                count = row_writes.get(target, 0) + 1
                row_writes[target] = count
                if count == rx_lanes:
                    row_complete[target] = cycle
                    del row_writes[target]

            if cycle >= read_start:
                link_up = True

            # transmit framers build their next word
            while production_index < len(productions) and productions[production_index][0] == cycle:
                _, tx_lane, slot = productions[production_index]
                production_index += 1
                lane_slot[tx_lane] = slot
                if slot not in choices:
                    held = link_up and all(buffered[other] > rows_chosen for other in range(tx_lanes))
                    choices[slot] = held
                    rows_chosen += held
                    if held:
                        result.payload_slots += 1
                    else:
                        result.skip_slots += 1
                    result.tx_skew_max = max(result.tx_skew_max, slot - min(lane_slot))
                if choices[slot]:
                    if buffered[tx_lane] <= popped[tx_lane]:
                        result.order_errors += 1
                    popped[tx_lane] += 1
                    pending_credit.setdefault(cycle + 1, []).append(tx_lane)

            # queue writes and credit returns at this edge
            for tx_lane in pending_buffer.pop(cycle, ()):
                buffered[tx_lane] += 1
            for tx_lane, stream_row in pending_queue.pop(cycle, ()):
                queued[tx_lane] += 1
                pending_buffer.setdefault(cycle + BUFFER_DELAY, []).append(tx_lane)
                result.storage_max = max(result.storage_max, queued[tx_lane] - popped[tx_lane])
                left = row_queued[stream_row] - 1
                row_queued[stream_row] = left
                row_last[stream_row] = cycle
                if left == 0:
                    del row_queued[stream_row]
                    result.latency.append(cycle - row_complete[stream_row])
                    result.completion.append(row_complete.pop(stream_row))
                    result.rows_read += 1
            for tx_lane in pending_credit.pop(cycle, ()):
                credits[tx_lane] += 1

            # unstripe pointer
            previous_row = row
            if cycle < read_start:
                continue
            taken = []
            for index in range(width):
                lane = lane_next + index
                stream_row = row + lane // rx_lanes
                lane %= rx_lanes
                tx_lane = (tx_next + index) % tx_lanes
                if written[lane] <= stream_row or credits[tx_lane] == 0:
                    break
                taken.append((tx_lane, stream_row))
            for tx_lane, stream_row in taken:
                credits[tx_lane] -= 1
                result.credit_min = min(result.credit_min, credits[tx_lane])
                if stream_row not in row_queued:
                    row_queued[stream_row] = rx_lanes
            if taken:
                pending_queue.setdefault(cycle + 3, []).extend(taken)
                lane_next += len(taken)
                row += lane_next // rx_lanes
                lane_next %= rx_lanes
                tx_next = (tx_next + len(taken)) % tx_lanes

            if trace_every and cycle % trace_every == 0:
                result.occupancy_trace.append(
                    (cycle, max(written) - row if cycle >= read_start else 0))
        return result


def random_run(settings, seed, cycles, skew_words=48, **options):
    rng = random.Random(seed)
    offsets = random_offsets(settings, rng, skew_words)
    arrivals = receive_arrivals(settings, offsets, cycles)
    tx_offsets = tx_request_offsets(settings, rng)
    return CycleModel(settings, arrivals, tx_offsets, **options).run(cycles)


def transmit_patterns(tx_lanes):
    yield "in phase", [Fraction(0)] * tx_lanes
    yield "first lane 4 words late", lagging_tx_offsets(tx_lanes, 4, 0)
    yield "last lane 4 words late", lagging_tx_offsets(tx_lanes, 4, tx_lanes - 1)


def latency_study(settings, offsets_for_seed, seeds, cycles):
    rows = []
    for name, tx_offsets in transmit_patterns(settings.tx_lanes):
        worst = late = count = 0
        back_to_back = 0
        for seed in range(seeds):
            arrivals = receive_arrivals(settings, offsets_for_seed(seed), cycles)
            result = CycleModel(settings, arrivals, tx_offsets).run(cycles)
            assert result.order_errors == 0 and result.align_error_cycle is None
            worst = max(worst, result.latency_max)
            back_to_back = max([back_to_back] + result.back_to_back())
            late += sum(1 for latency in result.latency if latency > 8)
            count += len(result.latency)
        rows.append((name, worst, back_to_back, late, count))
    return rows


def occupancy_study(settings, seed, cycles):
    rng = random.Random(seed)
    arrivals = receive_arrivals(settings, random_offsets(settings, rng), cycles)
    model = CycleModel(settings, arrivals, tx_request_offsets(settings, rng, 4))
    return model.run(cycles, trace_every=cycles // 10)


def main():
    import argparse
    parser = argparse.ArgumentParser(description="row latency and deskew occupancy")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--cycles", type=int, default=15_000)
    parser.add_argument("--long", type=int, default=1_000_000)
    parser.add_argument("--credits", default="8,10")
    arguments = parser.parse_args()

    def random_for(settings):
        return lambda seed: random_offsets(settings, random.Random(seed))

    def lane0_for(settings):
        return lambda seed: lane0_last_offsets(settings, random.Random(seed))

    def review_for(settings):
        return lambda seed: review_offsets(settings, Fraction(seed % 16, 16))

    cases = [
        ("a", dict(), random_for),
        ("b", dict(rate=0, tx_lanes=4), lane0_for),
        ("c", dict(), review_for),
    ]
    print("case credits transmit_requests worst back_to_back_worst rows_over_8 rows")
    for name, options, offsets in cases:
        for credits in map(int, arguments.credits.split(",")):
            settings = Settings(credits=credits, **options)
            for row in latency_study(settings, offsets(settings), arguments.seeds, arguments.cycles):
                print(name, credits, *(f'"{row[0]}"',) + row[1:])

    print("case settings cycles read_start occupancy_max latency_max align_error_cycle trace")
    long_cases = [
        dict(lrx_log2=13, ltx_log2=13, ppm=200),
        dict(rate=1, rx_lanes=10, tx_lanes=5, lrx_log2=13, ltx_log2=13, ppm=200),
        dict(lrx_log2=13, ltx_log2=7, ppm=200),
        dict(lrx_log2=13, ltx_log2=7, ppm=0),
    ]
    for options in long_cases:
        result = occupancy_study(Settings(**options), 1, arguments.long)
        print("d", options, arguments.long, result.read_start, result.occupancy_max,
              result.latency_max, result.align_error_cycle, result.occupancy_trace)


if __name__ == "__main__":
    main()
