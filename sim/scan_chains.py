#!/usr/bin/env python3
"""Scan shift stimulus and check against the chain definitions."""

import argparse
import random
import re
import sys

CHAINS = 16
WALK_BITS = 64
RANDOM_SEED = 0x5CA7


class DefinitionError(Exception):
    pass


def read_tile_chains(path):
    """Return {chain: flop count} from a tile chain file."""
    lengths = {}
    listed = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = re.match(r"^chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+) lockup (\S+)$", text)
            if header:
                chain, port_in, port_out, length = (int(header.group(k)) for k in range(1, 5))
                if port_in != chain or port_out != chain:
                    raise DefinitionError(f"{path}:{number}: chain {chain} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                if chain in lengths:
                    raise DefinitionError(f"{path}:{number}: chain {chain} defined twice")
                lengths[chain] = length
                listed[chain] = 0
                current = chain
            elif text.startswith("  ") and current is not None:
                listed[current] += 1
            else:
                raise DefinitionError(f"{path}:{number}: unparsed line: {text}")
    if sorted(lengths) != list(range(CHAINS)):
        raise DefinitionError(f"{path}: chains {sorted(lengths)} instead of 0 to {CHAINS - 1}")
    for chain in lengths:
        if listed[chain] != lengths[chain]:
            raise DefinitionError(f"{path}: chain {chain} states length {lengths[chain]} but lists {listed[chain]} flops")
    return lengths


def read_top_chains(path, tile_lengths):
    """Return {chain: (flop count, segment, lockups, [(tile, tile chain)])} from a top chain file."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = re.match(r"^chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] segment (\d+)$", text)
            tile = re.match(r"^  tile (\S+) chain (\d+)$", text)
            lockup = re.match(r"^lockup (\S+) (\S+)$", text)
            if header:
                chain, port_in, port_out, segment = (int(header.group(k)) for k in range(1, 5))
                if port_in != chain or port_out != chain:
                    raise DefinitionError(f"{path}:{number}: chain {chain} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                if chain in chains:
                    raise DefinitionError(f"{path}:{number}: chain {chain} defined twice")
                current = {"segment": segment, "listed": 0, "lockups": 0, "tiles": []}
                chains[chain] = current
            elif current is None:
                raise DefinitionError(f"{path}:{number}: line before the first chain: {text}")
            elif tile:
                current["tiles"].append((tile.group(1), int(tile.group(2))))
            elif lockup:
                current["lockups"] += 1
            elif text.startswith("  ") and not current["tiles"]:
                current["listed"] += 1
            else:
                raise DefinitionError(f"{path}:{number}: unparsed line: {text}")
    if sorted(chains) != list(range(CHAINS)):
        raise DefinitionError(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")

    # Every tile chain must sit in exactly one top chain
    used = {}
    result = {}
    for chain, entry in sorted(chains.items()):
        if entry["listed"] != entry["segment"]:
            raise DefinitionError(f"{path}: chain {chain} states segment {entry['segment']} but lists {entry['listed']} flops")
        length = entry["segment"]
        for tile, tile_chain in entry["tiles"]:
            if tile_chain not in tile_lengths:
                raise DefinitionError(f"{path}: chain {chain} names {tile} chain {tile_chain}, which the tile file lacks")
            if (tile, tile_chain) in used:
                raise DefinitionError(f"{path}: {tile} chain {tile_chain} in top chains {used[(tile, tile_chain)]} and {chain}")
            used[(tile, tile_chain)] = chain
            length += tile_lengths[tile_chain]
        result[chain] = (length, entry["segment"], entry["lockups"], entry["tiles"])
    tiles = sorted({tile for tile, _ in used})
    for tile in tiles:
        missing = [c for c in range(CHAINS) if (tile, c) not in used]
        if missing:
            raise DefinitionError(f"{path}: {tile} chains {missing} belong to no top chain")
    return result


def expected_lengths(args):
    tile_lengths = read_tile_chains(args.tile_chains)
    if args.top_chains is None:
        return {chain: (length, f"tile chain, {length} flops") for chain, length in tile_lengths.items()}
    top = read_top_chains(args.top_chains, tile_lengths)
    return {chain: (length, f"segment of {segment} flops and {lockups} lockup latch{'es' if lockups != 1 else ''}, "
                            f"{len(tiles)} tile chains")
            for chain, (length, segment, lockups, tiles) in top.items()}


def streams(cycles):
    """A walking one at a position of its own in each chain, then a random stream."""
    generator = random.Random(RANDOM_SEED)
    bits = []
    for chain in range(CHAINS):
        walk = [1 if t == 8 + 3 * chain else 0 for t in range(WALK_BITS)]
        rest = [generator.getrandbits(1) for _ in range(cycles - WALK_BITS)]
        bits.append(walk + rest)
    return bits


def cycle_count(lengths):
    longest = max(length for length, _ in lengths.values())
    return WALK_BITS + 256 + 2 * longest


def write_stimulus(args):
    lengths = expected_lengths(args)
    cycles = cycle_count(lengths)
    bits = streams(cycles)
    with open(args.stimulus, "w") as handle:
        for t in range(cycles):
            word = sum(bits[chain][t] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    print(cycles)


def pack(values):
    """Bits to an int, bit t = value at cycle t; unknown bits are returned as a mask."""
    word = 0
    unknown = 0
    for t, value in enumerate(values):
        if value == "1":
            word |= 1 << t
        elif value != "0":
            unknown |= 1 << t
    return word, unknown


def measure(source, observed, observed_unknown, cycles, shortest_window):
    """Return every (delay, inverted) under which the output repeats the input."""
    matches = []
    for delay in range(1, cycles - shortest_window + 1):
        window = cycles - delay
        mask = (1 << window) - 1
        shifted = observed >> delay
        if (observed_unknown >> delay) & mask:
            continue
        difference = (shifted ^ source) & mask
        if difference == 0:
            matches.append((delay, False))
        elif difference == mask:
            matches.append((delay, True))
    return matches


def check(args):
    lengths = expected_lengths(args)
    cycles = cycle_count(lengths)
    bits = streams(cycles)

    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    with open(args.trace) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != CHAINS or len(fields[1]) != CHAINS:
                raise DefinitionError(f"{args.trace}:{number}: unparsed line: {line.strip()}")
            for chain in range(CHAINS):
                inputs[chain].append(fields[0][CHAINS - 1 - chain])
                outputs[chain].append(fields[1][CHAINS - 1 - chain])
    if len(outputs[0]) != cycles:
        raise DefinitionError(f"{args.trace}: {len(outputs[0])} cycles traced, {cycles} expected")

    failures = 0
    print(f"{args.level} scan shift, {cycles} cycles")
    print(f"{'chain':>5}  {'expected':>8}  {'measured':>8}  {'polarity':<18}  result")
    for chain in range(CHAINS):
        expected, makeup = lengths[chain]
        driven, _ = pack(inputs[chain])
        source, _ = pack(str(b) for b in bits[chain])
        if driven != source:
            raise DefinitionError(f"{args.trace}: scan_in[{chain}] differs from the stimulus")
        observed, unknown = pack(outputs[chain])
        invert = expected % 2 == 1
        want = "inverted" if invert else "true"
        matches = measure(source, observed, unknown, cycles, WALK_BITS + 256)
        if len(matches) == 1:
            delay, inverted = matches[0]
            got = "inverted" if inverted else "true"
            ok = delay == expected and inverted == invert
            measured = str(delay)
            polarity = got if got == want else f"{got}, not {want}"
        elif not matches:
            ok = False
            measured = "none"
            values = set(outputs[chain][expected:])
            polarity = f"stuck at {values.pop()}" if len(values) == 1 else "no match"
            for other in range(CHAINS):
                if other != chain:
                    source_other, _ = pack(str(b) for b in bits[other])
                    found = measure(source_other, observed, unknown, cycles, WALK_BITS + 256)
                    if found:
                        polarity = f"carries chain {other}'s data"
        else:
            ok = False
            measured = "/".join(str(delay) for delay, _ in matches)
            polarity = "ambiguous"
        failures += 0 if ok else 1
        print(f"{chain:>5}  {expected:>8}  {measured:>8}  {polarity:<18}  {'PASS' if ok else 'FAIL'}  ({makeup})")
        if not ok:
            print(f"FAIL: {args.level} chain {chain}: expected {expected} cycles ({want}), measured {measured} ({polarity})")

    if failures:
        print(f"SCAN FAIL: {args.level}: {failures} of {CHAINS} chains")
        return 1
    print(f"SCAN PASS: {args.level}: {CHAINS} of {CHAINS} chains shift with their defined length and polarity")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["stimulus", "check"])
    parser.add_argument("--level", default="tile")
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--stimulus")
    parser.add_argument("--trace")
    args = parser.parse_args()
    try:
        if args.action == "stimulus":
            write_stimulus(args)
            return 0
        return check(args)
    except (DefinitionError, OSError) as error:
        print(f"FAIL: {error}")
        print(f"SCAN FAIL: {args.level}: the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
