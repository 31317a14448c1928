#!/usr/bin/env python3
"""Compare hold at every tile input: the top timed on the tiles' views against flat timing.

Reads FLAT/<mode>/<corner>/tile_inputs.txt (written by scripts/flat_timing.tcl) and
VIEWS/<mode>/<corner>/tile_inputs.txt (scripts/tile_input_hold.tcl): one line a pin with the tile
instance, its port and the worst hold slack in ps. For each mode and corner it prints how many pins
both sessions time, the difference (views minus flat) at its largest either way, and the worst pins.
A pin that one session times and the other does not, a missing or unparsed table, or a difference
beyond the limit fails the comparison.
"""

import argparse
import os
import sys


def read_table(path):
    """Read one table into {(tile, port): slack}."""
    if not os.path.isfile(path):
        raise ValueError(f"missing table {path}")
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                slack = float(fields[2])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed slack: {line.rstrip()}") from None
            key = (fields[0], fields[1])
            if key in table:
                raise ValueError(f"{path}:{number}: {fields[0]}/{fields[1]} appears twice")
            table[key] = slack
    if not table:
        raise ValueError(f"{path} holds no pin")
    return table


def compare(mode, corner, flat, views, limit, worst_count):
    """Compare one mode and corner; return (lines, failures)."""
    lines = []
    failures = []
    common = sorted(set(flat) & set(views))
    flat_only = sorted(set(flat) - set(views))
    views_only = sorted(set(views) - set(flat))
    for label, keys, table in (("flat only", flat_only, flat), ("views only", views_only, views)):
        if keys:
            shown = ", ".join(f"{tile}/{port} ({table[(tile, port)]:+.1f})" for tile, port in keys[:5])
            failures.append(f"{mode} {corner}: {len(keys)} pins timed {label}: {shown}")
    if not common:
        failures.append(f"{mode} {corner}: no pin is timed in both sessions")
        return lines, failures
    differences = sorted(((views[key] - flat[key], key) for key in common), key=lambda item: abs(item[0]),
                         reverse=True)
    largest_above = max(difference for difference, _ in differences)
    largest_below = min(difference for difference, _ in differences)
    mean = sum(difference for difference, _ in differences) / len(differences)
    flat_worst = min(common, key=lambda key: flat[key])
    views_worst = min(common, key=lambda key: views[key])
    beyond = [item for item in differences if abs(item[0]) > limit]
    lines.append(f"{mode:8s} {corner:6s} {len(common):6d} {largest_below:+9.1f} {largest_above:+9.1f} {mean:+8.1f} "
                 f"{len(beyond):7d}  flat worst {flat[flat_worst]:+.1f} at {'/'.join(flat_worst)}, "
                 f"views worst {views[views_worst]:+.1f} at {'/'.join(views_worst)}")
    for difference, key in differences[:worst_count]:
        lines.append(f"    {'/'.join(key)}: views {views[key]:+.1f} ps, flat {flat[key]:+.1f} ps, "
                     f"difference {difference:+.1f} ps")
    if beyond:
        failures.append(f"{mode} {corner}: {len(beyond)} pins differ by more than {limit} ps, "
                        f"up to {differences[0][0]:+.1f} ps at {'/'.join(differences[0][1])}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--views", required=True, help="folder of the sessions on the views")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--worst", type=int, default=5, help="pins listed for each run")
    parser.add_argument("--summary", required=True, help="file to write the summary to")
    arguments = parser.parse_args()

    lines = [f"{'mode':8s} {'corner':6s} {'pins':>6s} {'min_diff':>9s} {'max_diff':>9s} {'mean':>8s} "
             f"{'beyond':>7s}  (difference = views minus flat, ps; limit {arguments.limit} ps)"]
    failures = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            try:
                flat = read_table(os.path.join(arguments.flat, mode, corner, "tile_inputs.txt"))
                views = read_table(os.path.join(arguments.views, mode, corner, "tile_inputs.txt"))
            except ValueError as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            run_lines, run_failures = compare(mode, corner, flat, views, arguments.limit, arguments.worst)
            lines += run_lines
            failures += run_failures
    with open(arguments.summary, "w") as target:
        target.write("\n".join(lines + [f"FAIL: {failure}" for failure in failures]) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"tile-input-hold: FAIL ({len(failures)} findings)")
        return 1
    print(f"tile-input-hold: PASS, views and flat agree within {arguments.limit} ps at every tile input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
