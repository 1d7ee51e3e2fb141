#!/usr/bin/env python3
"""Splice the wires of a metal-only ECO into the release's routing.

The ECO stage routes the new pins of a net that only gained pins as a net of their own (eco_join_NAME),
together with the net's pin nearest to them. This script puts those pins and wires back into the net,
beside the net's wires as the release has them, and takes every other net from the ECO's routing. It
fails where a net that the ECO did not touch differs from the release, or where a section other than
NETS differs.
"""
import argparse
import re
import sys


def split_def(path):
    """the text before NETS, the net entries by name (in order), and the text after END NETS"""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"eco_splice: no NETS section in {path}")
    entries = {}
    order = []
    current = None
    for line in text[start.end():end.start()].splitlines(keepends=True):
        if line.startswith("    - "):
            current = line.split()[1].replace("\\", "")
            entries[current] = [line]
            order.append(current)
        elif current is not None:
            entries[current].append(line)
    return text[:start.start()], order, entries, text[end.start():]


def pins(entry):
    head = "".join(entry).split("+ ROUTED")[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def routing(entry):
    """the route statements of an entry, each as NEW ..., without the closing semicolon"""
    text = "".join(entry)
    if "+ ROUTED" not in text:
        return []
    body = text.split("+ ROUTED", 1)[1]
    body = body.rstrip().rstrip(";").rstrip()
    statements = [part.strip() for part in re.split(r"\n\s*NEW ", "\n NEW " + body.strip()) if part.strip()]
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's routed DEF")
    parser.add_argument("--routed", required=True, help="the ECO stage's DEF, with the join nets")
    parser.add_argument("--joins", required=True, help="lines of: net, join net, anchor pin")
    parser.add_argument("--touched", required=True, help="the nets that the edits touched, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release_head, _, release_nets, release_tail = split_def(args.release)
    head, order, nets, tail = split_def(args.routed)
    joins = [line.split() for line in open(args.joins) if line.strip()]
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    failures = []

    strip_count = lambda text: re.sub(r"^#.*\n", "", text, flags=re.M)
    if strip_count(release_head) != strip_count(head) or release_tail != tail:
        failures.append("a section other than NETS differs from the release's")

    join_names = set()
    for name, join_name, anchor in joins:
        join_names.add(join_name)
        if name not in release_nets or join_name not in nets:
            failures.append(f"join {name}: no such net")
            continue
        anchor_instance, anchor_pin = anchor.replace("\\", "").rsplit("/", 1)
        added = [(instance, pin) for instance, pin in pins(nets[join_name])
                 if (instance.replace("\\", ""), pin) != (anchor_instance, anchor_pin)]
        entry = list(release_nets[name])
        entry.insert(1, "      " + " ".join(f"( {instance} {pin} )" for instance, pin in added) + "\n")
        statements = routing(nets[join_name])
        last = entry[-1].rstrip("\n").rstrip()
        if not last.endswith(";"):
            failures.append(f"join {name}: entry does not end in a semicolon")
            continue
        entry[-1] = last[:-1].rstrip() + "\n"
        entry.extend(f"      NEW {statement}\n" for statement in statements)
        entry[-1] = entry[-1].rstrip("\n") + " ;\n"
        nets[name] = entry
        print(f"eco splice: {name} takes {len(added)} pins and {len(statements)} route statements from {join_name}")

    others = 0
    for name in order:
        if name in touched or name in join_names:
            continue
        if release_nets.get(name) != nets[name]:
            others += 1
            if others <= 10:
                failures.append(f"net {name} differs from the release but was not touched")
    kept = [name for name in order if name not in join_names]
    for name in release_nets:
        if name not in nets:
            failures.append(f"net {name} of the release is missing")

    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(kept)} ;\n")
        for name in kept:
            out.writelines(nets[name])
        out.write(tail)
    print(f"eco splice: {len(joins)} nets joined, {len(kept)} nets written, {others} untouched nets differ")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
