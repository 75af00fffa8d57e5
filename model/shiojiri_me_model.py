from dataclasses import dataclass, field

import numpy as np

RANGE_X = 64
RANGE_Y = 32
COST_MAX = (1 << 18) - 1
CLUSTER_LIMIT_MAX = 12
SLOTS = 8


def half_width(positions):
    return 2 if positions > 9 else 1


def position_table(positions):
    if not 5 <= positions <= 15:
        raise ValueError(f"POSITIONS {positions} outside 5 to 15")
    h = half_width(positions)
    band = [(dx, dy) for dy in (-1, 0, 1) for dx in range(-h, h + 1)]
    band.sort(key=lambda offset: offset[0] * offset[0] + offset[1] * offset[1])
    return band[:positions]


# rate term

def exp_golomb1_length(n):
    k = 0
    while (1 << (k + 2)) - 2 <= n:
        k += 1
    return 2 * k + 2


def component_bits(d):
    if d == 0:
        return 1
    return 3 + exp_golomb1_length(4 * abs(d) - 2)


def bits(difference):
    return component_bits(difference[0]) + component_bits(difference[1])


def cost(sad, lambda_, vector, median):
    rate = lambda_ * bits((vector[0] - median[0], vector[1] - median[1]))
    return min(COST_MAX, sad + rate)


# registers

CONTROL = 0x000
FRAME_SIZE = 0x004
LAMBDA = 0x008
CLUSTER_LIMIT = 0x00C
STOP_MIN = 0x010
STOP_SCALE = 0x014
STATUS = 0x018

REGISTER_RESET = {
    CONTROL: 0,
    FRAME_SIZE: (270 << 16) | 480,
    LAMBDA: 16,
    CLUSTER_LIMIT: 12,
    STOP_MIN: 0,
    STOP_SCALE: 16,
}


class RegisterFile:
    def __init__(self):
        self.values = dict(REGISTER_RESET)

    # clamps act on the stored field, so a CLUSTER_LIMIT write of 0x10 keeps 1
    # and a FRAME_SIZE width of 0x200 keeps 4
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.values[address] = data & 0x3
        elif address == FRAME_SIZE:
            width = max(4, data & 0x1FF)
            height = max(2, (data >> 16) & 0x1FF)
            self.values[address] = (height << 16) | width
        elif address == LAMBDA:
            self.values[address] = data & 0xFFFF
        elif address == CLUSTER_LIMIT:
            self.values[address] = min(CLUSTER_LIMIT_MAX, max(1, data & 0xF))
        elif address == STOP_MIN:
            self.values[address] = data & 0x3FFFF
        elif address == STOP_SCALE:
            self.values[address] = data & 0x1F

    def read(self, address):
        if address == STATUS:
            raise ValueError("STATUS depends on the engine's state")
        return self.values.get(address, 0)

    def config(self):
        return Config(
            width=self.values[FRAME_SIZE] & 0x1FF,
            height=(self.values[FRAME_SIZE] >> 16) & 0x1FF,
            lambda_=self.values[LAMBDA],
            cluster_limit=self.values[CLUSTER_LIMIT],
            stop_min=self.values[STOP_MIN],
            stop_scale=self.values[STOP_SCALE],
            early_stop=bool(self.values[CONTROL] & 0x2),
            enable=bool(self.values[CONTROL] & 0x1),
        )


@dataclass
class Config:
    width: int
    height: int
    lambda_: int
    cluster_limit: int
    stop_min: int
    stop_scale: int
    early_stop: bool
    enable: bool = True

    @classmethod
    def from_writes(cls, frame_size, lambda_, cluster_limit, stop_min, stop_scale, control):
        registers = RegisterFile()
        registers.write(FRAME_SIZE, frame_size)
        registers.write(LAMBDA, lambda_)
        registers.write(CLUSTER_LIMIT, cluster_limit)
        registers.write(STOP_MIN, stop_min)
        registers.write(STOP_SCALE, stop_scale)
        registers.write(CONTROL, control)
        return registers.config()


# frame and step order

def row_pairs(height):
    return (height + 1) // 2


def group_count(width):
    return (width + 1) // 2


def steps(width, height):
    blocks = row_pairs(height) * width
    order = []
    for step in range(blocks + 2):
        upper = None
        if step < blocks:
            pair, column = divmod(step, width)
            upper = (2 * pair, column)
        lower = None
        if 0 <= step - 2 < blocks:
            pair, column = divmod(step - 2, width)
            if 2 * pair + 1 < height:
                lower = (2 * pair + 1, column)
        if upper or lower:
            order.append((step, upper, lower))
    return order


def processing_order(width, height):
    order = []
    for _, upper, lower in steps(width, height):
        order.extend(block for block in (upper, lower) if block)
    return order


# search range and clipping

def legal_range(width, height, row, column):
    x0 = 16 * column
    y0 = 16 * row
    x_range = (max(-RANGE_X, -x0), min(RANGE_X - 1, 16 * width - 16 - x0))
    y_range = (max(-RANGE_Y, -y0), min(RANGE_Y - 1, 16 * height - 16 - y0))
    return x_range, y_range


def clip_center(vector, width, height, row, column, h):
    (x_low, x_high), (y_low, y_high) = legal_range(width, height, row, column)
    x = min(max(vector[0], x_low + h), x_high - h)
    y = min(max(vector[1], y_low + 1), y_high - 1)
    return (x, y)


# candidates

def round_colocated(q):
    return (q + 2) // 4


def median3(a, b, c):
    return sorted((a, b, c))[1]


@dataclass
class Candidate:
    center: tuple
    votes: int
    predictors: list


def predictors(final, width, height, row, column, colocated):
    left = final.get((row, column - 1)) if column > 0 else None
    top = final.get((row - 1, column)) if row > 0 else None
    top_right = final.get((row - 1, column + 1)) if row > 0 and column < width - 1 else None
    present = [neighbor[0] if neighbor else None for neighbor in (left, top, top_right)]
    taken = [vector if vector else (0, 0) for vector in present]
    median = (median3(*(v[0] for v in taken)), median3(*(v[1] for v in taken)))
    first_x, first_y, second_x, second_y = colocated
    first = (round_colocated(first_x), round_colocated(first_y))
    second = (round_colocated(second_x), round_colocated(second_y))
    accelerated = (2 * first[0] - second[0], 2 * first[1] - second[1])
    return present + [median, first, accelerated, (0, 0)]


def candidates(raw, width, height, row, column, h):
    merged = {}
    for index, vector in enumerate(raw):
        if vector is None:
            continue
        center = clip_center(vector, width, height, row, column, h)
        if center not in merged:
            merged[center] = Candidate(center, 0, [])
        merged[center].votes += 1
        merged[center].predictors.append(index)
    return sorted(merged.values(), key=lambda item: (-item.votes, item.predictors[0]))


# block search

@dataclass
class Cluster:
    center: tuple
    refinement: bool
    winner: tuple
    cost: int
    replaced: bool
    saturated_tie: bool


@dataclass
class BlockResult:
    row: int
    column: int
    vector: tuple
    cost: int
    clusters: int
    early: bool
    median: tuple
    threshold: int
    candidates: list
    trace: list = field(default_factory=list)


def block_sad(reference, current, x, y):
    window = reference[y:y + 16, x:x + 16].astype(np.int32)
    return int(np.abs(window - current).sum())


def threshold(config, final, width, row, column):
    neighbors = []
    if column > 0:
        neighbors.append(final[(row, column - 1)][1])
    if row > 0:
        neighbors.append(final[(row - 1, column)][1])
        if column < width - 1:
            neighbors.append(final[(row - 1, column + 1)][1])
    if not neighbors:
        return config.stop_min
    return max(config.stop_min, min(neighbors) * config.stop_scale // 16)


def search_block(positions, config, reference, final, row, column, current, colocated, reader=None):
    h = half_width(positions)
    offsets = position_table(positions)
    width, height = config.width, config.height
    (x_low, x_high), (y_low, y_high) = legal_range(width, height, row, column)
    x0 = 16 * column
    y0 = 16 * row
    current = np.asarray(current, dtype=np.int32)

    raw = predictors(final, width, height, row, column, colocated)
    median = raw[3]
    ordered = candidates(raw, width, height, row, column, h)
    stop_at = threshold(config, final, width, row, column)

    sads = {}
    best = None
    best_cost = None
    early = False
    trace = []
    while len(trace) < config.cluster_limit:
        refinement = len(trace) >= len(ordered)
        if refinement:
            center = clip_center(best, width, height, row, column, h)
        else:
            center = ordered[len(trace)].center
        if reader:
            reader(row, column, center)

        scored = []
        for dx, dy in offsets:
            vector = (center[0] + dx, center[1] + dy)
            assert x_low <= vector[0] <= x_high and y_low <= vector[1] <= y_high, (row, column, vector)
            if vector not in sads:
                sads[vector] = block_sad(reference, current, x0 + vector[0], y0 + vector[1])
            scored.append((cost(sads[vector], config.lambda_, vector, median), dy, dx, vector))
        scored.sort()
        winner_cost, _, _, winner = scored[0]
        saturated_tie = winner_cost == COST_MAX and scored[1][0] == COST_MAX

        replaced = best is None or winner_cost < best_cost
        if replaced:
            best = winner
            best_cost = winner_cost
        trace.append(Cluster(center, refinement, winner, winner_cost, replaced, saturated_tie))

        # the threshold is tested before the cluster limit, so a block that falls below it
        # on its last allowed cluster reports early
        if config.early_stop and best_cost < stop_at:
            early = True
            break
        if refinement and not replaced:
            break

    return BlockResult(row, column, best, best_cost, len(trace), early, median, stop_at, ordered, trace)


# window ring

class WindowRing:
    def __init__(self, width, height, h):
        self.width = width
        self.height = height
        self.h = h
        self.groups = group_count(width)
        self.total = row_pairs(height) * self.groups
        self.written = 0
        self.released = 0
        self.banks = {}

    def group_rows(self, pair):
        return max(0, 32 * pair - 32), min(16 * self.height - 1, 32 * pair + 63)

    def slot(self, group):
        return group % SLOTS

    def address(self, group, frame_row):
        slot = self.slot(group)
        return (frame_row % 2, slot % 2, 64 * (slot // 2) + (frame_row // 2) % 64)

    def fill(self):
        while self.written < min(self.total, self.released + SLOTS):
            group = self.written
            pair = group // self.groups
            first, last = self.group_rows(pair)
            for frame_row in range(first, last + 1):
                self.banks[self.address(group, frame_row)] = (group, frame_row)
            self.written += 1

    def readable_groups(self, row, column):
        (x_low, x_high), _ = legal_range(self.width, self.height, row, column)
        base = (row // 2) * self.groups
        return base + (16 * column + x_low) // 32, base + (16 * column + x_high + 15) // 32

    def start_step(self, blocks):
        self.fill()
        for row, column in blocks:
            low, high = self.readable_groups(row, column)
            assert low >= self.released, f"block ({row}, {column}) needs released group {low}"
            assert high < self.written, \
                f"block ({row}, {column}) waits for group {high} with {self.released} released: deadlock"

    def read(self, row, column, center):
        pair = row // 2
        x_first = 16 * column + center[0] - self.h
        x_last = 16 * column + center[0] + self.h + 15
        y_first = 16 * row + center[1] - 1
        y_last = 16 * row + center[1] + 16
        rows_first, rows_last = self.group_rows(pair)
        assert 0 <= x_first and x_last < 16 * self.width, (row, column, center)
        assert rows_first <= y_first and y_last <= rows_last, (row, column, center)
        spanned = range(x_first // 32, x_last // 32 + 1)
        assert len(spanned) <= 2
        for group_x in spanned:
            group = pair * self.groups + group_x
            assert self.released <= group < self.written, \
                f"block ({row}, {column}) reads group {group} outside {self.released} to {self.written - 1}"
            for frame_row in range(y_first, y_last + 1):
                stored = self.banks.get(self.address(group, frame_row))
                assert stored == (group, frame_row), \
                    f"block ({row}, {column}) row {frame_row} of group {group} finds {stored}"
        if len(spanned) == 2:
            first, second = (self.slot(pair * self.groups + group_x) for group_x in spanned)
            assert first % 2 != second % 2, f"block ({row}, {column}) strip needs two reads of one bank"

    def end_step(self, next_blocks):
        if not next_blocks:
            self.released = self.total
            return
        row, column = next_blocks[-1]
        lowest = (row // 2) * self.groups + max(0, 16 * column - 64) // 32
        assert lowest >= self.released, f"release moves back from {self.released} to {lowest}"
        self.released = lowest


# frame run

@dataclass
class Frame:
    config: Config
    reference: np.ndarray
    current: np.ndarray
    colocated: dict


def run_frame(positions, frame):
    config = frame.config
    reference = np.asarray(frame.reference)[:16 * config.height, :16 * config.width]
    current = np.asarray(frame.current)
    ring = WindowRing(config.width, config.height, half_width(positions))
    final = {}
    results = []
    schedule = steps(config.width, config.height)
    for index, (_, upper, lower) in enumerate(schedule):
        blocks = [block for block in (upper, lower) if block]
        ring.start_step(blocks)
        for row, column in blocks:
            pixels = current[16 * row:16 * row + 16, 16 * column:16 * column + 16]
            result = search_block(positions, config, reference, final, row, column, pixels,
                                  frame.colocated[(row, column)], ring.read)
            results.append(result)
        for result in results[-len(blocks):]:
            final[(result.row, result.column)] = (result.vector, result.cost)
        following = schedule[index + 1] if index + 1 < len(schedule) else None
        ring.end_step([block for block in following[1:] if block] if following else [])
    return results


# port formats

def result_word(result, last):
    word = result.vector[0] & 0xFF
    word |= (result.vector[1] & 0xFF) << 8
    word |= result.cost << 16
    word |= result.clusters << 34
    word |= int(result.early) << 38
    word |= result.column << 40
    word |= result.row << 49
    word |= int(last) << 58
    return word


def result_words(results):
    return [result_word(result, index == len(results) - 1) for index, result in enumerate(results)]


def decode_result(word):
    def signed8(value):
        return value - 256 if value & 0x80 else value
    return {
        "mv_x": signed8(word & 0xFF),
        "mv_y": signed8((word >> 8) & 0xFF),
        "cost": (word >> 16) & 0x3FFFF,
        "clusters": (word >> 34) & 0xF,
        "early": (word >> 38) & 1,
        "column": (word >> 40) & 0x1FF,
        "row": (word >> 49) & 0x1FF,
        "last": (word >> 58) & 1,
    }


def pack_pixels(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= int(pixel) << (8 * index)
    return word


def reference_beats(picture, width, height):
    # columns past 16 * width are sent as given, so a caller can fill an odd width's last group
    picture = np.asarray(picture)
    groups = group_count(width)
    if picture.shape[1] < 32 * groups:
        padded = np.zeros((picture.shape[0], 32 * groups), dtype=picture.dtype)
        padded[:, :picture.shape[1]] = picture
        picture = padded
    beats = []
    for pair in range(row_pairs(height)):
        first = max(0, 32 * pair - 32)
        last = min(16 * height - 1, 32 * pair + 63)
        for group in range(groups):
            for frame_row in range(first, last + 1):
                data = pack_pixels(picture[frame_row, 32 * group:32 * group + 32])
                beats.append((int(frame_row == last), data))
    return beats


def current_beats(picture, width, height):
    picture = np.asarray(picture)
    beats = []
    for row, column in processing_order(width, height):
        for line in range(16):
            data = pack_pixels(picture[16 * row + line, 16 * column:16 * column + 16])
            beats.append((int(line == 15), data))
    return beats


def colocated_word(pair):
    word = 0
    for index, component in enumerate(pair):
        assert -32768 <= component <= 32767
        word |= (component & 0xFFFF) << (16 * index)
    return word


def colocated_words(colocated, width, height):
    return [colocated_word(colocated[block]) for block in processing_order(width, height)]
