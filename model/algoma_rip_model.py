from collections import Counter
from dataclasses import dataclass, field
from operator import mul

ROWS = 64
CHANNELS = 8
CLASSES = 16
QUANT_CHANNELS = 40
WEIGHT_BYTES = 2048
KNN_VOTERS = 5

# register offsets
COL_SCALE = 0x008
CLOSE_DIST = 0x00C
KNN_CUTOFF = 0x010
CLASS_COUNT = 0x014
ROW_TABLE = 0x100
QUANT = 0x200
WEIGHTS = 0x800

COUNTERS = ("points_admitted", "points_no_return", "points_late", "revolutions", "errors", "pixels_out")

# ERRORS bit 0; bit 1 (ring full) depends on cycle timing, so the testbench checks it
ERRORS_LATE = 0x1


@dataclass
class Config:
    col_scale: int = 2048
    close_dist: int = 2
    knn_cutoff: int = 512
    class_count: int = 16
    row_table: list = field(default_factory=lambda: list(range(ROWS)))
    quant: list = field(default_factory=lambda: [1] * QUANT_CHANNELS)
    weights: list = field(default_factory=lambda: [0] * WEIGHT_BYTES)

    def check(self):
        assert 1 <= self.col_scale <= 0xFFFF
        assert 1 <= self.close_dist <= 4
        assert 0 <= self.knn_cutoff <= 0xFFFF
        assert 1 <= self.class_count <= CLASSES
        assert len(self.row_table) == ROWS and all(0 <= row < ROWS for row in self.row_table)
        assert len(self.quant) == QUANT_CHANNELS
        assert all(word & ~0x011FFFFF == 0 for word in self.quant)
        assert len(self.weights) == WEIGHT_BYTES and all(0 <= byte <= 0xFF for byte in self.weights)


def quant_word(scale, shift, relu=False):
    assert 0 <= scale <= 0xFFFF and 0 <= shift <= 31
    return scale | shift << 16 | int(bool(relu)) << 24


def config_writes(config):
    config.check()
    writes = [
        (COL_SCALE, config.col_scale),
        (CLOSE_DIST, config.close_dist),
        (KNN_CUTOFF, config.knn_cutoff),
        (CLASS_COUNT, config.class_count),
    ]
    writes += [(ROW_TABLE + 4 * beam, row) for beam, row in enumerate(config.row_table)]
    writes += [(QUANT + 4 * channel, word) for channel, word in enumerate(config.quant)]
    for index in range(WEIGHT_BYTES // 4):
        chunk = config.weights[4 * index:4 * index + 4]
        word = chunk[0] | chunk[1] << 8 | chunk[2] << 16 | chunk[3] << 24
        writes.append((WEIGHTS + 4 * index, word))
    return writes


# beats

def point_data(azimuth, depth, intensity, tag, beam):
    assert 0 <= azimuth <= 0xFFFF and 0 <= depth <= 0xFFFF
    assert 0 <= intensity <= 0xFF and 0 <= tag <= 0xFF and 0 <= beam < ROWS
    return azimuth | depth << 16 | intensity << 32 | tag << 40 | beam << 48


def split_point(data):
    azimuth = data & 0xFFFF
    depth = (data >> 16) & 0xFFFF
    intensity = (data >> 32) & 0xFF
    tag = (data >> 40) & 0xFF
    beam = (data >> 48) & 0x3F
    return azimuth, depth, intensity, tag, beam


def pixel_data(depth, refined, label, row, column):
    return depth | refined << 16 | label << 20 | row << 24 | column << 30 | int(depth == 0) << 46


def split_pixel(data):
    return {
        "depth": data & 0xFFFF,
        "refined": (data >> 16) & 0xF,
        "label": (data >> 20) & 0xF,
        "row": (data >> 24) & 0x3F,
        "column": (data >> 30) & 0xFFFF,
        "empty": (data >> 46) & 1,
    }


def stored_pixel(depth, intensity, tag):
    return depth | intensity << 16 | tag << 24


# ingest

def ingest(config, beats, stop_index=None, trace=None):
    config.check()
    width = config.col_scale
    counters = dict.fromkeys(COUNTERS, 0)
    images = []
    image = [[0] * ROWS for _ in range(width)]
    rev_start = 0
    open_column = 0
    synchronising = True

    for index, (data, last) in enumerate(beats):
        if synchronising:
            if last:
                synchronising = False
                if stop_index is not None and index >= stop_index:
                    break
            continue

        azimuth, depth, intensity, tag, beam = split_point(data)
        row = config.row_table[beam]
        column = (azimuth * width) >> 16
        sequence = rev_start + column
        if depth == 0:
            outcome = "no_return"
            counters["points_no_return"] += 1
        elif sequence < open_column:
            outcome = "late"
            counters["points_late"] += 1
            counters["errors"] |= ERRORS_LATE
        else:
            outcome = "admitted"
            counters["points_admitted"] += 1
            if trace is not None:
                trace.append((index, sequence, open_column, rev_start))
            open_column = max(open_column, sequence - config.close_dist + 1)
            stored = image[column][row] & 0xFFFF
            if stored == 0 or depth < stored:
                image[column][row] = stored_pixel(depth, intensity, tag)

        if last:
            counters["revolutions"] += 1
            images.append(image)
            image = [[0] * ROWS for _ in range(width)]
            rev_start += width
            open_column = rev_start
            if stop_index is not None and index >= stop_index:
                break

    return images, counters


# network

def signed8(byte):
    byte &= 0xFF
    return byte - 256 if byte & 0x80 else byte


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def features(pixel):
    depth = pixel & 0xFFFF
    if depth == 0:
        return (0,) * CHANNELS
    intensity = (pixel >> 16) & 0xFF
    tag = (pixel >> 24) & 0xFF
    return (
        depth >> 9,
        (depth >> 2) & 0x7F,
        intensity >> 1,
        tag >> 1,
        64,
        intensity - 128,
        (depth >> 8) - 128,
        tag - 128,
    )


def requant(acc, word):
    scale = word & 0xFFFF
    shift = (word >> 16) & 0x1F
    relu = (word >> 24) & 1
    product = acc * scale
    value = product >> shift
    if shift:
        remainder = product - (value << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and value & 1):
            value += 1
    value = max(-128, min(127, value))
    if relu and value < 0:
        value = 0
    return value


def layer_taps(weights, layer):
    taps = []
    for tap in range(9):
        outputs = []
        for output in range(CHANNELS):
            word = 18 * (layer - 1) + 9 * (output // 4) + tap
            start = 32 * word + 8 * (output % 4)
            outputs.append(tuple(signed8(byte) for byte in weights[start:start + CHANNELS]))
        taps.append(outputs)
    return taps


def class_taps(weights):
    taps = []
    for output in range(CLASSES):
        start = 32 * (54 + output // 4) + 8 * (output % 4)
        taps.append(tuple(signed8(byte) for byte in weights[start:start + CHANNELS]))
    return taps


def convolve(inputs, taps):
    width = len(inputs)
    sums = []
    for column in range(width):
        column_sums = []
        for row in range(ROWS):
            acc = [0] * CHANNELS
            for tap in range(9):
                source_row = row + tap // 3 - 1
                source_column = column + tap % 3 - 1
                if not (0 <= source_row < ROWS and 0 <= source_column < width):
                    continue
                x = inputs[source_column][source_row]
                if not any(x):
                    continue
                for output, weight in enumerate(taps[tap]):
                    acc[output] += sum(map(mul, weight, x))
            column_sums.append(tuple(wrap32(value) for value in acc))
        sums.append(column_sums)
    return sums


def quantise(sums, words):
    return [[tuple(requant(acc, word) for acc, word in zip(pixel, words)) for pixel in column] for column in sums]


def class_label(scores):
    return scores.index(max(scores))


def network(image, config):
    x = [[features(pixel) for pixel in column] for column in image]
    for layer in (1, 2, 3):
        sums = convolve(x, layer_taps(config.weights, layer))
        x = quantise(sums, config.quant[8 * (layer - 1):8 * layer])

    class_weights = class_taps(config.weights)[:config.class_count]
    class_words = config.quant[24:24 + config.class_count]
    labels = []
    for column in x:
        column_labels = []
        for y in column:
            scores = [requant(wrap32(sum(map(mul, weight, y))), word) for weight, word in zip(class_weights, class_words)]
            column_labels.append(class_label(scores))
        labels.append(column_labels)
    return labels


# knn

def knn_label(centre_depth, centre_label, neighbours, cutoff):
    # neighbours are (depth, row, column, label) of in-image pixels
    if centre_depth == 0:
        return centre_label
    candidates = sorted(
        (abs(depth - centre_depth), row, column, label)
        for depth, row, column, label in neighbours
        if depth != 0 and abs(depth - centre_depth) <= cutoff
    )
    votes = Counter(label for _, _, _, label in candidates[:KNN_VOTERS])
    if not votes:
        return centre_label
    ranked = votes.most_common()
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        return centre_label
    return ranked[0][0]


def refine(image, labels, cutoff):
    width = len(image)
    depths = [[pixel & 0xFFFF for pixel in column] for column in image]
    refined = []
    for column in range(width):
        column_refined = []
        for row in range(ROWS):
            neighbours = []
            for row_offset in range(-2, 3):
                for column_offset in range(-2, 3):
                    if row_offset == 0 and column_offset == 0:
                        continue
                    other_row = row + row_offset
                    other_column = column + column_offset
                    if 0 <= other_row < ROWS and 0 <= other_column < width:
                        neighbours.append((depths[other_column][other_row], other_row, other_column, labels[other_column][other_row]))
            column_refined.append(knn_label(depths[column][row], labels[column][row], neighbours, cutoff))
        refined.append(column_refined)
    return refined


# output

def revolution_beats(image, config):
    labels = network(image, config)
    refined = refine(image, labels, config.knn_cutoff)
    width = len(image)
    beats = []
    for column in range(width):
        for row in range(ROWS):
            data = pixel_data(image[column][row] & 0xFFFF, refined[column][row], labels[column][row], row, column)
            beats.append((data, column == width - 1 and row == ROWS - 1))
    return beats


def simulate(config, beats, stop_index=None):
    images, counters = ingest(config, beats, stop_index)
    pixels = []
    for image in images:
        pixels += revolution_beats(image, config)
    counters["pixels_out"] = len(pixels)
    return pixels, counters
