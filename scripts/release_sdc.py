#!/usr/bin/env python3
"""Write the released SDC of one mode from the constraints as the timer holds them at each corner."""

import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?(?: -add_delay)?"
                   r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")


def commands(path):
    """The commands of a written SDC, continuation lines joined, comments left out."""
    joined, current = [], ""
    for line in Path(path).read_text().splitlines():
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        current += line.rstrip("\\").rstrip() + " " if line.endswith("\\") else line
        if not line.endswith("\\"):
            joined.append(" ".join(current.split()))
            current = ""
    if current:
        sys.exit(f"{path}: unfinished command at the end")
    return joined


def arrivals(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        role, clock, pin, early, late = line.split("\t")
        found[(role, clock, pin)] = (float(early), float(late))
    return found


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def delay_at(kind, value, clock, side, reference, times, sources, database, corner):
    """A port delay as a number from the clock edge, and where its number comes from."""
    if not reference:
        return value, "as written"
    early, late = times[("reference", clock, reference)]
    source_early, source_late = sources.get(clock, (0.0, 0.0))
    # a delay without a reference pin counts from the clock at its source pin, a generated
    # clock's insertion included, so only the rest of the way to the reference pin is added
    if kind == "set_input_delay":
        shift = late - source_late if side == "-max" else early - source_early
    else:
        shift = source_early - early if side == "-max" else source_late - late
    where = (f"{clock} at {reference.replace(chr(92), '')}, {number(early)} early and {number(late)} late, "
             f"measured on {database} at {corner}")
    return value + shift, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--database", required=True, help="name of the routed database, for the comments")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SDC", "ARRIVALS"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    corners = [name for name, _, _ in args.corner]
    shared, delays = None, OrderedDict()
    for name, sdc, arrival_file in args.corner:
        times = arrivals(arrival_file)
        sources = {clock: value for (role, clock, _), value in times.items() if role == "source"}
        others = []
        for command in commands(sdc):
            match = DELAY.match(command)
            if not command.startswith(("set_input_delay", "set_output_delay")):
                others.append(command)
                continue
            if not match:
                sys.exit(f"{sdc}: port delay not understood: {command}")
            kind, written, clock, both, reference, port = match.groups()
            for side in [both.strip()] if both else ["-max", "-min"]:
                value, where = delay_at(kind, float(written), clock, side, reference, times, sources, args.database, name)
                delays.setdefault((kind, clock, side, port), {})[name] = (value, where)
        if shared is None:
            shared = others
        elif others != shared:
            sys.exit(f"{sdc}: constraints other than port delays differ between corners")

    # one command for each group of ports with the same delays at every corner
    groups = OrderedDict()
    for (kind, clock, side, port), by_corner in delays.items():
        if set(by_corner) != set(corners):
            sys.exit(f"{port}: a delay at some corners only")
        signature = (kind, clock, side, tuple((name, number(by_corner[name][0]), by_corner[name][1]) for name in corners))
        groups.setdefault(signature, []).append(port)

    lines = [
        "# times in ps, loads in fF",
        f"# gabbro_cle in mode {args.mode}, with the port delays measured on {args.database}",
        "",
        f"# corner of the port delays: {' or '.join(corners)}, {corners[0]} unless CLE_CORNER names another",
        f"set cle_corner {corners[0]}",
        "if {[info exists ::env(CLE_CORNER)]} {",
        "  set cle_corner $::env(CLE_CORNER)",
        "}",
        f"if {{$cle_corner ni {{{' '.join(corners)}}}}} {{",
        f"  error \"CLE_CORNER is $cle_corner, not one of {' '.join(corners)}\"",
        "}",
        "",
    ]
    lines += shared
    lines.append("")
    lines.append("# port delays")
    for (kind, clock, side, values), ports in groups.items():
        ports_text = f"[get_ports {{{' '.join(ports)}}}]"
        if len({value for _, value, _ in values}) == 1 and values[0][2] == "as written":
            lines.append(f"{kind} {values[0][1]} -clock [get_clocks {{{clock}}}] {side} -add_delay {ports_text}")
            continue
        lines.append(f"switch $cle_corner {{")
        for name, value, where in values:
            lines.append(f"  {name} {{")
            lines.append(f"    # {where}")
            lines.append(f"    {kind} {value} -clock [get_clocks {{{clock}}}] {side} -add_delay {ports_text}")
            lines.append("  }")
        lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(shared)} constraints and {len(groups)} port delay groups")


if __name__ == "__main__":
    main()
