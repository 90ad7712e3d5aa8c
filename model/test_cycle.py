import random
from fractions import Fraction

import pytest

from gbx_cycle import (
    TX_SKEW_LIMIT, CycleModel, Settings, lagging_tx_offsets,
    lane0_last_offsets, random_offsets, receive_arrivals, review_offsets,
    tx_request_offsets)

CYCLES = 12_000
LONG = 1_000_000


def run(settings, offsets, tx_offsets=None, cycles=CYCLES, **options):
    arrivals = receive_arrivals(settings, offsets, cycles)
    tx_offsets = tx_offsets or [Fraction(0)] * settings.tx_lanes
    result = CycleModel(settings, arrivals, tx_offsets).run(cycles, **options)
    assert result.order_errors == 0
    assert result.tx_skew_max <= TX_SKEW_LIMIT
    return result


def worst(settings, offsets_for_seed, tx_offsets=None, seeds=3):
    results = [run(settings, offsets_for_seed(seed), tx_offsets) for seed in range(seeds)]
    assert all(result.align_error_cycle is None for result in results)
    assert all(result.rows_read > 500 for result in results)
    return max(result.latency_max for result in results)


def random_lanes(settings):
    return lambda seed: random_offsets(settings, random.Random(seed))


def lane0_last(settings):
    return lambda seed: lane0_last_offsets(settings, random.Random(seed))


def test_lanes_align_to_one_metaframe():
    settings = Settings()
    result = run(settings, random_offsets(settings, random.Random(1)))
    assert len(set(result.aligned_metaframes)) == 1


def test_row_latency_full_rate_in_phase_transmit_lanes():
    settings = Settings()
    assert worst(settings, random_lanes(settings)) <= 8


def test_row_latency_review_case_back_to_back_rows():
    settings = Settings()
    for phase in range(0, 16, 5):
        result = run(settings, review_offsets(settings, Fraction(phase, 16)))
        gaps = [after - before for before, after in zip(result.completion, result.completion[1:])]
        assert min(gaps) == 5
        assert result.latency_max <= 8
        assert max(result.back_to_back()) == 8


def test_row_latency_full_rate_one_word_request_skew():
    settings = Settings()
    assert worst(settings, random_lanes(settings), lagging_tx_offsets(8, 1, 7)) <= 8


@pytest.mark.parametrize("rx_lanes, tx_lanes", [(16, 4), (12, 3)])
@pytest.mark.parametrize("lagging", [None, 0, -1])
def test_row_latency_slow_lanes_lane0_last(rx_lanes, tx_lanes, lagging):
    settings = Settings(rate=0, rx_lanes=rx_lanes, tx_lanes=tx_lanes)
    tx_offsets = None
    if lagging is not None:
        tx_offsets = lagging_tx_offsets(tx_lanes, 1, lagging % tx_lanes)
    assert worst(settings, lane0_last(settings), tx_offsets) <= 8


def test_row_latency_fails_with_eight_credits():
    settings = Settings(rate=0, tx_lanes=4, credits=8)
    assert worst(settings, lane0_last(settings), seeds=1) > 8


def test_row_latency_fails_with_four_word_request_skew():
    settings = Settings(rate=0, tx_lanes=4)
    assert worst(settings, lane0_last(settings), lagging_tx_offsets(4, 4, 1), seeds=1) > 8


def test_row_latency_fails_with_three_credits():
    settings = Settings(rate=0, tx_lanes=4, credits=3)
    assert worst(settings, lane0_last(settings), seeds=1) > 8


@pytest.mark.parametrize("options", [
    dict(lrx_log2=13, ltx_log2=13, ppm=200),
    dict(rate=1, rx_lanes=10, tx_lanes=5, lrx_log2=13, ltx_log2=13, ppm=200),
])
def test_occupancy_bounded_at_tightest_settings(options):
    settings = Settings(**options)
    rng = random.Random(1)
    result = run(settings, random_offsets(settings, rng), tx_request_offsets(settings, rng, 4),
                 cycles=LONG, trace_every=LONG // 10)
    assert result.align_error_cycle is None
    assert result.occupancy_max <= 48
    trace = [occupancy for cycle, occupancy in result.occupancy_trace if cycle > result.read_start]
    assert max(trace) - min(trace) <= 2


def test_occupancy_grows_when_ltx_is_below_lrx():
    settings = Settings(lrx_log2=13, ltx_log2=7, ppm=200)
    rng = random.Random(1)
    result = run(settings, random_offsets(settings, rng), tx_request_offsets(settings, rng, 4),
                 cycles=LONG, trace_every=50_000)
    assert result.align_error_cycle is not None
    assert result.align_error_cycle - result.read_start < 200_000
    trace = [occupancy for cycle, occupancy in result.occupancy_trace if cycle > result.read_start]
    assert trace == sorted(trace) and trace[-1] > trace[0] + 8
