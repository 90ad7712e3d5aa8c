from gbx_model import minimum_tx_lanes, settings_valid


def test_settings_examples():
    assert minimum_tx_lanes(10, 1) == 5
    assert minimum_tx_lanes(16, 2) == 8
    assert not settings_valid(10, 1, 4, 7, 7)
    assert settings_valid(10, 1, 5, 7, 7)
    assert not settings_valid(16, 2, 7, 7, 7)
    assert settings_valid(16, 2, 8, 13, 13)


def test_settings_ranges():
    assert not settings_valid(3, 0, 2, 7, 7)
    assert not settings_valid(17, 0, 8, 7, 7)
    assert not settings_valid(4, 0, 1, 7, 7)
    assert not settings_valid(4, 0, 9, 7, 7)
    assert not settings_valid(4, 3, 2, 7, 7)
    assert not settings_valid(4, 0, 2, 6, 7)
    assert not settings_valid(4, 0, 2, 7, 14)
    assert not settings_valid(8, 2, 8, 13, 7)
    assert not settings_valid(13, 2, 8, 7, 7, rx_lanes_built=12)


def test_settings_offset_rule_is_exact():
    # fifteen lanes at 10.3125 Gb/s equal six transmit lanes exactly, so the
    # far-end offset makes six too few
    assert not settings_valid(15, 1, 6, 7, 7)
    assert settings_valid(15, 1, 7, 7, 7)
    assert settings_valid(4, 2, 2, 7, 7)
    assert not settings_valid(5, 1, 2, 7, 7)


def test_no_legal_setting_sits_on_the_boundary():
    for rx_lanes in range(4, 17):
        for rate, units in ((0, 625_000), (1, 1_031_250), (2, 1_250_000)):
            for tx_lanes in range(2, 9):
                assert tx_lanes * 2_578_125 * 10_000 != rx_lanes * units * 10_002
