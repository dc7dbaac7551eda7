#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dropin_check.py  Abstract and bumps against the release replaced
# ----------------------------------------------------------------------------
# dropin_check.py --lef NEW.lef --against OLD.lef [--bumps NEW.txt OLD.txt]
#
# The macro's size, its pin names and directions, the layers and rectangles of
# every signal pin, and the bump table must be the same. Supply pins are
# compared by name, since the grid under the bumps may change.

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL dropin: {text}")
    sys.exit(1)


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M)
    if not macro:
        fail(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1[ \t]*$", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE (\w+)", pin_body)
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]) and not (use and use.group(1) in ("POWER", "GROUND")):
                fail(f"{path}: pin {pin_name} has a {words[0]}, which this check does not read")
        pins[pin_name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": sorted(shapes),
        }
    if not pins:
        fail(f"{path}: no PIN in MACRO {name}")
    return name, (float(size.group(1)), float(size.group(2))), pins


def read_bumps(path):
    rows = [line.split() for line in Path(path).read_text().splitlines()[1:] if line.strip()]
    if not rows:
        fail(f"{path}: no bumps")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--against", required=True)
    parser.add_argument("--bumps", nargs=2)
    args = parser.parse_args()

    name, size, pins = read_lef(args.lef)
    old_name, old_size, old_pins = read_lef(args.against)
    if name != old_name:
        fail(f"macro {name}, against {old_name}")
    if size != old_size:
        fail(f"{name} is {size[0]} x {size[1]} um, against {old_size[0]} x {old_size[1]} um")
    missing = sorted(set(old_pins) - set(pins))
    extra = sorted(set(pins) - set(old_pins))
    if missing or extra:
        fail(f"{name}: pins missing {missing[:5]}, pins added {extra[:5]}")
    moved = []
    for pin_name, pin in sorted(pins.items()):
        old = old_pins[pin_name]
        if pin["use"] != old["use"] or pin["direction"] != old["direction"]:
            moved.append(f"{pin_name} ({pin['use']} {pin['direction']})")
        elif pin["use"] not in ("POWER", "GROUND") and pin["shapes"] != old["shapes"]:
            moved.append(pin_name)
    if moved:
        fail(f"{name}: {len(moved)} pins differ, such as {moved[0]}")
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    figure = f"{name} {size[0]} x {size[1]} um, {signal} signal pins in place"

    if args.bumps:
        bumps, old_bumps = (read_bumps(path) for path in args.bumps)
        if bumps != old_bumps:
            fail(f"{len(bumps)} bumps differ from the {len(old_bumps)} of {args.bumps[1]}")
        figure += f", {len(bumps)} bumps in place"
    print(f"PASS dropin: {figure}")


if __name__ == "__main__":
    main()
