#!/usr/bin/env python3
"""Places every marker of one spacing rule in a DRC run on a gap inside a macro's own LEF pins, or fails."""
import argparse
import re
import sys

# Markers and gaps are compared in um; a marker may stand this far outside its gap
TOLERANCE = 0.002


def fail(text):
    print(f"bank pin gaps: {text}")
    print("BANK PIN GAPS FAIL")
    sys.exit(1)


def read_pins(path, macro, layer):
    """The macro's pin rectangles on the layer, split into supply and signal pins."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        fail(f"no macro {macro} in {path}")
    signal, supply = [], []
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        kind = supply if use and use.group(1) in ("POWER", "GROUND") else signal
        for shapes_layer, shapes in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin, re.S):
            if shapes_layer != layer:
                continue
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                kind.append((name, tuple(float(value) for value in rect)))
    if not signal or not supply:
        fail(f"{macro} has no signal or no supply pins on {layer} in {path}")
    return signal, supply


def pin_gaps(signal, supply, space):
    """Horizontal gaps under the spacing between a signal pin and a supply pin that share a track."""
    gaps = []
    for name, (x0, y0, x1, y1) in signal:
        for supply_name, (a0, b0, a1, b1) in supply:
            bottom, top = max(y0, b0), min(y1, b1)
            if bottom >= top:
                continue
            if 0 < a0 - x1 < space:
                gaps.append((x1, bottom, a0, top, name, supply_name))
            elif 0 < x0 - a1 < space:
                gaps.append((a1, bottom, x0, top, name, supply_name))
    return gaps


def read_places(path, macro):
    """Each instance of the macro: name, origin in um and orientation, from the DEF's components."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"no units or no components in {path}")
    scale = float(units.group(1))
    places = []
    for component in section.group(1).split(";"):
        match = re.search(rf"-\s+(\S+)\s+{re.escape(macro)}\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          component, re.S)
        if match:
            name, x, y, orientation = match.groups()
            places.append((name, int(x) / scale, int(y) / scale, orientation))
    if not places:
        fail(f"no instance of {macro} in {path}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="the DRC run's markers, one 'RULE x0 y0 x1 y1' (um) a line")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--rule", default="M4.S.2")
    parser.add_argument("--space", type=float, default=0.040, help="the rule's spacing in um")
    args = parser.parse_args()

    signal, supply = read_pins(args.lef, args.macro, args.layer)
    local_gaps = pin_gaps(signal, supply, args.space)
    gaps = []
    for name, x, y, orientation in read_places(args.def_file, args.macro):
        if orientation != "N":
            fail(f"{name} stands in {orientation}; only N (R0) is placed here")
        gaps += [(x + x0, y + y0, x + x1, y + y1, name, pin, rail) for x0, y0, x1, y1, pin, rail in local_gaps]
    print(f"bank pin gaps: {len(local_gaps)} gaps under {args.space * 1000:.0f} nm between signal and supply pins "
          f"on {args.layer} in each {args.macro}, {len(gaps)} in the design")

    try:
        with open(args.violations) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.violations}: {error}")
    markers, other = [], {}
    for fields in lines:
        if len(fields) != 5:
            fail(f"unparsed line: {' '.join(fields)}")
        rule = fields[0]
        try:
            box = tuple(float(value) for value in fields[1:])
        except ValueError:
            fail(f"unparsed line: {' '.join(fields)}")
        if rule == args.rule:
            markers.append(box)
        else:
            other[rule] = other.get(rule, 0) + 1

    outside, placed = [], 0
    for x0, y0, x1, y1 in markers:
        home = next((gap for gap in gaps if gap[0] - TOLERANCE <= x0 and x1 <= gap[2] + TOLERANCE
                     and gap[1] - TOLERANCE <= y0 and y1 <= gap[3] + TOLERANCE), None)
        if home is None:
            outside.append((x0, y0, x1, y1))
        else:
            placed += 1
            if placed <= 3:
                print(f"bank pin gaps: {args.rule} at ({x0:.3f}, {y0:.3f}) lies between {home[5]} and {home[6]} of {home[4]}")
    for rule in sorted(other):
        print(f"bank pin gaps: {other[rule]} markers of {rule} are not judged here")
    print(f"bank pin gaps: {placed} of {len(markers)} {args.rule} markers lie in those gaps")
    if outside:
        for x0, y0, x1, y1 in outside[:10]:
            print(f"bank pin gaps: {args.rule} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies in no gap")
        fail(f"{len(outside)} {args.rule} markers outside the macro's own pin gaps")
    print("BANK PIN GAPS PASS")


if __name__ == "__main__":
    main()
