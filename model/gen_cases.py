import argparse
import glob
import json
import os
import sys

from model import case_files
from model.channel import build_period
from model.cle_model import (RELEASE, SEED_RANGES, Settings, has_clamp_flags, later_release,
                             run_estimate, seed_range)

README_HEAD = """\
Test cases
==========

{generator}
The hex files carry no comment line, because the testbench reads them with
``$readmemh``.

Stimulus
--------

``NAME.period.hex`` has 8,191 lines of two hex digits, the 7-bit two's complement
samples of one period of the received signal, UI 0 to 8,190. The stream is
periodic. The word sampled at edge T0 + d, counted from the edge T0 that accepts
``train_start`` (d may be negative), carries sample i = period[(48 d + i) mod 8191]
for i = 0 to 47.

``NAME.setup.hex`` has 16 lines of four hex digits:

.. list-table::
   :header-rows: 1

   * - Line
     - Value
   * - 0
     - AVG_PERIODS, the number of averaged periods less one
   * - 1
     - LOCK_THRESH
   * - 2
     - LOL_THRESH
   * - 3
     - LOCK_TIMEOUT
   * - 4
     - rate, 1 for high rate and 0 for low rate
   * - 5
     - gap_mod, 0 for no gaps
   * - 6
     - gap_phase
   * - 7
     - invert_from, 0 for never
   * - 8 to 15
     - 0

``adc_valid`` is 0 for word d (d >= 0) exactly when gap_mod is not 0 and
d mod gap_mod equals gap_phase. An invalid word still carries the stream's
samples. When invert_from is not 0, every word d >= invert_from carries each
sample s replaced by clamp(-s, -64, 63), so the pattern is lost.

Expected results
----------------

``NAME.expect.hex`` has {expect_count} lines of eight hex digits (32-bit words). Signed
values are sign-extended.

.. list-table::
   :header-rows: 1

   * - Line
     - Value
   * - 0
     - error code, 0 for success or 1 to 4 as in the interface specification
   * - 1 to 65
     - R_0 to R_64
   * - 66 to 98
     - loss[0] to loss[32]
   * - 99 to 101
     - fit coefficients a0, a1, a2
   * - 102
     - main cursor h[0]
   * - 103
     - preset word bits 31 to 0
   * - 104
     - preset word bits 63 to 32
   * - 105
     - seed word s
   * - 106
     - first averaging word a0
   * - 107
     - number of averaging words NW
   * - 108
     - mismatch count of the window that passed
   * - 109
     - seed candidates tried, rejected all-zero seeds included
   * - 110
     - first post-cursor h[1]
{last_lines}
{unreached}
Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Error
     - Description
"""


GENERATOR = """\
Each case is described by hand in ``NAME.json``. The files ``NAME.period.hex``,
``NAME.setup.hex`` and ``NAME.expect.hex`` and this README are generated from the
descriptions by the reference model's generator, and must not be edited::

   python3 -m model.gen_cases            # write every case
   python3 -m model.gen_cases --check    # compare with the committed files
"""

GENERATOR_FLAGS = """\
Each case is described by hand in ``NAME.json``. The files ``NAME.period.hex``,
``NAME.setup.hex`` and ``NAME.expect.hex`` and this README are generated from the
descriptions by the reference model's generator for release {release}, and must
not be edited. The generator runs in the project's top folder, with DIR this
folder::

   python3 -m model.gen_cases --release {release} --dir DIR           # write every case
   python3 -m model.gen_cases --release {release} --dir DIR --check   # compare with the files

A case that names an earlier release in its description is generated for
release {release} all the same.
"""

LAST_LINES = """\
   * - 111
     - 0
"""

LAST_LINES_FLAGS = """\
   * - 111
     - clamp flags of the preset word, result index 0x09: bits 0, 1 and 2 are 1
       where dfe1, dfe2 and dfe3 was clamped
   * - 112
     - 0
"""

UNREACHED = """\
Words that an estimate does not reach are 0. Error codes 1 and 2 leave lines 1
to 104 and 110 at 0. Error code 1 also leaves lines 105 to 108 at 0, and error
code 2 fills them. Error code 4 fills every line but the preset word. The results
do not depend on ``LAG_ENGINES``.
"""

UNREACHED_FLAGS = """\
Words that an estimate does not reach are 0. Error codes 1 and 2 leave lines 1
to 104, 110 and 111 at 0. Error code 1 also leaves lines 105 to 108 at 0, and
error code 2 fills them. Error code 4 fills every line but the preset word and
its clamp flags, which the block keeps from the last estimate that produced a
preset word. The results do not depend on ``LAG_ENGINES``.

The last line is 0 and marks the end of the file. The testbench reads line 112
and refuses a file in which it is missing or not 0, so a case file written for
release 1.1, which has 112 lines, is not taken for one of this release.
"""


def readme_head(release=RELEASE):
    if has_clamp_flags(release):
        return README_HEAD.format(generator=GENERATOR_FLAGS.format(release=release),
                                  expect_count=case_files.expect_words(release),
                                  last_lines=LAST_LINES_FLAGS, unreached=UNREACHED_FLAGS)
    return README_HEAD.format(generator=GENERATOR, expect_count=case_files.expect_words(release),
                              last_lines=LAST_LINES, unreached=UNREACHED)


def load_description(path):
    with open(path) as handle:
        return json.load(handle)


def case_settings(description):
    values = description.get("settings", {})
    return Settings(avg_periods=values.get("avg_periods", 255),
                    lock_thresh=values.get("lock_thresh", 96),
                    lol_thresh=values.get("lol_thresh", 192),
                    lock_timeout=values.get("lock_timeout", 4096),
                    rate_hi=values.get("rate_hi", 1))


def case_release(description, default=RELEASE):
    """A release named in a description is the first that the case applies to, so a later
    release given on the command line takes its place."""
    release = description.get("release", default)
    seed_range(release)
    seed_range(default)
    return later_release(release, default)


def generate(description, release=RELEASE):
    """The three files' lines, and the estimate that gave the expected results."""
    settings = case_settings(description)
    gaps = description.get("gaps", {})
    period_lines = case_files.period_lines(build_period(description["signal"]))
    setup = case_files.setup_values(settings, gaps.get("mod", 0), gaps.get("phase", 0),
                                    description.get("invert_from", 0))
    setup_lines = case_files.setup_lines(setup)

    # the model reads the stimulus back from its text, as the testbench does
    stream, model_settings = case_files.stream_from_files(
        [int(line, 16) for line in period_lines], setup)
    estimate = run_estimate(stream, model_settings, case_release(description, release))
    expected = description.get("error", 0)
    if estimate.error != expected:
        raise RuntimeError(f"error code {estimate.error}, description says {expected}")
    expect_lines = case_files.expect_lines(case_files.expect_values(estimate))
    return {"period": period_lines, "setup": setup_lines, "expect": expect_lines}, estimate


def readme_text(descriptions, release=RELEASE):
    rows = []
    for name, description in descriptions:
        rows.append(f"   * - {name}\n     - {description.get('error', 0)}\n"
                    f"     - {description['description']}\n")
    return readme_head(release) + "".join(rows)


def file_text(lines):
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("--dir", default=case_files.CASE_DIR)
    parser.add_argument("--only", action="append", help="case name, may repeat")
    parser.add_argument("--release", choices=sorted(SEED_RANGES), default=RELEASE,
                        help="release whose seed range and result format apply; a case "
                             "that names a later one keeps it")
    args = parser.parse_args(argv)

    paths = sorted(glob.glob(os.path.join(args.dir, "*.json")))
    descriptions = [(os.path.basename(p)[:-5], load_description(p)) for p in paths]
    if not descriptions:
        print(f"no case descriptions in {args.dir}")
        return 1

    outputs = {os.path.join(args.dir, "README.rst"): readme_text(descriptions, args.release)}
    for name, description in descriptions:
        if args.only and name not in args.only:
            continue
        files, estimate = generate(description, args.release)
        for suffix, lines in files.items():
            outputs[os.path.join(args.dir, f"{name}.{suffix}.hex")] = file_text(lines)
        print(f"{name}: error {estimate.error}")

    differences = 0
    for path, text in outputs.items():
        if args.check:
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            if not same:
                print(f"differs: {path}")
                differences += 1
        else:
            with open(path, "w") as handle:
                handle.write(text)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
