import pytest

from model import gen_cases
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


# seeds at and around one main cursor, h[0] = 1000
@pytest.mark.parametrize("tap, release_1_0, release_1_1", [
    (999, 4091, 4091),
    (1000, 4096, 4095),
    (1001, 4100, 4095),
    (-999, -4091, -4091),
    (-1000, -4096, -4096),
    (-1001, -4100, -4096),
])
def test_dfe_clamp_at_one_main_cursor(tap, release_1_0, release_1_1):
    taps = {0: 1000, 1: tap, 2: tap, 3: tap}
    assert dfe_seeds(taps, "1.0") == [release_1_0] * 3
    assert dfe_seeds(taps, "1.1") == [release_1_1] * 3


def test_dfe_clamp_edges_release_1_1():
    assert dfe_seeds({0: 4096, 1: 4095, 2: 4096, 3: 4097}, "1.1") == [4095, 4095, 4095]
    assert dfe_seeds({0: 4096, 1: -4095, 2: -4096, 3: -4097}, "1.1") == [-4095, -4096, -4096]
    assert dfe_seeds({0: 1, 1: 5, 2: -5, 3: 0}, "1.1") == [4095, -4096, 0]


def test_release_1_0_keeps_its_range():
    taps = {0: 1, 1: 5, 2: -5, 3: 2}
    assert dfe_seeds(taps) == dfe_seeds(taps, "1.0") == [8191, -8192, 8191]
    assert dfe_seeds({0: 4096, 1: 8191, 2: 8192, 3: -8193}, "1.0") == [8191, 8191, -8192]
    assert select([0, 100, 100], {0: 1, 1: 5, 2: 0, 3: 0}, 1, "1.0").dfe == [8191, 0, 0]
    assert select([0, 100, 100], {0: 1, 1: 5, 2: 0, 3: 0}, 1, "1.1").dfe == [4095, 0, 0]


def test_unknown_release():
    with pytest.raises(ValueError):
        dfe_seeds({0: 1, 1: 0, 2: 0, 3: 0}, "1.2")
    with pytest.raises(ValueError):
        gen_cases.case_release({"release": "2.0"})
    assert gen_cases.case_release({"release": "1.1"}, "1.0") == "1.1"
    assert gen_cases.case_release({}, "1.1") == "1.1"
    assert gen_cases.case_release({}) == "1.0"


def test_preset_fields():
    word = preset_word(21, 1, -2, [-1, 4095, -8192])
    assert word & 0x1F == 21
    assert (word >> 5) & 1 == 1
    assert (word >> 6) & 0xFFFF == 0xFFFE
    assert (word >> 22) & 0x3FFF == 0x3FFF
    assert (word >> 36) & 0x3FFF == 4095
    assert (word >> 50) & 0x3FFF == 0x2000


def test_preset_fields_release_1_1():
    word = select([0, 100, 100], {0: 1000, 1: 1001, 2: -1001, 3: 0}, 1, "1.1").preset
    assert (word >> 22) & 0x3FFF == 0x0FFF
    assert (word >> 36) & 0x3FFF == 0x3000
    assert (word >> 50) & 0x3FFF == 0


def test_no_main_cursor():
    selection = select([0, 100, 100], {0: 0, 1: 5, 2: 0, 3: 0}, 1)
    assert selection.dfe is None and selection.preset is None
    assert selection.nyquist == 200 and selection.code == 0
    assert select([0, 100, 100], {0: -3, 1: 5, 2: 0, 3: 0}, 1).dfe is None
    assert select([0, 100, 100], {0: 1, 1: 5, 2: 0, 3: 0}, 1).dfe == [8191, 0, 0]


# a reflection one UI after the main cursor and larger than it
REFLECTION = {
    "description": "reflection",
    "signal": {"kind": "taps", "first": -1, "taps": [0.15, 1.0, 1.05], "scale": 20.0,
               "phase": 1622},
    "settings": {"avg_periods": 0, "lock_thresh": 256, "lol_thresh": 320},
}


def test_reflection_clamps_dfe1():
    _, old = gen_cases.generate(REFLECTION, "1.0")
    _, new = gen_cases.generate(REFLECTION, "1.1")
    for estimate in (old, new):
        assert estimate.error == 0
        assert (estimate.taps[-1], estimate.taps[0], estimate.taps[1]) == (3, 20, 21)
    assert old.selection.dfe == [4300, 0, 0]
    assert new.selection.dfe == [4095, 0, 0]
    assert (new.selection.preset >> 22) & 0x3FFF == 0x0FFF
    assert old.selection.preset & 0x3FFFFF == new.selection.preset & 0x3FFFFF
