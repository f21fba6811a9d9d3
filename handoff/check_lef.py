#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_lef.py
# Hand-off LEF against the database that made it
# ----------------------------------------------------------------------
"""usage: check_lef.py LEF PINS POWER_TOML

PINS is the listing of handoff/dump_pins.tcl for the same database, and
POWER_TOML holds the sign-off feed points. Every failed item is printed
and the exit status is 1. A missing or unreadable input fails as well.
"""

import re
import sys
import tomllib

TOLERANCE = 0.005
SUPPLIES = ("VDD", "VSS")


def fail_early(message):
    print(f"FAIL check_lef: {message}")
    print("LEF CHECK FAIL")
    sys.exit(1)


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        fail_early(f"no MACRO in {path}")
    name, body = macro.groups()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        pin_name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes,
        }
    obstructions = []
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, tuple(float(value) for value in words[1:5])))
    return name, size, pins, obstructions


def read_pins(path):
    die = core = None
    pins = {}
    straps = {net: [] for net in SUPPLIES}
    with open(path) as handle:
        for row in handle:
            fields = row.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = tuple(map(float, fields[1:5]))
            elif fields[0] == "core":
                core = tuple(map(float, fields[1:5]))
            elif fields[0] == "pin":
                entry = pins.setdefault(fields[1], {"direction": fields[2], "use": fields[3], "shapes": []})
                entry["shapes"].append((fields[4], tuple(map(float, fields[5:9]))))
            elif fields[0] == "strap":
                straps[fields[1]].append(tuple(map(float, fields[2:6])))
            else:
                fail_early(f"unread line in {path}: {row.strip()}")
    if die is None or core is None or not pins:
        fail_early(f"{path} lacks the die, the core or the pins")
    return die, core, pins, straps


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def overlaps(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE and \
        min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE


def strap_ends(straps, core):
    ends = set()
    for x0, y0, x1, y1 in straps:
        if x1 - x0 <= y1 - y0:
            continue
        width = y1 - y0
        if x0 <= core[0] + TOLERANCE:
            ends.add((round(x0, 3), round(y0, 3), round(x0 + width, 3), round(y1, 3)))
        if x1 >= core[2] - TOLERANCE:
            ends.add((round(x1 - width, 3), round(y0, 3), round(x1, 3), round(y1, 3)))
    return sorted(ends)


def main():
    if len(sys.argv) != 4:
        fail_early("usage: check_lef.py LEF PINS POWER_TOML")
    lef_path, pins_path, power_path = sys.argv[1:]
    try:
        name, size, lef_pins, obstructions = read_lef(lef_path)
        die, core, db_pins, straps = read_pins(pins_path)
        with open(power_path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        fail_early(f"cannot read the inputs: {error}")

    failures = []

    # Outline
    if name != "shimoda_ade":
        failures.append(f"macro is {name}, not shimoda_ade")
    if not size or not same((float(size.group(1)), float(size.group(2))), (die[2] - die[0], die[3] - die[1])):
        failures.append(f"size {size.groups() if size else None} against die {die}")

    # Signal pins
    db_signals = {pin: entry for pin, entry in db_pins.items() if pin not in SUPPLIES}
    lef_signals = {pin: entry for pin, entry in lef_pins.items() if pin not in SUPPLIES}
    for pin in sorted(set(db_signals) - set(lef_signals)):
        failures.append(f"pin {pin} is missing from the LEF")
    for pin in sorted(set(lef_signals) - set(db_signals)):
        failures.append(f"pin {pin} is not in the database")
    moved = 0
    for pin in sorted(set(db_signals) & set(lef_signals)):
        expected, found = db_signals[pin], lef_signals[pin]
        if found["direction"] != expected["direction"]:
            failures.append(f"pin {pin} is {found['direction']}, the database has {expected['direction']}")
        pairs = zip(sorted(expected["shapes"]), sorted(found["shapes"]))
        if len(expected["shapes"]) != len(found["shapes"]) or \
                not all(a[0] == b[0] and same(a[1], b[1]) for a, b in pairs):
            failures.append(f"pin {pin} at {found['shapes']}, the database has {expected['shapes']}")
            moved += 1
    print(f"signal pins: {len(lef_signals)} in the LEF, {len(db_signals)} in the database, {moved} placed differently")

    # Supply pins
    met5_obstructions = [box for layer, box in obstructions if layer == "met5"]
    for net in SUPPLIES:
        if net not in lef_pins:
            failures.append(f"supply pin {net} is missing from the LEF")
            continue
        shapes = lef_pins[net]["shapes"]
        expected = strap_ends(straps[net], core)
        found = sorted((round(b[0], 3), round(b[1], 3), round(b[2], 3), round(b[3], 3)) for _, b in shapes)
        layers = sorted({layer for layer, _ in shapes})
        longest = max((max(b[2] - b[0], b[3] - b[1]) for _, b in shapes), default=0.0)
        west = sum(1 for box in found if box[0] <= core[0] + TOLERANCE)
        east = sum(1 for box in found if box[2] >= core[2] - TOLERANCE)
        print(f"{net}: {len(found)} pin shapes on {','.join(layers)}, {west} west and {east} east, "
              f"longest {longest:.2f} um; {len(expected)} met5 strap ends in the database")
        if layers != ["met5"]:
            failures.append(f"{net} pins on {layers}, not met5 alone")
        if len(found) != len(expected) or not all(same(a, b) for a, b in zip(found, expected)):
            extra = [box for box in found if not any(same(box, end) for end in expected)]
            missing = [end for end in expected if not any(same(box, end) for box in found)]
            failures.append(f"{net} pins differ from the strap ends: {len(extra)} extra {extra[:3]}, "
                            f"{len(missing)} missing {missing[:3]}")
        centres = sorted(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in found)
        points = sorted((float(x), float(y)) for layer, x, y in sources.get(net, []) if layer == "met5")
        if len(centres) != len(points) or not all(same(a, b) for a, b in zip(centres, points)):
            failures.append(f"{net} pin centres differ from the {len(points)} sign-off feed points")
        covered = [box for box in found if any(overlaps(box, obs) for obs in met5_obstructions)]
        if covered:
            failures.append(f"{net}: {len(covered)} pins lie under the met5 obstruction, first {covered[0]}")

    for line in failures:
        print(f"FAIL {line}")
    print("LEF CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
