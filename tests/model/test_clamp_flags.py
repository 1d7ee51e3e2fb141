import os

import pytest

from model import case_files, gen_cases
from model.cle_model import clamp_flags, dfe_seeds, has_clamp_flags, select


# h[0] = 1000 puts one main cursor at a tap of 1000
@pytest.mark.parametrize("tap, seed, flagged", [
    (999, 4091, False),
    (1000, 4095, True),
    (1001, 4095, True),
    (-999, -4091, False),
    (-1001, -4096, True),
])
def test_flag_at_one_main_cursor(tap, seed, flagged):
    taps = {0: 1000, 1: tap, 2: tap, 3: tap}
    assert dfe_seeds(taps, "1.4") == [seed] * 3
    assert clamp_flags(taps, "1.4") == (0b111 if flagged else 0)


def test_seeds_at_the_limits_by_themselves():
    assert dfe_seeds({0: 4096, 1: 4095, 2: 0, 3: 0}, "1.4") == [4095, 0, 0]
    assert clamp_flags({0: 4096, 1: 4095, 2: 0, 3: 0}, "1.4") == 0
    assert dfe_seeds({0: 4096, 1: 4096, 2: 0, 3: 0}, "1.4") == [4095, 0, 0]
    assert clamp_flags({0: 4096, 1: 4096, 2: 0, 3: 0}, "1.4") == 0b001


# a quotient of -4,096 is a clamp, although the clamp leaves its value as it is
def test_exact_negative_limit_is_a_clamp():
    assert dfe_seeds({0: 4096, 1: 0, 2: -4096, 3: 0}, "1.4") == [0, -4096, 0]
    assert clamp_flags({0: 4096, 1: 0, 2: -4096, 3: 0}, "1.4") == 0b010
    assert clamp_flags({0: 1000, 1: 0, 2: -1000, 3: 0}, "1.4") == 0b010
    assert clamp_flags({0: 4096, 1: 0, 2: -4095, 3: 0}, "1.4") == 0


def test_negative_clamp():
    taps = {0: 4096, 1: -4095, 2: -4097, 3: -5000}
    assert dfe_seeds(taps, "1.4") == [-4095, -4096, -4096]
    assert clamp_flags(taps, "1.4") == 0b110


def test_saturated_quotients():
    taps = {0: 1, 1: 32767, 2: -32768, 3: 0}
    assert dfe_seeds(taps, "1.4") == [4095, -4096, 0]
    assert clamp_flags(taps, "1.4") == 0b011
    assert clamp_flags({0: 1, 1: 0, 2: 0, 3: -2}, "1.4") == 0b100


def test_one_bit_per_seed():
    assert clamp_flags({0: 10, 1: 11, 2: 0, 3: 0}, "1.4") == 0b001
    assert clamp_flags({0: 10, 1: 0, 2: -11, 3: 0}, "1.4") == 0b010
    assert clamp_flags({0: 10, 1: 0, 2: 0, 3: 10}, "1.4") == 0b100


def test_earlier_releases_read_zero():
    taps = {0: 1, 1: 5, 2: -5, 3: 0}
    assert not has_clamp_flags("1.0") and not has_clamp_flags("1.1") and has_clamp_flags("1.4")
    assert clamp_flags(taps, "1.0") == clamp_flags(taps, "1.1") == 0
    assert clamp_flags(taps) == 0
    with pytest.raises(ValueError):
        clamp_flags(taps, "1.2")


def test_selection_carries_the_flags():
    taps = {0: 1000, 1: 1001, 2: -1001, 3: 0}
    old = select([0, 100, 100], taps, 1, "1.1")
    new = select([0, 100, 100], taps, 1, "1.4")
    assert new.dfe == old.dfe == [4095, -4096, 0]
    assert new.preset == old.preset
    assert (old.flags, new.flags) == (0, 0b011)
    assert select([0, 100, 100], {0: 0, 1: 5, 2: 0, 3: 0}, 1, "1.4").flags == 0


def test_case_release_is_the_later_one():
    assert gen_cases.case_release({"release": "1.1"}, "1.4") == "1.4"
    assert gen_cases.case_release({"release": "1.4"}, "1.1") == "1.4"
    assert gen_cases.case_release({"release": "1.1"}) == "1.1"
    with pytest.raises(ValueError):
        gen_cases.case_release({}, "1.3")


REFLECTION = {
    "description": "reflection",
    "signal": {"kind": "taps", "first": -1, "taps": [0.15, 1.0, 1.05], "scale": 20.0,
               "phase": 1622},
    "settings": {"avg_periods": 0, "lock_thresh": 256, "lol_thresh": 320},
    "release": "1.1",
}


def test_reflection_flags_dfe1():
    old_files, old = gen_cases.generate(REFLECTION, "1.1")
    new_files, new = gen_cases.generate(REFLECTION, "1.4")
    assert new.selection.dfe == old.selection.dfe == [4095, 0, 0]
    assert (old.selection.flags, new.selection.flags) == (0, 0b001)
    assert len(old_files["expect"]) == 112 and len(new_files["expect"]) == 113
    assert new_files["expect"][:111] == old_files["expect"][:111]
    assert new_files["expect"][111:] == ["00000001", "00000000"]


def test_no_cursor_leaves_the_flags_line_at_zero():
    description = gen_cases.load_description(case_path("nocursor", ".json"))
    files, estimate = gen_cases.generate(description, "1.4")
    assert estimate.error == 4
    assert files["expect"][103:105] == ["00000000", "00000000"]
    assert files["expect"][111:] == ["00000000", "00000000"]


def case_path(name, suffix):
    return os.path.join(case_files.CASE_DIR, name + suffix)


def copy_case(name, folder):
    for suffix in (".json", ".period.hex", ".setup.hex", ".expect.hex"):
        with open(case_path(name, suffix)) as handle:
            (folder / (name + suffix)).write_text(handle.read())


def test_release_1_4_files_and_check(tmp_path):
    copy_case("precursor", tmp_path)
    assert gen_cases.main(["--release", "1.4", "--dir", str(tmp_path)]) == 0
    assert gen_cases.main(["--check", "--release", "1.4", "--dir", str(tmp_path)]) == 0
    assert gen_cases.main(["--check", "--release", "1.1", "--dir", str(tmp_path)]) == 1

    expect = tmp_path / "precursor.expect.hex"
    lines = expect.read_text().split("\n")
    assert len(lines) == 114 and lines[113] == ""
    assert lines[111:113] == ["00000000", "00000000"]
    lines[111] = "00000004"
    expect.write_text("\n".join(lines))
    assert gen_cases.main(["--check", "--release", "1.4", "--dir", str(tmp_path)]) == 1

    readme = (tmp_path / "README.rst").read_text()
    assert "has 113 lines" in readme and "--release 1.4 --dir DIR" in readme
    assert readme.startswith(gen_cases.readme_head("1.4"))


def test_readme_of_earlier_releases_unchanged():
    head = gen_cases.readme_head("1.0")
    assert head == gen_cases.readme_head("1.1")
    assert "has 112 lines" in head and "clamp flags" not in head
    assert "   python3 -m model.gen_cases            # write every case\n" in head
