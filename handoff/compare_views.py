#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_views.py
# Liberty view's port slacks against flat timing
# ----------------------------------------------------------------------
"""usage: compare_views.py TOLERANCE_NS CORNER FLAT VIEW [CORNER FLAT VIEW ...]

FLAT and VIEW are the port slack listings of handoff/check_view.tcl for
one corner. A port whose setup or hold slack differs by more than the
tolerance, or that one side times and the other does not, fails.
"""

import sys

CLOCK_PORTS = {"core_clk", "apb_pclk"}
APB_SCAN = {"scan_in[8]", "scan_out[8]"}


def clock_of(port):
    return "apb_pclk" if port.startswith("apb_") or port in APB_SCAN else "core_clk"


def read(path):
    slacks = {}
    with open(path) as handle:
        for row in handle:
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"unread line in {path}: {row.strip()}")
            port, direction, setup, hold = fields
            slacks[port] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not slacks:
        raise ValueError(f"no ports in {path}")
    return slacks


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4 or (len(arguments) - 1) % 3:
        print("FAIL compare_views: usage: compare_views.py TOLERANCE_NS CORNER FLAT VIEW ...")
        return 1
    tolerance = float(arguments[0])
    failures = []
    rows = []
    for index in range(1, len(arguments), 3):
        corner, flat_path, view_path = arguments[index:index + 3]
        try:
            flat, view = read(flat_path), read(view_path)
        except (OSError, ValueError) as error:
            print(f"FAIL compare_views: {error}")
            return 1
        if set(flat) != set(view):
            failures.append(f"{corner}: ports differ, {sorted(set(flat) ^ set(view))[:5]}")
        groups = {}
        untimed = 0
        for port in sorted(set(flat) & set(view)):
            if port in CLOCK_PORTS:
                continue
            direction = flat[port][0]
            for column, check in ((1, "setup"), (2, "hold")):
                first, second = flat[port][column], view[port][column]
                if first is None and second is None:
                    untimed += 1
                    continue
                if first is None or second is None:
                    failures.append(f"{corner}: {port} {check} is timed on one side only (flat {first}, view {second})")
                    continue
                key = (clock_of(port), direction, check)
                groups.setdefault(key, []).append((port, first, second, second - first))
                if abs(second - first) > tolerance:
                    failures.append(f"{corner}: {port} {check} slack {second:+.3f} ns in the view, {first:+.3f} ns flat")
        for key in sorted(groups):
            entries = groups[key]
            worst_flat = min(entry[1] for entry in entries)
            worst_view = min(entry[2] for entry in entries)
            widest = max(entries, key=lambda entry: abs(entry[3]))
            rows.append((corner, *key, len(entries), worst_flat, worst_view, widest[3] * 1e3, widest[0]))
        rows.append((corner, "untimed", "", "", untimed, None, None, None, ""))

    print(f"{'corner':<14}{'clock':<10}{'port':<8}{'check':<7}{'ports':>6}{'flat ns':>10}{'view ns':>10}{'diff ps':>9}  widest at")
    for corner, clock, direction, check, count, worst_flat, worst_view, difference, port in rows:
        if worst_flat is None:
            print(f"{corner:<14}{'(checks untimed on both sides)':<31}{count:>6}")
            continue
        print(f"{corner:<14}{clock:<10}{direction:<8}{check:<7}{count:>6}{worst_flat:>10.3f}{worst_view:>10.3f}"
              f"{difference:>+9.1f}  {port}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"VIEW CHECK {'FAIL' if failures else 'PASS'} (tolerance {tolerance * 1e3:.0f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
