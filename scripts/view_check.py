#!/usr/bin/env python3
"""Compare a level's Liberty view with its flat timing, and its views session with sign-off."""

import argparse
import json
import math
import os
import sys

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}


def read_ports(path):
    ports = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, direction, setup, hold, model_hold = fields
            ports[name] = (direction, float(setup), float(hold), float(model_hold))
    if not ports:
        raise ValueError(f"{path}: no port")
    return ports


def compare_ports(flat, view, limit, unmodelled):
    """Return the failures and the largest differences, in ps."""
    failures = []
    for name in unmodelled:
        values = view.get(name)
        if values is None or not all(math.isinf(value) for value in values[1:]):
            failures.append(f"{name} is listed as left out of the view, and the view times it")
    worst = {"setup": (0.0, ""), "hold": (0.0, ""), "optimism": (0.0, "")}
    for name in sorted(set(flat) | set(view)):
        if name not in flat or name not in view:
            side, values = ("flat", flat[name]) if name in flat else ("view", view[name])
            if not all(math.isinf(value) for value in values[1:]):
                failures.append(f"{name} is timed only in the {side} table")
            continue
        direction, flat_setup, flat_hold, flat_model_hold = flat[name]
        _, view_setup, view_hold, _ = view[name]
        for side, flat_value, view_value in (("setup", flat_setup, view_setup),
                                             ("hold", flat_model_hold, view_hold)):
            if math.isinf(flat_value) or math.isinf(view_value):
                if math.isinf(flat_value) != math.isinf(view_value) and name not in unmodelled:
                    failures.append(f"{name} {side}: timed only {'flat' if math.isinf(view_value) else 'through the view'}")
                continue
            difference = view_value - flat_value
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, name)
            if abs(difference) > limit:
                failures.append(f"{name} {side}: view {view_value:.1f} ps, flat {flat_value:.1f} ps")
        if direction == "output" and not math.isinf(flat_hold) and not math.isinf(view_hold):
            optimism = view_hold - flat_hold
            if optimism > worst["optimism"][0]:
                worst["optimism"] = (optimism, name)
    return failures, worst


def compare_signoff(level, corner, views, signoff, limit):
    """Hold the views session's slack to sign-off's figures, from a run on the same database."""
    failures = []
    record = {}
    with open(os.path.join(views, f"{level}_{corner}.slack")) as source:
        for line in source:
            key, value = line.split()
            record[key] = value
    with open(os.path.join(signoff, "report.json")) as source:
        report = json.load(source)
    inputs = report.get("inputs", {})
    for key, name in (("odb", "6_final.odb"), ("tile_lib", f"lbist_tile_{corner}.lib")):
        if key not in record:
            continue
        recorded = [digest for path, digest in inputs.items() if path.endswith(name)]
        if not recorded:
            failures.append(f"the sign-off report lists no {name}")
        elif record[key] not in recorded:
            failures.append(f"sign-off ran on another {name} than the views")
    lines = []
    kit = CORNERS[corner]
    for side in ("setup", "hold"):
        key = f"{side}_slack_lbist_{kit}_ns"
        if key not in report.get("figures", {}):
            failures.append(f"the sign-off report has no figure {key}")
            continue
        signed = report["figures"][key] * 1000.0
        session = float(record[side])
        lines.append(f"{side}: views session {session:.1f} ps, sign-off {signed:.1f} ps")
        if abs(session - signed) > limit:
            failures.append(f"{side}: views session {session:.1f} ps, sign-off {signed:.1f} ps")
    return failures, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--tables", required=True, help="folder with flat.ports and view.ports")
    parser.add_argument("--limit", type=float, required=True, help="ps between view and flat at any port")
    parser.add_argument("--views", help="folder with the views session's slack record")
    parser.add_argument("--signoff", help="sign-off output folder of the same level")
    parser.add_argument("--signoff-limit", type=float, default=5.0)
    parser.add_argument("--unmodelled", default="", help="ports that the view cannot time, with a reason in the caller")
    arguments = parser.parse_args()

    label = f"{arguments.level} {CORNERS[arguments.corner]}"
    try:
        flat = read_ports(os.path.join(arguments.tables, "flat.ports"))
        view = read_ports(os.path.join(arguments.tables, "view.ports"))
        unmodelled = arguments.unmodelled.split()
        failures, worst = compare_ports(flat, view, arguments.limit, unmodelled)
        for name in unmodelled:
            print(f"view check {label}: {name} is not in the view, as listed")
        timed = sum(1 for values in flat.values() if not (math.isinf(values[1]) and math.isinf(values[2])))
        print(f"view check {label}: {timed} timed ports of {len(flat)}")
        for side in ("setup", "hold"):
            difference, name = worst[side]
            print(f"view check {label}: largest {side} difference {difference:+.1f} ps at {name or 'no port'}")
        optimism, name = worst["optimism"]
        print(f"view check {label}: output hold through the view is at most {optimism:.1f} ps above its flat "
              f"early arrival ({name or 'no port'}), since the view keeps the late clock-to-output delay")
        if arguments.signoff:
            signoff_failures, lines = compare_signoff(arguments.level, arguments.corner, arguments.views,
                                                      arguments.signoff, arguments.signoff_limit)
            for line in lines:
                print(f"view check {label}: {line}")
            failures += signoff_failures
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: view check {label}: {error}")
        return 1
    for failure in failures[:20]:
        print(f"FAIL: view check {label}: {failure}")
    if failures:
        print(f"view check {label}: FAIL, {len(failures)} differences over the limits")
        return 1
    print(f"view check {label}: PASS, every port within {arguments.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
