#!/usr/bin/env python3
"""Capture patterns for the SRAM scan bypass"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "shift"))
from generate_probes import SetupError, check_chains, read_netlist  # noqa: E402

FLOP_NAME = re.compile(r"^(.+?)(?:\[(\d+)\])?\$_\w+$")

INTAKE = "u_intake"
STORE = "u_intake.u_store"
TIMELINE = "u_timeline"

# LLID store merge groups (zdba_llid_store)
GROUP_BANKS = [(0,), (1, 2), (3, 4), (5, 6), (7,)]
GROUP_LOW = 9
GROUP_HIGH = 103
DIRECT_BITS = list(range(0, 9)) + list(range(104, 128))

FAMILIES = ["llid_group", "llid_direct", "rotate_raw", "map_word", "word_groups", "map_rd_data"]

# mask flags of the rotation stage
MASK_FLAGS = ["read_before_start", "read_at_start", "read_below_base", "read_at_base", "read_past_end", "read_at_end"]
MASK_FLAG_CHANCE = 0.25


class Pattern:
    """Register values of one load, by RTL name and bit"""

    def __init__(self, flops):
        self.flops = flops
        self.value = {}

    def __getitem__(self, key):
        if key not in self.flops:
            raise SetupError(f"{key[0]}[{key[1]}] is not a scan flop of the netlist")
        return self.value[key]

    def __setitem__(self, key, bit):
        if key not in self.flops:
            raise SetupError(f"{key[0]}[{key[1]}] is not a scan flop of the netlist")
        self.value[key] = bit


def register_key(name):
    match = FLOP_NAME.match(name)
    if not match:
        return (name, None)
    base, index = match.groups()
    return (base, None if index is None else int(index))


def count_bits(flops, base):
    return sum(1 for key in flops if key[0] == base)


def llid_capture(pattern, expect):
    done = pattern[(f"{INTAKE}.clear_count", 8)]
    data = [pattern[(f"{INTAKE}.s7_wdata", bit)] for bit in range(128)]

    # group registers behind the bank select of their own banks
    width = GROUP_HIGH - GROUP_LOW + 1
    for group, banks in enumerate(GROUP_BANKS):
        selected = any(pattern[(f"{STORE}.bank_read", bank)] for bank in banks)
        for bit in range(GROUP_LOW, GROUP_HIGH + 1):
            expect[(f"{STORE}.group_data", group * width + bit - GROUP_LOW)] = (
                "llid_group", data[bit] & done & selected)

    # direct registers behind all eight banks
    selected = any(pattern[(f"{STORE}.direct_read", bank)] for bank in range(8))
    for bit in DIRECT_BITS:
        base = f"{STORE}.direct_low" if bit < 9 else f"{STORE}.direct_high"
        expect[(base, bit)] = ("llid_direct", data[bit] & done & selected)


def timeline_capture(pattern, expect, lanes):
    def write_data(channel, bank, bit):
        return pattern[(f"{TIMELINE}.write_data", channel * 512 + bank * 64 + bit)]

    def flag(name, index):
        return pattern[(f"{TIMELINE}.{name}", index)]

    first_bank = sum(pattern[(f"{TIMELINE}.read_word", bit)] << bit for bit in range(3))
    for lane in range(lanes):
        bank = (first_bank + lane) % 8
        bonded = pattern[(f"{TIMELINE}.lane_bonded", lane)]
        for channel in range(2):
            prefix = f"{TIMELINE}.g_lane[{lane}].u_lane.g_channel[{channel}]"
            word = []
            for bit in range(64):
                half = bit // 32
                start_flag = channel * lanes * 2 + lane * 2 + half
                lane_flag = lane * 4 + channel * 2 + half

                # masks of the rotation stage
                if flag("read_before_start", start_flag):
                    start = 1
                elif flag("read_at_start", start_flag):
                    start = pattern[(f"{TIMELINE}.search_start_mask", channel * 64 + bit)]
                else:
                    start = 0
                if flag("read_below_base", lane_flag):
                    base = 1
                elif flag("read_at_base", lane_flag):
                    base = pattern[(f"{TIMELINE}.search_base_bits", bit)]
                else:
                    base = 0
                if flag("read_past_end", lane_flag):
                    horizon = 1
                elif flag("read_at_end", lane_flag):
                    horizon = pattern[(f"{TIMELINE}.search_end_mask", bit)]
                else:
                    horizon = 0

                # In scan_mode each bank reads its own write data, and the pending span ORed into it changes nothing.
                own = write_data(channel, bank, bit)
                other = write_data(1, bank, bit) if channel == 0 else 0
                expect[(f"{TIMELINE}.rotate_raw", channel * lanes * 64 + lane * 64 + bit)] = ("rotate_raw", own)
                word.append(own | (bonded & other) | start | base | horizon)
                expect[(f"{prefix}.map_word", bit)] = ("map_word", word[-1])
            for group in range(8):
                expect[(f"{prefix}.word_groups", group)] = ("word_groups", int(any(word[group * 8 : group * 8 + 8])))

    # map read register, which holds without a pending read
    pending = pattern[(f"{TIMELINE}.map_pending", None)]
    channel = pattern[(f"{TIMELINE}.map_channel_held", None)]
    bank = sum(pattern[(f"{TIMELINE}.map_bank_held", bit)] << bit for bit in range(3))
    half = pattern[(f"{TIMELINE}.map_half_held", None)]
    for bit in range(32):
        key = (f"{TIMELINE}.map_rd_data", bit)
        expect[key] = ("map_rd_data", write_data(channel, bank, half * 32 + bit) if pending else pattern[key])


def make_pattern(index, flops, rng, previous, lanes):
    pattern = Pattern(flops)
    for key in flops:
        pattern.value[key] = rng.getrandbits(1)

    # Odd patterns load the complement of the previous write data, so every bypass bit is seen at 0 and at 1.
    if index % 2 and previous is not None:
        for key in flops:
            if key[0] in (f"{INTAKE}.s7_wdata", f"{TIMELINE}.write_data"):
                pattern.value[key] = 1 - previous.value[key]

    # LLID store finished clearing, one bank alone in each group and among the direct fields
    pattern[(f"{INTAKE}.clear_count", 8)] = 1
    for group, banks in enumerate(GROUP_BANKS):
        chosen = banks[(index // 2) % len(banks)]
        for bank in banks:
            pattern[(f"{STORE}.bank_read", bank)] = int(bank == chosen)
    for bank in range(8):
        pattern[(f"{STORE}.direct_read", bank)] = int(bank == index % 8)

    # Set each mask flag now and then, so many words still reach the lane registers unmasked.
    for name in MASK_FLAGS:
        for flag in range(lanes * 4):
            pattern[(f"{TIMELINE}.{name}", flag)] = int(rng.random() < MASK_FLAG_CHANCE)

    # Clear the pending span hits, because a hit ORs the write data in again and hides the bypass bit.
    for channel_bank in range(16):
        pattern[(f"{TIMELINE}.forward_hit", channel_bank)] = 0

    # rotate by a different first bank each time
    for bit in range(3):
        pattern[(f"{TIMELINE}.read_word", bit)] = ((3 * index + 1) >> bit) & 1
    pattern[(f"{TIMELINE}.map_pending", None)] = int(index % 3 != 2)
    return pattern


def write_memories(out, chains, max_length, patterns, expects, family_of):
    load_lines = []
    expect_lines = []
    for pattern, expect in zip(patterns, expects):
        for position in range(max_length):
            load_word = ""
            expect_word = ""
            for _, flops in reversed(chains):
                if position >= len(flops):
                    load_word += "0"
                    expect_word += "x"
                    continue
                key = register_key(flops[position])

                # QN is the inverse of the register value
                load_word += str(1 - pattern.value[key])
                expect_word += str(1 - expect[key][1]) if key in expect else "x"
            load_lines.append(load_word)
            expect_lines.append(expect_word)
    (out / "capture_load.mem").write_text("\n".join(load_lines) + "\n")
    (out / "capture_expect.mem").write_text("\n".join(expect_lines) + "\n")

    family_lines = []
    for _, flops in chains:
        for position in range(max_length):
            key = register_key(flops[position]) if position < len(flops) else None
            family_lines.append(f"{family_of.get(key, 0):x}")
    (out / "capture_family.mem").write_text("\n".join(family_lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--patterns", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        # read the netlist and its chains
        print(f"capture setup: reading {args.chains} and {args.netlist}")
        try:
            handoff = json.loads(args.chains.read_text())
            ports, cells = read_netlist(args.netlist, handoff["design"])
        except (OSError, ValueError, KeyError) as error:
            raise SetupError(f"{error}") from error
        chains = check_chains(handoff, ports, cells)
        max_length = max(len(flops) for _, flops in chains)
        flops = {}
        for chain, (_, names) in enumerate(chains):
            for position, name in enumerate(names):
                key = register_key(name)
                if key in flops:
                    raise SetupError(f"{name} and {flops[key][2]} are one register bit")
                flops[key] = (chain, position, name)
        lanes = count_bits(flops, f"{TIMELINE}.rotate_raw") // 128
        if lanes < 2 or lanes > 8:
            raise SetupError(f"{count_bits(flops, TIMELINE + '.rotate_raw')} rotate_raw flops give no lane count")
        print(f"capture setup: {len(flops)} scan flops in {len(chains)} chains, {lanes} search lanes")

        # patterns and the values they must capture
        rng = random.Random(args.seed)
        patterns = []
        expects = []
        for index in range(args.patterns):
            pattern = make_pattern(index, flops, rng, patterns[-1] if patterns else None, lanes)
            expect = {}
            llid_capture(pattern, expect)
            timeline_capture(pattern, expect, lanes)
            patterns.append(pattern)
            expects.append(expect)
            ones = sum(value for _, value in expect.values())
            print(f"capture setup: pattern {index}: {len(expect)} register bits expected, {ones} of them 1")

        # checked registers by family
        family_of = {key: FAMILIES.index(family) + 1 for key, (family, _) in expects[0].items()}
        for number, family in enumerate(FAMILIES, start=1):
            count = sum(1 for value in family_of.values() if value == number)
            print(f"capture setup: {family}: {count} registers checked")
            if count == 0:
                raise SetupError(f"no {family} register found")

        # write the bench files
        args.out.mkdir(parents=True, exist_ok=True)
        write_memories(args.out, chains, max_length, patterns, expects, family_of)
        names = ", ".join(json.dumps(family) for family in FAMILIES)
        (args.out / "capture_setup.svh").write_text(
            "// Capture patterns of the netlist under test\n\n"
            f"localparam int PATTERNS = {args.patterns};\n"
            f"localparam int FAMILIES = {len(FAMILIES)};\n"
            f"localparam int CHECKED = {len(family_of)};\n"
            f"localparam string FAMILY_NAME [FAMILIES + 1] = '{{\"unchecked\", {names}}};\n"
        )
        print(f"capture setup: {len(family_of)} registers checked in each of {args.patterns} patterns")
        print(f"capture setup: wrote {args.out}")
    except SetupError as error:
        print(f"capture setup: error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
