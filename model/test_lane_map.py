import pytest

from gbx_model import MACROS, ROWS, lane_address, lane_location, write_partner


def conflicts(location, rx_lanes):
    """Runs of three cyclically consecutive lanes that share a macro."""
    found = []
    for first in range(rx_lanes):
        lanes = [(first + step) % rx_lanes for step in range(3)]
        macros = {location(lane, rx_lanes)[0] for lane in lanes}
        if len(macros) < 3:
            found.append(lanes)
    return found


@pytest.mark.parametrize("rx_lanes", range(4, 17))
def test_three_consecutive_lanes_use_three_macros(rx_lanes):
    assert conflicts(lane_location, rx_lanes) == []


@pytest.mark.parametrize("rx_lanes", range(4, 17))
def test_no_two_lanes_share_a_macro_slot(rx_lanes):
    locations = [lane_location(lane, rx_lanes) for lane in range(rx_lanes)]
    assert len(set(locations)) == rx_lanes
    assert all(0 <= macro < MACROS and slot in (0, 1) for macro, slot in locations)


@pytest.mark.parametrize("rx_lanes", range(4, 17))
def test_write_port_carries_at_most_two_lanes(rx_lanes):
    for lane in range(rx_lanes):
        partner = write_partner(lane, rx_lanes)
        if partner is not None:
            assert write_partner(partner, rx_lanes) == lane


def test_plain_map_fails_for_nine_and_ten_lanes():
    def plain(lane, rx_lanes):
        return lane % MACROS, lane // MACROS

    assert conflicts(plain, 9) == [[7, 8, 0], [8, 0, 1]]
    assert conflicts(plain, 10) != []
    assert all(conflicts(plain, rx_lanes) == [] for rx_lanes in range(11, 17))


def test_addresses():
    assert lane_address(0, 16, 5) == (0, 5)
    assert lane_address(9, 16, 63) == (1, ROWS + 63)
    assert lane_address(8, 9, 0) == (2, ROWS)
    assert lane_address(9, 10, 1) == (3, ROWS + 1)
