from model.cle_model import ctle_code, dfe_seeds, preset_word, select


def test_ctle_thresholds():
    assert ctle_code(767, 1) == 0
    assert ctle_code(768, 1) == 1
    assert ctle_code(768 + 256 * 30, 1) == 31
    assert ctle_code(32767, 1) == 31
    assert ctle_code(511, 0) == 0
    assert ctle_code(512, 0) == 1
    assert ctle_code(703, 0) == 1
    assert ctle_code(704, 0) == 2
    assert ctle_code(-32768, 0) == 0


def test_dfe_rounds_to_zero_and_clamps():
    assert dfe_seeds({0: 3, 1: 1, 2: -1, 3: 100}) == [1365, -1365, 8191]
    assert dfe_seeds({0: 1, 1: -5, 2: 0, 3: 2}) == [-8192, 0, 8191]


def test_preset_fields():
    word = preset_word(21, 1, -2, [-1, 4095, -8192])
    assert word & 0x1F == 21
    assert (word >> 5) & 1 == 1
    assert (word >> 6) & 0xFFFF == 0xFFFE
    assert (word >> 22) & 0x3FFF == 0x3FFF
    assert (word >> 36) & 0x3FFF == 4095
    assert (word >> 50) & 0x3FFF == 0x2000


def test_no_main_cursor():
    selection = select([0, 100, 100], {0: 0, 1: 5, 2: 0, 3: 0}, 1)
    assert selection.dfe is None and selection.preset is None
    assert selection.nyquist == 200 and selection.code == 0
    assert select([0, 100, 100], {0: -3, 1: 5, 2: 0, 3: 0}, 1).dfe is None
    assert select([0, 100, 100], {0: 1, 1: 5, 2: 0, 3: 0}, 1).dfe == [8191, 0, 0]
