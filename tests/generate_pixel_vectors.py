#!/usr/bin/env python3
"""Pixel-path test vectors, with every SAD taken from the specification's definition."""

import argparse
import pathlib
import random

# frame width and height in blocks for each position count: odd and even sizes, a frame
# whose rows wrap the bank addresses, and one of three block rows
FRAMES = {5: (5, 9), 9: (6, 8), 11: (5, 3), 15: (7, 10)}
BLOCKS = 12
SLOTS = 8
BLOCK_SLOTS = 8
COVERED = 64
GAPS = (9, 9, 9, 10, 18, 18, 24, 40)

# all pixels 0 under an all-255 block gives the largest SAD
ZERO_SIZE = 24
ZERO_COLUMNS = range(8, 40)
BRIGHT_BLOCK = 5
COPIED_BLOCK = 9


def positions(count):
    half = 1 if count <= 9 else 2
    band = [(dx, dy) for dy in (-1, 0, 1) for dx in range(-half, half + 1)]
    band.sort(key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, offset[1], offset[0]))
    return band[:count], half


def group_rows(row_pair, height):
    first = max(0, 32 * row_pair - 32)
    last = min(16 * height - 1, 32 * row_pair + 63)
    return first, last


def sad(frame, block, left, top):
    total = 0
    for j in range(16):
        for i in range(16):
            total += abs(block[j][i] - frame[top + j][left + i])
    return total


def build(count, folder):
    generator = random.Random(1000 + count)
    table, half = positions(count)
    strip = 16 + 2 * half
    width, height = FRAMES[count]
    groups = (width + 1) // 2
    row_pairs = (height + 1) // 2
    bright_pair = min(1, row_pairs - 1)
    copied_pair = min(3, row_pairs - 1)
    release_pair = min(2, row_pairs - 1)
    per_row_pair = max(15, -(-(COVERED + 2) // row_pairs) + 1)

    frame = [[generator.randrange(256) for _ in range(32 * groups)] for _ in range(16 * height)]
    zero_rows = range(group_rows(bright_pair, height)[0] + 8, group_rows(bright_pair, height)[0] + 8 + ZERO_SIZE)
    for y in zero_rows:
        for x in ZERO_COLUMNS:
            frame[y][x] = 0

    blocks = [[[generator.randrange(256) for _ in range(16)] for _ in range(16)] for _ in range(BLOCKS)]
    blocks[BRIGHT_BLOCK] = [[255] * 16 for _ in range(16)]
    copy_left, copy_top = 30, group_rows(copied_pair, height)[0] + 20
    blocks[COPIED_BLOCK] = [row[copy_left:copy_left + 16] for row in frame[copy_top:copy_top + 16]]

    # reference stream in delivery order
    beats = []
    for row_pair in range(row_pairs):
        first, last = group_rows(row_pair, height)
        for group in range(groups):
            for y in range(first, last + 1):
                beats.append(frame[y][32 * group:32 * group + 32])

    # every column offset with both row parities, spread over the row pairs
    combinations = [(offset, parity) for offset in range(32) for parity in (0, 1)]
    generator.shuffle(combinations)
    while len(combinations) < per_row_pair * row_pairs:
        combinations.append((generator.randrange(32), generator.randrange(2)))

    last_column = 16 * width - strip
    commands = []
    for row_pair in range(row_pairs):
        first, last = group_rows(row_pair, height)
        base = (row_pair * groups) % SLOTS
        usable = range(0, 8) if row_pair < release_pair else range(4, 12)
        for number in range(per_row_pair):
            offset, parity = combinations.pop(0)
            x = generator.choice([column for column in range(offset, last_column + 1, 32)])
            y = generator.choice([row for row in range(first, last - 16) if row % 2 == parity])
            block = generator.choice(usable)

            # an all-255 block over the zero patch, and a block copied from the frame
            if row_pair == bright_pair and number == 0:
                block = BRIGHT_BLOCK
                x = generator.choice(range(ZERO_COLUMNS[0], ZERO_COLUMNS[-1] - strip + 2))
                y = generator.choice(range(zero_rows[0], zero_rows[-1] - 16))
                combinations.insert(0, (offset, parity))
            if row_pair == copied_pair and number == 1:
                block = COPIED_BLOCK
                x = copy_left - half
                y = copy_top - 2
                combinations.insert(0, (offset, parity))

            # the last command of a row pair waits until every slot is full, so that
            # a unit which starts a group or block without a free slot is caught
            needed_groups = groups * (row_pair + 1)
            needed_blocks = block + 1
            if number == per_row_pair - 1:
                needed_groups = min(groups * row_pairs, SLOTS + groups * row_pair)
                needed_blocks = max(needed_blocks, BLOCK_SLOTS if row_pair < release_pair else BLOCKS)

            sads = [sad(frame, blocks[block], x + half + dx, y + 1 + dy) for dx, dy in table]
            commands.append({
                "gap": 9 if number == 0 else generator.choice(GAPS),
                "groups": needed_groups,
                "blocks": needed_blocks,
                "release": groups if number == 0 and row_pair > 0 else 0,
                "block_release": 4 if number == 0 and row_pair == release_pair else 0,
                "x": x,
                "y": y,
                "base": base,
                "block": block % BLOCK_SLOTS,
                "sads": sads,
            })

    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "sizes.hex", "w") as out:
        out.write("// frame width, frame height, frame blocks, beats, current rows, commands\n")
        out.write(" ".join(f"{value:04x}" for value in (width, height, BLOCKS, len(beats), 16 * BLOCKS, len(commands))) + "\n")
    with open(folder / "reference.hex", "w") as out:
        out.write("// one beat a line, pixel 0 in the low byte\n")
        for beat in beats:
            out.write("".join(f"{pixel:02x}" for pixel in reversed(beat)) + "\n")
    with open(folder / "current.hex", "w") as out:
        out.write("// one block row a line, pixel 0 in the low byte\n")
        for block in blocks:
            for row in block:
                out.write("".join(f"{pixel:02x}" for pixel in reversed(row)) + "\n")
    with open(folder / "commands.hex", "w") as out:
        out.write("// gap, groups written, blocks written, group release, block release, x, y, base, block slot, SAD of each position\n")
        for command in commands:
            fields = [command[name] for name in ("gap", "groups", "blocks", "release", "block_release", "x", "y", "base", "block")]
            out.write(" ".join(f"{value:04x}" for value in fields + command["sads"]) + "\n")
    return len(commands)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--positions", type=int, nargs="+", default=[5, 9, 11, 15])
    parser.add_argument("--output", type=pathlib.Path, default=pathlib.Path(__file__).parent / "cases")
    arguments = parser.parse_args()
    for count in arguments.positions:
        folder = arguments.output / f"pixel_P{count}"
        written = build(count, folder)
        print(f"{folder}: {written} commands")


if __name__ == "__main__":
    main()
