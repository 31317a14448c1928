#!/usr/bin/env python3
"""Check that the tile's views were written from the database that passed sign-off."""

import hashlib
import json
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(report_path, odb, views):
    with open(report_path) as source:
        report = json.load(source)
    signed = {path.split("/")[-1]: value for path, value in report["inputs"].items()}
    problems = []
    if report["verdict"] != "PASS":
        problems.append(f"the tile's sign-off in {report_path} says {report['verdict']}")
    if signed.get("6_final.odb") != digest(odb):
        problems.append(f"{odb} is not the database that sign-off passed")
    if signed.get("6_final.gds") != digest(f"{views}/lbist_tile.gds"):
        problems.append(f"{views}/lbist_tile.gds is not the GDS that sign-off passed")
    for corner in ("slow", "typ", "fast"):
        with open(f"{views}/lbist_tile_{corner}.slack") as source:
            record = dict(line.split() for line in source)
        if record.get("odb") != signed.get("6_final.odb"):
            problems.append(f"the {corner} view was written from another database")
    for problem in problems:
        print(f"FAIL: handoff: {problem}")
    if problems:
        return 1
    print(f"handoff: the tile views in {views} come from the database that passed sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
