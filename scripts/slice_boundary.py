#!/usr/bin/env python3
"""Compare the slack through each slice input pin, flat and on the slice's view.

Reads the files that scripts/flat_timing.tcl writes with FLAT_PINS, one pair per mode and corner:
flat_MODE_CORNER.txt (the slices as netlists with their SPEF) and view_MODE_CORNER.txt (the slices as
their Liberty view, as the top's sign-off times them). For hold and setup it prints by how much the view
reads a pin better than flat timing (view less flat: above 0 the view is optimistic), the largest such
difference with its pin, the median, and the worst flat slack. A missing file, a pin in one file only or a
line that does not parse stops the script with status 1.
"""
import argparse
import pathlib
import statistics
import sys


def read(path):
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected a pin and two slacks: {line!r}")
        values = []
        for field in fields[1:]:
            values.append(None if field == "none" else float(field))
        pins[fields[0]] = values
    if not pins:
        raise ValueError(f"{path}: no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--list", type=int, default=5, help="pins listed with the largest differences")
    parser.add_argument("--hold-margin", type=float, help="ps that the largest hold difference may reach")
    args = parser.parse_args()

    largest = {}
    try:
        for mode in args.modes:
            for corner in args.corners:
                flat = read(args.folder / f"flat_{mode}_{corner}.txt")
                view = read(args.folder / f"view_{mode}_{corner}.txt")
                if set(flat) != set(view):
                    only = sorted(set(flat) ^ set(view))
                    raise ValueError(f"{mode} {corner}: {len(only)} pins in one file only, such as {only[:3]}")
                for index, check in enumerate(("hold", "setup")):
                    both = [(view[pin][index] - flat[pin][index], pin) for pin in flat
                            if flat[pin][index] is not None and view[pin][index] is not None]
                    unmatched = sum(1 for pin in flat if (flat[pin][index] is None) != (view[pin][index] is None))
                    if not both:
                        raise ValueError(f"{mode} {corner} {check}: no pin with a path in both files")
                    both.sort()
                    worst_flat = min(flat[pin][index] for _, pin in both)
                    worst_pin = min((flat[pin][index], pin) for _, pin in both)[1]
                    difference, pin = both[-1]
                    print(f"{mode:5} {corner} {check:5}: {len(both)} pins, view less flat: largest {difference:+.1f} ps "
                          f"at {pin} (view {view[pin][index]:.1f}, flat {flat[pin][index]:.1f}), "
                          f"median {statistics.median(d for d, _ in both):+.1f} ps, least {both[0][0]:+.1f} ps; "
                          f"worst flat {worst_flat:.1f} ps at {worst_pin}"
                          + (f"; {unmatched} pins with a path in one view only" if unmatched else ""))
                    for difference, pin in reversed(both[-args.list:]):
                        print(f"    {difference:+7.1f} ps  {pin}  view {view[pin][index]:.1f}  flat {flat[pin][index]:.1f}")
                    if check not in largest or both[-1][0] > largest[check][0]:
                        largest[check] = (both[-1][0], f"{mode} {corner} {both[-1][1]}")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    for check, (difference, where) in largest.items():
        print(f"largest {check} difference: {difference:+.1f} ps ({where})")
    if args.hold_margin is not None:
        difference, where = largest["hold"]
        if difference > args.hold_margin:
            print(f"FAIL: the hold margin of {args.hold_margin:.1f} ps does not cover {difference:+.1f} ps ({where})")
            return 1
        print(f"the hold margin of {args.hold_margin:.1f} ps covers the largest hold difference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
