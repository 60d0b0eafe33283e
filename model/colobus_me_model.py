from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

REFERENCES = 3
BLOCK_SIZE = 16
WINDOW_WIDTH = 144
WINDOW_HEIGHT = 80
WINDOW_OFFSET_X = 64
WINDOW_OFFSET_Y = 32
QUARTER_WIDTH = 32
QUARTER_HEIGHT = 16
QUARTER_ORIGIN = 8
COARSE_RANGE_X = 14
COARSE_RANGE_Y = 6
FINE_RANGE = 8
PREDICTOR_BITS = 12
VECTOR_BITS = 13
COST_BITS = 20

# the rate controller's starting weight; releases up to 2.0 reset lambda to 0
RESET_LAMBDA = 16
RELEASE_2_0_RESET_LAMBDA = 0

# a penalty of all ones excludes its reference, whose fine candidates then all cost 0x3FFFF,
# more than any real cost (at most 245,500)
EXCLUDED_PENALTY = 0xFFFF
EXCLUDED_COST = 0x3FFFF
NO_REFERENCE = 3
NO_REFERENCE_COST = (1 << COST_BITS) - 1

ROW_BEAT = 0
HEADER_BEAT = 1
CONFIG_BEAT = 2
RESERVED_BEAT = 3


class Beat(NamedTuple):
    user: int
    data: int
    last: int = 0


class Candidate(NamedTuple):
    x: int
    y: int
    cost: int
    ties: int


def field_value(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


@dataclass(frozen=True)
class Config:
    lambda_: int = RESET_LAMBDA
    penalty: tuple = (0, 0, 0)
    coarse_range_x: int = COARSE_RANGE_X
    coarse_range_y: int = COARSE_RANGE_Y
    fine_range: int = FINE_RANGE

    @classmethod
    def from_beat(cls, data):
        return cls(
            lambda_=field_value(data, 0, 16),
            penalty=tuple(field_value(data, 16 + 16 * r, 16) for r in range(REFERENCES)),
            coarse_range_x=min(field_value(data, 64, 8), COARSE_RANGE_X),
            coarse_range_y=min(field_value(data, 72, 8), COARSE_RANGE_Y),
            fine_range=min(field_value(data, 80, 8), FINE_RANGE),
        )


@dataclass
class Block:
    block_x: int
    block_y: int
    predictors: tuple
    config: Config
    rows: list = field(default_factory=list)
    # header accepted before the first configuration beat after reset
    reset_value: bool = False

    @property
    def pels(self):
        return np.array(self.rows, dtype=np.uint8)


@dataclass
class Search:
    block: Block
    coarse: list
    fine: list
    reference: int
    vector: tuple
    cost: int
    reference_ties: int

    @property
    def beat(self):
        return pack_result(self.block.block_x, self.block.block_y, self.reference,
                           self.vector[0], self.vector[1], self.cost)


# beat fields

def header_data(block_x, block_y, predictors, reserved=0):
    data = (block_x & 0xFF) | (block_y & 0xFF) << 8
    for r, (x, y) in enumerate(predictors):
        data |= (x & 0xFFF) << (16 + 24 * r)
        data |= (y & 0xFFF) << (28 + 24 * r)
    return data | (reserved & ((1 << 40) - 1)) << 88


def parse_header(data):
    predictors = tuple(
        (signed(field_value(data, 16 + 24 * r, 12), PREDICTOR_BITS),
         signed(field_value(data, 28 + 24 * r, 12), PREDICTOR_BITS))
        for r in range(REFERENCES))
    return field_value(data, 0, 8), field_value(data, 8, 8), predictors


def config_data(lambda_=0, penalty=(0, 0, 0), coarse_range_x=COARSE_RANGE_X,
                coarse_range_y=COARSE_RANGE_Y, fine_range=FINE_RANGE, reserved=0):
    data = lambda_ & 0xFFFF
    for r in range(REFERENCES):
        data |= (penalty[r] & 0xFFFF) << (16 + 16 * r)
    data |= (coarse_range_x & 0xFF) << 64
    data |= (coarse_range_y & 0xFF) << 72
    data |= (fine_range & 0xFF) << 80
    return data | (reserved & ((1 << 40) - 1)) << 88


def row_data(pels):
    return int.from_bytes(bytes(int(p) for p in pels), "little")


def parse_row(data):
    return list(data.to_bytes(16, "little"))


def pack_result(block_x, block_y, reference, vector_x, vector_y, cost):
    if not 0 <= cost < 1 << COST_BITS:
        raise ValueError(f"cost {cost} does not fit the result field")
    limit = 1 << (VECTOR_BITS - 1)
    if not (-limit <= vector_x < limit and -limit <= vector_y < limit):
        raise ValueError(f"vector ({vector_x}, {vector_y}) does not fit the result field")
    mask = (1 << VECTOR_BITS) - 1
    return ((block_x & 0xFF) | (block_y & 0xFF) << 8 | reference << 16
            | (vector_x & mask) << 18 | (vector_y & mask) << 31 | cost << 44)


def unpack_result(word):
    return (field_value(word, 0, 8), field_value(word, 8, 8), field_value(word, 16, 2),
            signed(field_value(word, 18, 13), VECTOR_BITS),
            signed(field_value(word, 31, 13), VECTOR_BITS),
            field_value(word, 44, 20))


# current-block stream

def decode_stream(beats, reset_lambda=RESET_LAMBDA):
    config = Config(lambda_=reset_lambda)
    configured = False
    blocks = []
    open_block = None

    for beat in beats:
        user, data = beat[0], beat[1]

        if user == ROW_BEAT:
            if open_block is not None:
                open_block.rows.append(parse_row(data))
                if len(open_block.rows) == BLOCK_SIZE:
                    blocks.append(open_block)
                    open_block = None
        elif user == HEADER_BEAT:
            block_x, block_y, predictors = parse_header(data)
            open_block = Block(block_x, block_y, predictors, config, reset_value=not configured)
        elif user == CONFIG_BEAT:
            open_block = None
            config = Config.from_beat(data)
            configured = True

    return blocks


# search

def exp_golomb_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def rate(lambda_, offset_x, offset_y):
    return (lambda_ * (exp_golomb_length(offset_x) + exp_golomb_length(offset_y))) >> 4


def decimate(pels):
    pels = np.asarray(pels, dtype=np.int64)
    height, width = pels.shape
    sums = pels.reshape(height // 4, 4, width // 4, 4).sum(axis=(1, 3))
    return (sums + 8) >> 4


def extract_window(picture, left, top):
    height, width = picture.shape
    rows = np.clip(np.arange(top, top + WINDOW_HEIGHT), 0, height - 1)
    columns = np.clip(np.arange(left, left + WINDOW_WIDTH), 0, width - 1)
    return picture[np.ix_(rows, columns)]


def window_origin(block, reference):
    predictor_x, predictor_y = block.predictors[reference]
    return (BLOCK_SIZE * block.block_x + predictor_x - WINDOW_OFFSET_X,
            BLOCK_SIZE * block.block_y + predictor_y - WINDOW_OFFSET_Y)


def quarter_window(window):
    top = QUARTER_ORIGIN
    left = QUARTER_ORIGIN
    return decimate(window[top:top + 4 * QUARTER_HEIGHT, left:left + 4 * QUARTER_WIDTH])


def select(costs, range_x, range_y, centre, scale):
    # strict comparison in raster order keeps the first of equal keys
    radius_y = costs.shape[0] // 2
    radius_x = costs.shape[1] // 2
    best = None
    for offset_y in range(-range_y, range_y + 1):
        for offset_x in range(-range_x, range_x + 1):
            cost = int(costs[radius_y + offset_y, radius_x + offset_x])
            vector_x = centre[0] + scale * offset_x
            vector_y = centre[1] + scale * offset_y
            key = (cost, vector_x * vector_x + vector_y * vector_y)
            if best is None or key < best[0]:
                best = (key, offset_x, offset_y)

    cost = best[0][0]
    in_range = costs[radius_y - range_y:radius_y + range_y + 1,
                     radius_x - range_x:radius_x + range_x + 1]
    return Candidate(best[1], best[2], cost, int(np.count_nonzero(in_range == cost)))


def coarse_search(block_quarter, quarter, predictor, config):
    views = sliding_window_view(np.asarray(quarter, dtype=np.int64), (4, 4))
    dsad = np.abs(views - np.asarray(block_quarter, dtype=np.int64)).sum(axis=(2, 3))

    costs = 16 * dsad
    for offset_y in range(-COARSE_RANGE_Y, COARSE_RANGE_Y + 1):
        for offset_x in range(-COARSE_RANGE_X, COARSE_RANGE_X + 1):
            costs[offset_y + COARSE_RANGE_Y, offset_x + COARSE_RANGE_X] += rate(
                config.lambda_, 4 * offset_x, 4 * offset_y)

    return select(costs, config.coarse_range_x, config.coarse_range_y, predictor, 4)


def fine_search(pels, window, predictor, coarse, config, penalty, exclusion=True):
    left = WINDOW_OFFSET_X + 4 * coarse[0] - FINE_RANGE
    top = WINDOW_OFFSET_Y + 4 * coarse[1] - FINE_RANGE
    span = BLOCK_SIZE + 2 * FINE_RANGE
    region = np.asarray(window[top:top + span, left:left + span], dtype=np.int64)
    views = sliding_window_view(region, (BLOCK_SIZE, BLOCK_SIZE))
    sad = np.abs(views - np.asarray(pels, dtype=np.int64)).sum(axis=(2, 3))

    costs = sad + penalty
    for offset_y in range(-FINE_RANGE, FINE_RANGE + 1):
        for offset_x in range(-FINE_RANGE, FINE_RANGE + 1):
            costs[offset_y + FINE_RANGE, offset_x + FINE_RANGE] += rate(
                config.lambda_, 4 * coarse[0] + offset_x, 4 * coarse[1] + offset_y)
    if exclusion and penalty == EXCLUDED_PENALTY:
        costs |= EXCLUDED_COST

    centre = (predictor[0] + 4 * coarse[0], predictor[1] + 4 * coarse[1])
    winner = select(costs, config.fine_range, config.fine_range, centre, 1)
    return Candidate(centre[0] + winner.x, centre[1] + winner.y, winner.cost, winner.ties)


def search_block(block, pictures, exclusion=True):
    pels = block.pels
    block_quarter = decimate(pels)
    config = block.config
    coarse = []
    fine = []

    for reference in range(REFERENCES):
        window = extract_window(pictures[reference], *window_origin(block, reference))
        predictor = block.predictors[reference]
        coarse_winner = coarse_search(block_quarter, quarter_window(window), predictor, config)
        coarse.append(coarse_winner)
        fine.append(fine_search(pels, window, predictor, coarse_winner, config,
                                config.penalty[reference], exclusion))

    # a tie across references keeps the lower index
    best = 0
    for reference in range(1, REFERENCES):
        if fine[reference].cost < fine[best].cost:
            best = reference
    reference_ties = sum(1 for winner in fine if winner.cost == fine[best].cost)

    if exclusion and all(winner.cost == EXCLUDED_COST for winner in fine):
        return Search(block, coarse, fine, NO_REFERENCE, (0, 0), NO_REFERENCE_COST, reference_ties)
    return Search(block, coarse, fine, best, (fine[best].x, fine[best].y), fine[best].cost,
                  reference_ties)


def run_detailed(beats, pictures, exclusion=True, reset_lambda=RESET_LAMBDA):
    return [search_block(block, pictures, exclusion) for block in decode_stream(beats, reset_lambda)]


def run(beats, pictures, exclusion=True, reset_lambda=RESET_LAMBDA):
    return [search.beat for search in run_detailed(beats, pictures, exclusion, reset_lambda)]
