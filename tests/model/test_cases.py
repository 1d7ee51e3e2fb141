import glob
import os

import pytest

from model import case_files, gen_cases
from model.averager import RowAverager, averaging_input
from model.cle_model import dfe_seeds, prbs_period, run_estimate
from model.correlator import engine_correlate

DESCRIPTIONS = sorted(glob.glob(os.path.join(case_files.CASE_DIR, "*.json")))
NAMES = [os.path.basename(p)[:-5] for p in DESCRIPTIONS]
ERRORS = {"nopattern": 1, "constant": 1, "lostlock": 2, "nocursor": 4}


def read_text(path):
    with open(path) as handle:
        return handle.read()


def test_case_list():
    required = {"workload", "lowrate", "gaps", "err10", "precursor", "offset", "fullscale",
                "wrap48", "nopattern", "constant", "lostlock", "nocursor"}
    assert required <= set(NAMES)


@pytest.mark.parametrize("name", NAMES)
def test_regenerates_exactly(name):
    description = gen_cases.load_description(os.path.join(case_files.CASE_DIR, name + ".json"))
    files, estimate = gen_cases.generate(description)
    for suffix, lines in files.items():
        path = os.path.join(case_files.CASE_DIR, f"{name}.{suffix}.hex")
        assert read_text(path) == gen_cases.file_text(lines), path
    assert len(files["period"]) == 8191 and len(files["setup"]) == 16
    assert len(files["expect"]) == 112
    assert estimate.error == ERRORS.get(name, 0)

    # a release 1.0 case must also hold on release 1.1, with every seed inside -4,096 to 4,095
    if estimate.error == 0 and gen_cases.case_release(description) == "1.0":
        assert dfe_seeds(estimate.taps, "1.1") == estimate.selection.dfe


def test_readme_regenerates():
    descriptions = [(name, gen_cases.load_description(path))
                    for name, path in zip(NAMES, DESCRIPTIONS)]
    assert read_text(os.path.join(case_files.CASE_DIR, "README.rst")) == \
        gen_cases.readme_text(descriptions)


def test_check_catches_an_edit(tmp_path):
    for name in ("nocursor",):
        for suffix in (".json", ".period.hex", ".setup.hex", ".expect.hex"):
            source = os.path.join(case_files.CASE_DIR, name + suffix)
            (tmp_path / (name + suffix)).write_text(read_text(source))
    descriptions = [("nocursor", gen_cases.load_description(str(tmp_path / "nocursor.json")))]
    (tmp_path / "README.rst").write_text(gen_cases.readme_text(descriptions))
    assert gen_cases.main(["--check", "--dir", str(tmp_path)]) == 0
    expect = tmp_path / "nocursor.expect.hex"
    lines = expect.read_text().split("\n")
    lines[102] = "00000001"
    expect.write_text("\n".join(lines))
    assert gen_cases.main(["--check", "--dir", str(tmp_path)]) == 1


@pytest.mark.parametrize("name", ["wrap48", "gaps", "precursor", "nocursor"])
def test_case_through_hardware_schemes(name):
    stream, settings = case_files.load_case(name)
    estimate = run_estimate(stream, settings)
    averager = RowAverager(settings.periods)
    bins = averager.run(averaging_input(stream, estimate.lock.first_word, settings.periods))
    assert bins == estimate.bins
    if name == "wrap48":
        assert sorted(averager.wrap_offsets) == list(range(48))
    for engines in (3, 4, 8):
        results, _ = engine_correlate(estimate.bins, estimate.x_bits[:13], engines)
        assert results == estimate.results


def test_expected_words():
    stream, settings = case_files.load_case("nocursor")
    values = case_files.read_hex(case_files.case_paths("nocursor")[2])
    assert values[0] == 4 and values[102] == 0 and values[103] == 0 and values[104] == 0
    values = case_files.read_hex(case_files.case_paths("constant")[2])
    assert values[0] == 1 and values[109] == 297 and not any(values[1:109])
    values = case_files.read_hex(case_files.case_paths("lostlock")[2])
    assert values[0] == 2 and not any(values[1:105]) and values[106] == values[105] + 20
    stream, _ = case_files.load_case("fullscale")
    assert min(stream.period) == -64 and max(stream.period) == 63
    stream, _ = case_files.load_case("lostlock")
    assert stream.samples(600)[0] == max(-64, min(63, -stream.period[600 * 48 % 8191]))
