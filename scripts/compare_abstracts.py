#!/usr/bin/env python3
"""Compare two LEF abstracts of gabbro_cle: size, pins and their shapes, and obstructions.

Lists every difference and exits 1 if there is any.
"""
import argparse
import sys


def read_abstract(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    in_obs = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None and not in_obs:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words == ["END"]:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shape = (layer, tuple(words[1:5]))
                if in_obs:
                    obstructions.add(shape)
                elif pin is not None:
                    pins[pin]["shapes"].add(shape)
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
    if size is None or not pins:
        raise SystemExit("%s: no macro size or no pins read" % path)
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="LEF of the reference release")
    parser.add_argument("new", help="LEF to compare with it")
    options = parser.parse_args()

    old_size, old_pins, old_obs = read_abstract(options.old)
    new_size, new_pins, new_obs = read_abstract(options.new)
    differences = []

    if old_size != new_size:
        differences.append("size %s x %s against %s x %s" % (*new_size, *old_size))
    for name in sorted(set(old_pins) - set(new_pins)):
        differences.append("pin %s only in %s" % (name, options.old))
    for name in sorted(set(new_pins) - set(old_pins)):
        differences.append("pin %s only in %s" % (name, options.new))
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append("pin %s %s %s against %s" % (name, key, new[key], old[key]))
        if old["shapes"] != new["shapes"]:
            differences.append("pin %s shapes differ: %d only in the old, %d only in the new" % (
                name, len(old["shapes"] - new["shapes"]), len(new["shapes"] - old["shapes"])))
    by_layer = {}
    for layer, _ in old_obs ^ new_obs:
        by_layer[layer] = by_layer.get(layer, 0) + 1
    for layer in sorted(by_layer):
        differences.append("obstructions on %s: %d rectangles in only one abstract" % (layer, by_layer[layer]))

    print("abstracts: %d pins, %d pin shapes and %d obstruction rectangles in %s; %d, %d and %d in %s" % (
        len(old_pins), sum(len(pin["shapes"]) for pin in old_pins.values()), len(old_obs), options.old,
        len(new_pins), sum(len(pin["shapes"]) for pin in new_pins.values()), len(new_obs), options.new))
    for line in differences:
        print("DIFF " + line)
    if differences:
        print("abstracts differ in %d items" % len(differences))
        return 1
    print("abstracts equal in size, pins, pin shapes and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
