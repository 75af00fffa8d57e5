#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import shiojiri_me_model as model  # noqa: E402

ENABLE = 0x1
EARLY_STOP = 0x2


@dataclass
class FrameSpec:
    writes: tuple
    reference: np.ndarray
    current: np.ndarray
    colocated: dict

    @property
    def config(self):
        return model.Config.from_writes(*self.writes)

    def run(self, positions):
        return model.run_frame(positions, model.Frame(self.config, self.reference, self.current, self.colocated))


def positions_from_rtl():
    top = ROOT / "rtl" / "shiojiri_me.sv"
    if top.exists():
        found = re.search(r"parameter\s+int\s+POSITIONS\s*=\s*(\d+)", top.read_text())
        if found:
            return int(found.group(1))
    return 9


def frame_size(width, height):
    return (height << 16) | width


# content

def box_blur(picture, radius):
    size = 2 * radius + 1
    for axis in (0, 1):
        pad = [(0, 0), (0, 0)]
        pad[axis] = (radius + 1, radius)
        sums = np.cumsum(np.pad(picture, pad, mode="edge"), axis=axis)
        if axis == 0:
            picture = (sums[size:] - sums[:-size]) / size
        else:
            picture = (sums[:, size:] - sums[:, :-size]) / size
    return picture


def texture(rng, height, width, radius=3, noise=6):
    field = rng.random((height, width))
    for _ in range(2):
        field = box_blur(field, radius)
    field = (field - field.min()) / max(field.max() - field.min(), 1e-9)
    field = 24 + 208 * field + rng.integers(-noise, noise + 1, field.shape)
    return np.clip(np.rint(field), 0, 255).astype(np.uint8)


def padded_width(width):
    return 32 * model.group_count(width)


def reference_picture(rng, width, height, **options):
    # the unused half of an odd width's last group carries noise, which the engine must ignore
    picture = texture(rng, 16 * height, padded_width(width), **options)
    if width % 2:
        picture[:, 16 * width:] = rng.integers(0, 256, (16 * height, 16), dtype=np.uint8)
    return picture


def place_block(current, reference, row, column, vector, rng=None, noise=0):
    x = 16 * column + vector[0]
    y = 16 * row + vector[1]
    block = reference[y:y + 16, x:x + 16].astype(np.int32)
    if noise:
        block = block + rng.integers(-noise, noise + 1, block.shape)
    current[16 * row:16 * row + 16, 16 * column:16 * column + 16] = np.clip(block, 0, 255)


def result_of(results, row, column):
    return next(result for result in results if (result.row, result.column) == (row, column))


def set_block_cost(frame, positions, row, column, wanted):
    # the block becomes an exact copy of the reference at the vector that it finds, plus a known SAD
    found = result_of(frame.run(positions), row, column)
    place_block(frame.current, frame.reference, row, column, found.vector)
    rate = result_of(frame.run(positions), row, column).cost
    extra = wanted - rate
    if not 0 <= extra <= 1024:
        raise SystemExit(f"block ({row}, {column}) cannot reach cost {wanted} from {rate}")
    block = frame.current[16 * row:16 * row + 16, 16 * column:16 * column + 16]
    steps = np.full(256, extra // 256)
    steps[:extra % 256] += 1
    signs = np.where(block.reshape(-1) < 128, 1, -1)
    block[:] = (block.reshape(-1).astype(np.int32) + signs * steps).reshape(16, 16)
    result = result_of(frame.run(positions), row, column)
    if result.cost != wanted or result.vector != found.vector:
        raise SystemExit(f"block ({row}, {column}) gives cost {result.cost} at {result.vector}, not {wanted}")
    return result


def clamp_legal(vector, width, height, row, column):
    (x_low, x_high), (y_low, y_high) = model.legal_range(width, height, row, column)
    return (min(max(vector[0], x_low), x_high), min(max(vector[1], y_low), y_high))


def quarter(value, rng, spread=2):
    return int(np.clip(4 * value + int(rng.integers(-spread, spread + 1)), -32768, 32767))


def moving_frame(rng, writes, motion, jitter, block_noise, colocated_spread=6, **texture_options):
    config = model.Config.from_writes(*writes)
    width, height = config.width, config.height
    reference = reference_picture(rng, width, height, **texture_options)
    current = np.zeros((16 * height, 16 * width), dtype=np.uint8)
    colocated = {}
    for row, column in model.processing_order(width, height):
        wanted = (motion[0] + int(rng.integers(-jitter, jitter + 1)),
                  motion[1] + int(rng.integers(-jitter, jitter + 1)))
        truth = clamp_legal(wanted, width, height, row, column)
        place_block(current, reference, row, column, truth, rng, int(rng.integers(0, block_noise + 1)))
        previous = (truth[0] + int(rng.integers(-2, 3)), truth[1] + int(rng.integers(-1, 2)))
        colocated[(row, column)] = tuple(quarter(value, rng, colocated_spread) for value in truth + previous)
    return FrameSpec(writes, reference, current, colocated)


# cases

def ramp_frame(rng, positions, width, height):
    writes = (frame_size(width, height), 0, 12, 0, 16, ENABLE)
    config = model.Config.from_writes(*writes)
    h = model.half_width(positions)

    # a horizontal ramp makes the cost 256 * |dx - true dx| for every dy, so each refinement
    # cluster gains one step toward a true vector that lies beyond the cluster limit's reach
    reference = np.tile((np.arange(16 * width) % 256).astype(np.uint8), (16 * height, 1))
    current = np.zeros((16 * height, 16 * width), dtype=np.uint8)
    colocated = {}
    final = {}
    for row, column in model.processing_order(width, height):
        (x_low, x_high), (y_low, y_high) = model.legal_range(width, height, row, column)
        raw = model.predictors(final, width, height, row, column, (0, 0, 0, 0))
        centers = [model.clip_center(raw[index], width, height, row, column, h)[0]
                   for index in (0, 1, 2, 3, 6) if raw[index] is not None]
        distance = {x: min(abs(x - center) for center in centers) for x in range(x_low, x_high + 1)}
        farthest = max(distance.values())

        def search(truth_x):
            far_x = x_low if truth_x - x_low > x_high - truth_x else x_high
            first = (quarter(far_x, rng, 1), quarter(int(rng.integers(y_low, y_high + 1)), rng, 1))
            second = (quarter(far_x, rng, 1), quarter(int(rng.integers(y_low, y_high + 1)), rng, 1))
            colocated[(row, column)] = first + second
            place_block(current, reference, row, column, (truth_x, 0))
            pixels = current[16 * row:16 * row + 16, 16 * column:16 * column + 16]
            return model.search_block(positions, config, reference, final, row, column, pixels,
                                      colocated[(row, column)])

        # Past 256 pixels the ramp wraps, and a wrap inside the path to the true vector can end the
        # refinement early. Such a block takes the next farthest vector that keeps all 12 clusters.
        result = search(int(rng.choice([x for x, value in distance.items() if value == farthest])))
        if result.clusters != 12:
            for truth_x in sorted(distance, key=lambda x: (-distance[x], x)):
                result = search(truth_x)
                if result.clusters == 12:
                    break
        final[(row, column)] = (result.vector, result.cost)

    frame = FrameSpec(writes, reference, current, colocated)
    short = [(result.row, result.column, result.clusters) for result in frame.run(positions)
             if result.clusters != 12]
    if short:
        raise SystemExit(f"{width} x {height} ramp: blocks below the 12-cluster limit at POSITIONS {positions}: {short}")
    return frame


def case_workload(rng, positions):
    return [ramp_frame(rng, positions, 12, 6)]


def case_full_width(rng, positions):
    return [ramp_frame(rng, positions, 480, 3)]


def case_long_run(rng, positions):
    return [ramp_frame(rng, positions, 480, 35)]


def case_natural(rng, positions):
    writes = (frame_size(10, 6), 4, 12, 300, 14, ENABLE | EARLY_STOP)
    frames = [moving_frame(rng, writes, (int(rng.integers(-24, 25)), int(rng.integers(-10, 11))), 2, 4)
              for _ in range(2)]

    # Block (2, 4) ends one below the threshold that its top neighbor's cost sets. That cost (0x1F0) has its low
    # bits set, so a bit lost on the way through the above-row store moves the threshold. The neighbors are set
    # in processing order, because each cost moves the thresholds of later blocks.
    frame = frames[0]
    set_block_cost(frame, positions, 1, 4, 0x1F0)
    set_block_cost(frame, positions, 1, 5, 600)
    set_block_cost(frame, positions, 2, 3, 600)
    edge = frame.config.stop_scale * 0x1F0 // 16 - 1
    result = set_block_cost(frame, positions, 2, 4, edge)
    if not result.early or result.threshold != edge + 1:
        raise SystemExit(f"natural: block (2, 4) does not stop one below its threshold: {result}")
    return frames


def case_edges(rng, positions):
    width, height = 6, 4
    writes = (frame_size(width, height), 2, 12, 0, 16, ENABLE)
    frames = []

    still = moving_frame(rng, writes, (0, 0), 0, 0, colocated_spread=3)
    frames.append(still)

    # colocated vectors at the 16-bit limits also check rounding and the accelerated predictor's clip
    for corner, pair in (("low", (-32768, -32768, 32767, 32767)), ("high", (32767, 32767, -32768, -32768))):
        reference = reference_picture(rng, width, height)
        current = np.zeros((16 * height, 16 * width), dtype=np.uint8)
        colocated = {}
        for row, column in model.processing_order(width, height):
            (x_low, x_high), (y_low, y_high) = model.legal_range(width, height, row, column)
            truth = (x_low, y_low) if corner == "low" else (x_high, y_high)
            place_block(current, reference, row, column, truth, rng, 2)
            colocated[(row, column)] = pair
        frames.append(FrameSpec(writes, reference, current, colocated))
    return frames


def case_small(rng, positions):
    exact = (frame_size(4, 2), 6, 12, 0, 16, ENABLE)
    clamped = (frame_size(1, 1), 6, 0, 400, 16, ENABLE | EARLY_STOP)

    # at the least width the top-right neighbor of an upper block is the lower block of the step before
    tall = (frame_size(4, 4), 6, 12, 0, 16, ENABLE)
    return [moving_frame(rng, exact, (5, 3), 3, 3),
            moving_frame(rng, clamped, (-6, -2), 3, 3),
            moving_frame(rng, tall, (-4, 6), 3, 3)]


def case_odd_rows(rng, positions):
    writes = (frame_size(7, 5), 6, 10, 250, 12, ENABLE | EARLY_STOP)
    return [moving_frame(rng, writes, (-9, 5), 3, 3)]


def case_reset(rng, positions):
    writes = (frame_size(6, 4), 4, 12, 0, 16, ENABLE)
    return [moving_frame(rng, writes, (7, -4), 2, 3), moving_frame(rng, writes, (-12, 6), 2, 3)]


def case_config(rng, positions):
    first = (frame_size(5, 3), 24, 4, 500, 24, ENABLE | EARLY_STOP)
    second = (frame_size(8, 4), 0, 15, 0x3FFFF, 31, ENABLE)
    return [moving_frame(rng, first, (3, -2), 2, 4), moving_frame(rng, second, (-15, 9), 3, 3)]


def case_wide(rng, positions):
    writes = (frame_size(10, 6), 2, 12, 0, 16, ENABLE)
    return [moving_frame(rng, writes, (-30, 10), 3, 3)]


def case_saturate(rng, positions):
    width, height = 8, 4
    heavy = moving_frame(rng, (frame_size(width, height), 0xFFFF, 12, 0, 16, ENABLE), (11, -6), 3, 3)
    partial = moving_frame(rng, (frame_size(width, height), 0x2400, 12, 0, 16, ENABLE), (-20, 8), 2, 3)

    # colocated vectors 50 pixels away from the motion put whole clusters past the saturation point
    for block, (x, y, _, _) in partial.colocated.items():
        far = (x - 200 if x >= 0 else x + 200, y - 100 if y >= 0 else y + 100)
        partial.colocated[block] = far + far

    # a flat picture gives every position the same cost, so candidate order and raster order pick the result
    writes = (frame_size(width, height), 0, 12, 0, 16, ENABLE)
    reference = np.full((16 * height, padded_width(width)), 90, dtype=np.uint8)
    current = np.full((16 * height, 16 * width), 130, dtype=np.uint8)
    colocated = {block: tuple(int(value) for value in rng.integers(-160, 161, 4))
                 for block in model.processing_order(width, height)}
    flat = FrameSpec(writes, reference, current, colocated)

    # The same picture at LAMBDA 1 with 32 brighter pixels a block gives every position a SAD of 10272, so the rate
    # term alone separates positions, and clusters often tie with the running best at a cost with low bits set.
    writes = (frame_size(width, height), 1, 12, 0, 16, ENABLE)
    current = current.copy()
    for row, column in model.processing_order(width, height):
        block = current[16 * row:16 * row + 16, 16 * column:16 * column + 16]
        block[:2] = 131
    colocated = {block: tuple(int(value) for value in rng.integers(-160, 161, 4))
                 for block in model.processing_order(width, height)}
    gentle = FrameSpec(writes, reference, current, colocated)

    for frame in (heavy, partial):
        ties = sum(cluster.saturated_tie for result in frame.run(positions) for cluster in result.trace)
        if not ties:
            raise SystemExit(f"saturate: no cluster tied at {model.COST_MAX} at POSITIONS {positions}")
    return [heavy, partial, flat, gentle]


def scattered_frame(rng, positions, writes, marks=0, **texture_options):
    # every block has a vector of its own and co-located vectors that point at it, so neighbors rarely merge
    config = model.Config.from_writes(*writes)
    width, height = config.width, config.height
    h = model.half_width(positions)
    reference = reference_picture(rng, width, height, **texture_options)
    current = np.zeros((16 * height, 16 * width), dtype=np.uint8)
    colocated = {}
    final = {}
    marked = []
    for row, column in model.processing_order(width, height):
        (x_low, x_high), (y_low, y_high) = model.legal_range(width, height, row, column)
        truth = (int(rng.integers(x_low, x_high + 1)), int(rng.integers(y_low, y_high + 1)))
        pointer = tuple(4 * value for value in truth + truth)

        # a marked block lies at (0, 0), away from its four neighbor predictors and its co-located vector
        if len(marked) < marks and row > 0 and 0 < column < width - 1:
            raw = model.predictors(final, width, height, row, column, pointer)
            centers = {model.clip_center(vector, width, height, row, column, h) for vector in raw[:5]}
            clear = all(abs(x) > h + 1 or abs(y) > 2 for x, y in centers)
            apart = all(abs(row - other[0]) + abs(column - other[1]) > 1
                        and (row - 1, column + 1) != other for other in marked)
            if len(centers) == 5 and clear and apart:
                marked.append((row, column))
                truth = (0, 0)

        place_block(current, reference, row, column, truth)
        colocated[(row, column)] = pointer
        pixels = current[16 * row:16 * row + 16, 16 * column:16 * column + 16]
        result = model.search_block(positions, config, reference, final, row, column, pixels, pointer)
        final[(row, column)] = (result.vector, result.cost)
    return FrameSpec(writes, reference, current, colocated), marked


def case_votes(rng, positions):
    # In a marked block the two co-located predictors agree on a far vector and lead with two votes, the four
    # neighbor predictors follow with one vote each, and the zero predictor comes sixth. The block lies at (0, 0) in
    # a rough picture, so only the sixth candidate's cluster finds it.
    writes = (frame_size(8, 4), 2, 12, 0, 16, ENABLE)
    frame, marked = scattered_frame(rng, positions, writes, marks=4, radius=1, noise=40)
    h = model.half_width(positions)
    for result in frame.run(positions):
        if (result.row, result.column) not in marked:
            continue
        order = [candidate.predictors for candidate in result.candidates]
        sixth = result.trace[5] if len(result.trace) > 5 else None
        found = sixth and sixth.replaced and sixth.winner == (0, 0) and result.vector == (0, 0)
        if order != [[4, 5], [0], [1], [2], [3], [6]] or not found:
            raise SystemExit(f"votes: block ({result.row}, {result.column}) has candidates {order} and result {result}")
    if len(marked) < 4:
        raise SystemExit(f"votes: only {len(marked)} blocks could be marked")
    return [frame]


def case_stripes(rng, positions):
    # The picture is constant along (-1, 2), so every shift (d, -2d) of a block matches it exactly. A cluster
    # centered one row below the true vector then finds two exact matches, at (0, -1) and at (-1, 1), and at
    # LAMBDA 0 their costs tie and the earlier in raster order must win.
    width, height = 6, 4
    writes = (frame_size(width, height), 0, 12, 0, 16, ENABLE)
    h = model.half_width(positions)
    line = rng.integers(0, 256, 2 * padded_width(width) + 16 * height).astype(np.uint8)
    columns, rows = np.meshgrid(np.arange(padded_width(width)), np.arange(16 * height))
    reference = line[2 * columns + rows]
    current = np.zeros((16 * height, 16 * width), dtype=np.uint8)
    colocated = {}
    for row, column in model.processing_order(width, height):
        (x_low, x_high), (y_low, y_high) = model.legal_range(width, height, row, column)
        truth = (int(rng.integers(x_low + h, x_high - h + 1)), int(rng.integers(y_low + 1, y_high - 1)))
        place_block(current, reference, row, column, truth)
        colocated[(row, column)] = tuple(4 * value for value in (truth[0], truth[1] + 1) * 2)
    frame = FrameSpec(writes, reference, current, colocated)

    ties = 0
    config = frame.config
    for result in frame.run(positions):
        pixels = current[16 * result.row:16 * result.row + 16, 16 * result.column:16 * result.column + 16]
        for cluster in result.trace:
            costs = {}
            for dx, dy in ((0, -1), (-1, 1)):
                vector = (cluster.center[0] + dx, cluster.center[1] + dy)
                sad = model.block_sad(reference, pixels.astype(np.int32), 16 * result.column + vector[0], 16 * result.row + vector[1])
                costs[(dx, dy)] = model.cost(sad, config.lambda_, vector, result.median)
            if cluster.replaced and costs[(0, -1)] == costs[(-1, 1)] == cluster.cost:
                ties += 1
    if ties < 8:
        raise SystemExit(f"stripes: only {ties} clusters tie at (0, -1) and (-1, 1)")
    return [frame]


def case_phantom(rng, positions):
    # block (0, 0) is noise that nothing in the reference matches well, and every other block an exact copy
    writes = (frame_size(6, 4), 0, 12, 0, 16, ENABLE)
    frame, _ = scattered_frame(rng, positions, writes, radius=1, noise=40)
    frame.current[:16, :16] = rng.integers(0, 256, (16, 16))
    results = {(result.row, result.column): result for result in frame.run(positions)}
    exact = [block for block in ((0, 1), (0, 2), (1, 0)) if results[block].cost != 0]
    if results[(0, 0)].cost < 10000 or exact:
        raise SystemExit(f"phantom: block (0, 0) costs {results[(0, 0)].cost}, and {exact} are no exact copies")
    return [frame]


def case_large(rng, positions):
    # The first 600 blocks of a 480 x 35 frame, which the bench abandons with a core reset. Blocks of rows 0 and 1
    # have the same search range at every height from 4 rows on, and the groups of row pair 0 the same rows, so a
    # 480 x 4 frame gives their results.
    frame = ramp_frame(rng, positions, 480, 4)
    order = model.processing_order(480, 35)[:600]
    if order != model.processing_order(480, 4)[:600] \
            or any(model.legal_range(480, 4, *block) != model.legal_range(480, 35, *block) for block in order):
        raise SystemExit("large: the first blocks differ between the two heights")
    return [frame]


def case_slots(rng, positions):
    writes = (frame_size(10, 4), 3, 12, 0, 16, ENABLE)
    return [scattered_frame(rng, positions, writes, radius=1, noise=30)[0] for _ in range(2)]


CASES = {
    "workload": (case_workload, 101),
    "natural": (case_natural, 202),
    "edges": (case_edges, 303),
    "small": (case_small, 404),
    "odd_rows": (case_odd_rows, 505),
    "reset": (case_reset, 606),
    "config": (case_config, 707),
    "wide": (case_wide, 808),
    "saturate": (case_saturate, 909),
    "votes": (case_votes, 1010),
    "stripes": (case_stripes, 1414),
    "slots": (case_slots, 1111),
    "phantom": (case_phantom, 1515),
    "large": (case_large, 1616),
    "full_width": (case_full_width, 1212),
}

# listed only in part: frame height, blocks and groups of row pair 0
PARTIAL_CASES = {
    "large": (35, 600, 160),
}

# too large to keep, so written at run time by the long run
LARGE_CASES = {
    "long_run": (case_long_run, 1313),
}


# files

KEPT = ROOT / "tests" / "cases"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_partial_case(directory, positions, frame, height, blocks, groups):
    directory.mkdir(parents=True, exist_ok=True)
    config = frame.config
    width = config.width
    results = frame.run(positions)[:blocks]
    beats = model.reference_beats(frame.reference, width, config.height)[:64 * groups]
    current = model.current_beats(frame.current, width, config.height)[:16 * blocks]
    colocated = model.colocated_words(frame.colocated, width, config.height)[:blocks]
    writes = (frame_size(width, height),) + tuple(frame.writes[1:])
    write_lines(directory / "config.hex", [f"{word:08x}" for word in [positions, 1, *writes, len(beats), len(results)]])
    write_lines(directory / "ref.hex", [f"{last:x}{data:064x}" for last, data in beats])
    write_lines(directory / "cur.hex", [f"{last:x}{data:032x}" for last, data in current])
    write_lines(directory / "col.hex", [f"{word:016x}" for word in colocated])
    write_lines(directory / "res.hex", [f"{model.result_word(result, False):016x}" for result in results])
    return {"frames": 1, "blocks": len(results), "beats": len(beats), "clusters": [result.clusters for result in results],
            "early": sum(result.early for result in results), "ties": 0}


def write_case(directory, positions, frames):
    directory.mkdir(parents=True, exist_ok=True)
    config_words = [positions, len(frames)]
    reference_lines, current_lines, colocated_lines, result_lines = [], [], [], []
    summary = {"frames": len(frames), "blocks": 0, "beats": 0, "clusters": [], "early": 0, "ties": 0}

    for frame in frames:
        config = frame.config
        width, height = config.width, config.height
        results = frame.run(positions)
        beats = model.reference_beats(frame.reference, width, height)
        current = model.current_beats(frame.current, width, height)
        colocated = model.colocated_words(frame.colocated, width, height)
        words = model.result_words(results)
        assert [(result.row, result.column) for result in results] == model.processing_order(width, height)

        config_words += list(frame.writes) + [len(beats), len(results)]
        reference_lines += [f"{last:x}{data:064x}" for last, data in beats]
        current_lines += [f"{last:x}{data:032x}" for last, data in current]
        colocated_lines += [f"{word:016x}" for word in colocated]
        result_lines += [f"{word:016x}" for word in words]

        summary["blocks"] += len(results)
        summary["beats"] += len(beats)
        summary["clusters"] += [result.clusters for result in results]
        summary["early"] += sum(result.early for result in results)
        summary["ties"] += sum(cluster.saturated_tie for result in results for cluster in result.trace)

    write_lines(directory / "config.hex", [f"{word:08x}" for word in config_words])
    write_lines(directory / "ref.hex", reference_lines)
    write_lines(directory / "cur.hex", current_lines)
    write_lines(directory / "col.hex", colocated_lines)
    write_lines(directory / "res.hex", result_lines)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--positions", type=int, default=None)
    parser.add_argument("--output", type=pathlib.Path, default=KEPT)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    known = {**CASES, **LARGE_CASES}
    unknown = set(arguments.cases) - set(known)
    if unknown:
        parser.error(f"unknown cases: {', '.join(sorted(unknown))}")
    positions = arguments.positions or positions_from_rtl()
    if not 5 <= positions <= 15:
        parser.error(f"POSITIONS {positions} outside 5 to 15")

    arguments.output.mkdir(parents=True, exist_ok=True)
    if arguments.output.resolve() == KEPT.resolve():
        names = ", ".join(list(CASES)[:-1]) + " and " + list(CASES)[-1]
        (arguments.output / "GENERATED").write_text(
            f"The folders {names} are written by tests/generate_cases.py from seeded synthetic content.\n")
    for name in arguments.cases or CASES:
        builder, seed = known[name]
        frames = builder(np.random.default_rng(seed), positions)
        if name in PARTIAL_CASES:
            summary = write_partial_case(arguments.output / name, positions, frames[0], *PARTIAL_CASES[name])
        else:
            summary = write_case(arguments.output / name, positions, frames)
        clusters = summary["clusters"]
        print(f"{name:10s} P={positions} frames {summary['frames']} blocks {summary['blocks']:3d} "
              f"beats {summary['beats']:5d} clusters min {min(clusters)} mean {np.mean(clusters):.2f} "
              f"max {max(clusters)} early {summary['early']} saturated ties {summary['ties']}")


if __name__ == "__main__":
    main()
