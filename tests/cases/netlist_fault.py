#!/usr/bin/env python3
"""Damaged copies of a netlist or a chain file for the netlist simulation fault runs."""

import argparse
import re
import sys


def chain_flops(path, chain):
    """Flop names of one chain, in shift order, as the netlist spells them."""
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) ", line)
            if header:
                current = int(header.group(1))
            elif current == chain and line.startswith("  ") and not line.startswith("  tile "):
                flops.append(line.strip().replace("\\", ""))
    if not flops:
        sys.exit(f"chain {chain} not found in {path}")
    return flops


def instance_span(lines, name):
    """First and last line of an instance."""
    pattern = re.compile(r"^\s*\S+\s+" + re.escape("\\" + name + " ") + r"\s*\(|^\s*\S+\s+" + re.escape(name) + r"\s+\(")
    for first, line in enumerate(lines):
        if pattern.match(line):
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return first, last
    sys.exit(f"instance {name} not found")


def pin_line(lines, span, pin):
    for number in range(span[0], span[1] + 1):
        match = re.search(r"\." + pin + r"\(([^()]*)\)", lines[number])
        if match:
            return number, match
    sys.exit(f"pin {pin} not found on line {span[0] + 1}")


def bypass(args):
    """Connect the SI of the next flop to the SI net of this one, so one flop drops out."""
    flops = chain_flops(args.chains, args.chain)
    skipped = flops[args.index]
    following = flops[args.index + 1]
    with open(args.netlist) as handle:
        lines = handle.readlines()
    number, match = pin_line(lines, instance_span(lines, skipped), "SI")
    source = match.group(1)
    number, match = pin_line(lines, instance_span(lines, following), "SI")
    lines[number] = lines[number][:match.start(1)] + source + lines[number][match.end(1):]
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"fault: {following} takes SI from {source.strip()}, so {skipped} drops out of chain {args.chain}")


def swap(args):
    """Swap two bits of a bus pin on one instance."""
    with open(args.netlist) as handle:
        lines = handle.readlines()
    first, last = instance_span(lines, args.instance)
    text = "".join(lines[first:last + 1])
    match = re.search(r"\." + args.pin + r"\(\{(.*?)\}\)", text, re.S)
    if not match:
        sys.exit(f"bus pin {args.pin} not found on {args.instance}")
    # An escaped name ends at white space, which must stay before the comma
    nets = [net.strip() + (" " if net.strip().startswith("\\") else "") for net in match.group(1).split(",")]
    width = len(nets)
    high, low = width - 1 - args.bits[0], width - 1 - args.bits[1]
    nets[high], nets[low] = nets[low], nets[high]
    text = text[:match.start(1)] + ",\n    ".join(nets) + text[match.end(1):]
    lines[first:last + 1] = [text]
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"fault: {args.instance} {args.pin} bits {args.bits[0]} and {args.bits[1]} swapped")


def shorten(args):
    """Drop the last flop of a chain's own list and lower its stated length to match."""
    with open(args.chains) as handle:
        lines = handle.readlines()
    header = None
    last = None
    for number, line in enumerate(lines):
        match = re.match(r"^chain (\d+) ", line)
        if match:
            if header is not None:
                break
            if int(match.group(1)) == args.chain:
                header = number
        elif header is not None and line.startswith("  ") and not line.startswith("  tile "):
            last = number
    if header is None or last is None:
        sys.exit(f"chain {args.chain} not found in {args.chains}")
    dropped = lines[last].strip()
    del lines[last]
    lines[header] = re.sub(r"(length|segment) (\d+)", lambda m: f"{m.group(1)} {int(m.group(2)) - 1}", lines[header])
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"fault: chain {args.chain} defined without {dropped}: {lines[header].strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    actions = parser.add_subparsers(dest="action", required=True)

    command = actions.add_parser("bypass")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("chain", type=int)
    command.add_argument("index", type=int)
    command.add_argument("out")
    command.set_defaults(run=bypass)

    command = actions.add_parser("swap")
    command.add_argument("netlist")
    command.add_argument("instance")
    command.add_argument("pin")
    command.add_argument("bits", type=int, nargs=2)
    command.add_argument("out")
    command.set_defaults(run=swap)

    command = actions.add_parser("shorten")
    command.add_argument("chains")
    command.add_argument("chain", type=int)
    command.add_argument("out")
    command.set_defaults(run=shorten)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
