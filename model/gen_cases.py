import copy
import math
import random
import sys
from collections import Counter
from operator import mul
from pathlib import Path

import algoma_rip_model as model
from algoma_rip_model import ROWS, Config, point_data, quant_word

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def azimuth_range(column, width):
    low = -(-column * 65536 // width)
    high = -(-(column + 1) * 65536 // width) - 1
    return low, min(high, 0xFFFF)


class Stream:
    def __init__(self, rng, width):
        self.rng = rng
        self.width = width
        self.beats = []

    def point(self, column, beam, depth, intensity=None, tag=None, azimuth=None):
        rng = self.rng
        if azimuth is None:
            azimuth = rng.randint(*azimuth_range(column, self.width))
        assert (azimuth * self.width) >> 16 == column
        intensity = rng.randrange(256) if intensity is None else intensity
        tag = rng.randrange(256) if tag is None else tag
        self.beats.append((point_data(azimuth, depth, intensity, tag, beam), False))

    def end_revolution(self):
        data, _ = self.beats[-1]
        self.beats[-1] = (data, True)

    def tlast_indices(self):
        return [index for index, (_, last) in enumerate(self.beats) if last]

    def synchronise(self, count):
        # tail of a revolution already in progress, with one range-0 point
        for index in range(count):
            column = self.width - 1 - self.rng.randrange(min(3, self.width))
            depth = 0 if index == 1 else self.rng.randint(100, 9000)
            self.point(column, self.rng.randrange(ROWS), depth)
        self.end_revolution()

    def stop_after(self, fraction):
        # the stop must come well after the previous tlast, so that point has left P2
        marks = self.tlast_indices()
        start = marks[-2] + 1
        index = start + max(8, int((marks[-1] - start) * fraction))
        assert index < marks[-1]
        return index


# scenes

def scene(rng, width):
    depth = [[1200 + 70 * row + rng.randint(-25, 25) for row in range(ROWS)] for _ in range(width)]
    intensity = [[rng.randint(20, 235) for _ in range(ROWS)] for _ in range(width)]
    tag = [[0x10] * ROWS for _ in range(width)]
    for number in range(max(2, width // 3)):
        first_column = rng.randrange(width)
        first_row = rng.randrange(ROWS - 8)
        near = rng.randint(300, 1100)
        reflectance = rng.randint(0, 255)
        for column in range(first_column, min(width, first_column + rng.randint(1, 4))):
            for row in range(first_row, min(ROWS, first_row + rng.randint(4, 16))):
                depth[column][row] = near + rng.randint(-20, 20)
                intensity[column][row] = max(0, min(255, reflectance + rng.randint(-30, 30)))
                # tags repeat after ten objects to stay in a byte at large W
                tag[column][row] = 0x20 + 0x18 * (number % 10)
    return depth, intensity, tag


def scene_point(stream, view, column, beam, row, depth_offset=0):
    depth, intensity, tag = view
    value = max(1, min(0xFFFF, depth[column][row] + stream.rng.randint(-15, 15) + depth_offset))
    stream.point(column, beam, value, intensity[column][row], tag[column][row])
    return value


def inverse(row_table):
    beams = {}
    for beam, row in enumerate(row_table):
        beams.setdefault(row, beam)
    return beams


# networks

def scaled_word(rng, gain, relu):
    if rng.random() < 0.5:
        # a small scale keeps the shift short, so that products land on half-way points
        scale = rng.randint(1, 15)
        shift = max(0, min(31, round(math.log2(scale / gain))))
        return quant_word(scale, shift, relu)
    shift = rng.randint(8, 22)
    scale = round(gain * (1 << shift))
    while scale > 0xFFFF:
        shift -= 1
        scale = round(gain * (1 << shift))
    while scale < 0x400 and shift < 31:
        shift += 1
        scale = round(gain * (1 << shift))
    return quant_word(max(1, scale), shift, relu)


def percentile(values, fraction):
    values = sorted(values)
    return max(1, values[min(len(values) - 1, int(fraction * len(values)))])


def random_network(rng, config, images):
    # weights random in -40..40, quantisation scaled so outputs spread over -128..127
    config.weights = [rng.randint(-40, 40) & 0xFF for _ in range(model.WEIGHT_BYTES)]
    fit_scales(rng, config, images)


def fit_scales(rng, config, images, reach=(80, 140), fraction=0.97, relu=True):
    inputs = [[[model.features(pixel) for pixel in column] for column in image] for image in images]
    for layer in (1, 2, 3):
        taps = model.layer_taps(config.weights, layer)
        sums = [model.convolve(x, taps) for x in inputs]
        words = []
        for output in range(model.CHANNELS):
            peak = percentile([abs(pixel[output]) for image in sums for column in image for pixel in column], fraction)
            words.append(scaled_word(rng, rng.uniform(*reach) / peak, relu=relu and layer < 3))
        config.quant[8 * (layer - 1):8 * layer] = words
        inputs = [model.quantise(image, words) for image in sums]

    class_weights = model.class_taps(config.weights)
    for output in range(model.CLASSES):
        sums = [sum(map(mul, class_weights[output], y)) for image in inputs for column in image for y in column]
        peak = percentile([abs(value) for value in sums], 0.97)
        config.quant[24 + output] = scaled_word(rng, rng.uniform(70, 120) / peak, relu=False)


def identity_layers(weights, quant):
    for layer in (1, 2, 3):
        for output in range(model.CHANNELS):
            word = 18 * (layer - 1) + 9 * (output // 4) + 4
            weights[32 * word + 8 * (output % 4) + output] = 1
            quant[8 * (layer - 1) + output] = quant_word(1, 0)


def set_class_weight(weights, output, channel, value):
    weights[32 * (54 + output // 4) + 8 * (output % 4) + channel] = value & 0xFF


def tag_network(config):
    # layers pass the features through, and class o wins for tags near 16 o
    weights = [0] * model.WEIGHT_BYTES
    identity_layers(weights, config.quant)
    for output in range(model.CLASSES):
        centre = output - 8
        set_class_weight(weights, output, 7, 8 * centre)
        set_class_weight(weights, output, 4, -centre * centre)
        config.quant[24 + output] = quant_word(1, 6)
    config.weights = weights
    config.class_count = model.CLASSES


def distinct_weights(rng):
    # every byte of a word differs from the rest of its word and from the same byte of the
    # other tap words of its group, so a word or half word read in the wrong place shows
    values = [value for value in range(-40, 41) if value]
    weights = []
    for first_word in range(0, 64, 9):
        taken = [set() for _ in range(32)]
        for word in range(first_word, min(64, first_word + 9)):
            chosen = []
            for position in range(32):
                value = rng.choice([value for value in values if value not in taken[position] and value not in chosen])
                taken[position].add(value)
                chosen.append(value)
            weights += [value & 0xFF for value in chosen]
    return weights


def margin_network(config, winner, tag_weight=0):
    # layers pass the features through, and class winner scores near 100 on every non-empty
    # pixel while every other class stays below zero by its own amount
    weights = [0] * model.WEIGHT_BYTES
    identity_layers(weights, config.quant)
    for output in range(model.CLASSES):
        if output == winner:
            set_class_weight(weights, output, 4, 100)
            set_class_weight(weights, output, 5, 1)
        else:
            set_class_weight(weights, output, 4, -(6 + 4 * output))
            set_class_weight(weights, output, 5, output % 5 - 2)
            set_class_weight(weights, output, 7, tag_weight * (output % 3 - 1))
        config.quant[24 + output] = quant_word(1, 6)
    config.weights = weights


def local_labeller(config):
    # valid only for networks whose weights sit on the centre tap
    taps = [model.layer_taps(config.weights, layer)[4] for layer in (1, 2, 3)]
    class_weights = model.class_taps(config.weights)[:config.class_count]
    class_words = config.quant[24:24 + config.class_count]

    def label(pixel):
        x = model.features(pixel)
        for layer in (1, 2, 3):
            words = config.quant[8 * (layer - 1):8 * layer]
            x = tuple(model.requant(model.wrap32(sum(map(mul, weight, x))), word) for weight, word in zip(taps[layer - 1], words))
        scores = [model.requant(model.wrap32(sum(map(mul, weight, x))), word) for weight, word in zip(class_weights, class_words)]
        return model.class_label(scores)
    return label


# rule variants, used to show which rules decide a case

def requant_variant(rule):
    def variant(acc, word):
        scale = word & 0xFFFF
        shift = (word >> 16) & 0x1F
        relu = (word >> 24) & 1
        product = acc * scale
        value = product >> shift
        up = False
        if shift:
            remainder = product - (value << shift)
            half = 1 << (shift - 1)
            halfway = remainder == half
            up = remainder > half or (halfway and value & 1 == 1)
            if rule == "truncate":
                up = False
            elif halfway and product > 0 and rule in ("half up above zero", "half down above zero"):
                up = rule == "half up above zero"
            elif halfway and product < 0 and rule in ("half up below zero", "half down below zero"):
                up = rule == "half up below zero"
        elif rule == "round odd at shift 0":
            up = value & 1 == 1
        value += up
        if rule != "no saturation":
            value = max(-128, min(127, value))
        if relu and value < 0:
            value = 0
        return value
    return variant


def knn_variant(rule):
    voters = {"four voters": 4, "six voters": 6}.get(rule, model.KNN_VOTERS)

    def variant(centre_depth, centre_label, neighbours, cutoff):
        if centre_depth == 0:
            return centre_label
        candidates = []
        for depth, row, column, label in neighbours:
            distance = abs(depth - centre_depth)
            inside = distance < cutoff if rule == "exclusive cutoff" else distance <= cutoff
            if depth != 0 and inside:
                key = (distance, column, row) if rule == "column before row" else (distance, row, column)
                candidates.append((key, label))
        candidates.sort()
        votes = Counter(label for _, label in candidates[:voters])
        if not votes:
            return centre_label
        best = max(votes.values())
        winners = sorted(label for label, count in votes.items() if count == best)
        if len(winners) > 1:
            return winners[0] if rule == "tie to lowest label" else centre_label
        return winners[0]
    return variant


REQUANT_RULES = ("truncate", "half up above zero", "half down above zero", "half up below zero",
                 "half down below zero", "round odd at shift 0", "no saturation")
KNN_RULES = ("column before row", "exclusive cutoff", "tie to lowest label", "four voters", "six voters")


def sensitivity(config, beats, stop_index, expected):
    changed = {}
    exact_requant, exact_knn = model.requant, model.knn_label
    try:
        for rule in REQUANT_RULES + KNN_RULES:
            if rule in REQUANT_RULES:
                model.requant = requant_variant(rule)
            else:
                model.knn_label = knn_variant(rule)
            pixels, _ = model.simulate(config, beats, stop_index)
            changed[rule] = sum(a != b for a, b in zip(pixels, expected))
            model.requant, model.knn_label = exact_requant, exact_knn
    finally:
        model.requant, model.knn_label = exact_requant, exact_knn
    return changed


# ring checks

def check_ring(config, beats, stop_index):
    # a point more than about 8 columns past the open window can never be admitted,
    # because the readers cannot free its slot, so every case keeps well inside that
    trace = []
    model.ingest(config, beats, stop_index, trace)
    width = config.col_scale
    for index, sequence, open_column, rev_start in trace:
        reader = open_column if open_column == rev_start else open_column - 1
        base = max(0, reader - 7)
        assert sequence <= base + 14, f"point {index} at column {sequence} with open {open_column}"
        assert rev_start <= sequence < rev_start + width


# faults of a two-column array, as configurations that give the faulty result

def with_words(config, changes):
    faulty = copy.deepcopy(config)
    for word, data in changes.items():
        faulty.weights[32 * word:32 * word + 32] = data
    return faulty


def word_data(config, word):
    return config.weights[32 * word:32 * word + 32]


def class_buffer_faults(config):
    # an overwritten buffer entry requantises the sums of classes 12 to 15 as classes 4 to 7
    return [
        ("classes 4 to 7 take the sums of 12 to 15", with_words(config, {55: word_data(config, 57)})),
        ("classes 4 to 7 score 0", with_words(config, {55: [0] * 32})),
    ]


def half_word_faults(config):
    layers = [(f"layer {layer}", [[18 * (layer - 1) + 9 * group + tap for tap in range(9)] for group in (0, 1)])
              for layer in (1, 2, 3)]
    layers.append(("class layer", [[54 + group] for group in range(4)]))
    faults = []
    for name, groups in layers:
        for group, words in enumerate(groups):
            low = {word: word_data(config, word)[:16] * 2 for word in words}
            high = {word: word_data(config, word)[16:] * 2 for word in words}
            faults.append((f"{name} outputs {4 * group + 2} and {4 * group + 3} read the low half", with_words(config, low)))
            faults.append((f"{name} outputs {4 * group} and {4 * group + 1} read the high half", with_words(config, high)))
    return faults


def upper_class_faults(config):
    eight = copy.deepcopy(config)
    eight.class_count = 8
    return [
        ("classes 8 to 15 dropped", eight),
        ("classes 8 to 15 take the sums of 0 to 7", with_words(config, {56: word_data(config, 54), 57: word_data(config, 55)})),
        ("classes 8 to 11 take the sums of 12 to 15", with_words(config, {56: word_data(config, 57)})),
        ("classes 12 to 15 take the sums of 8 to 11", with_words(config, {57: word_data(config, 56)})),
    ]


def fault_changes(config, beats, stop_index, expected, faults):
    changed = {}
    for rule, faulty in faults:
        pixels, _ = model.simulate(faulty, beats, stop_index)
        changed[rule] = sum(a != b for a, b in zip(pixels, expected))
    return changed


def channel_spread(config, images, channels):
    # share of non-empty pixels whose layer output saturates or is 0, worst channel of each layer
    x = [[[model.features(pixel) for pixel in column] for column in image] for image in images]
    filled = [(index, column, row) for index, image in enumerate(images)
              for column in range(len(image)) for row in range(ROWS) if image[column][row] & 0xFFFF]
    spread = []
    for layer in (1, 2, 3):
        words = config.quant[8 * (layer - 1):8 * layer]
        x = [model.quantise(model.convolve(image, model.layer_taps(config.weights, layer)), words) for image in x]
        saturated = max(sum(x[i][c][r][channel] in (-128, 127) for i, c, r in filled) for channel in channels)
        zero = max(sum(x[i][c][r][channel] == 0 for i, c, r in filled) for channel in channels)
        spread.append((saturated / len(filled), zero / len(filled)))
    return spread


def scatter(stream, view, rows, column, count, no_return=0.06):
    rng = stream.rng
    for _ in range(count):
        row = rng.randrange(ROWS)
        if rng.random() < no_return:
            stream.point(column, rows[row], 0)
            continue
        first = scene_point(stream, view, column, rows[row], row)
        if rng.random() < 0.1:
            second = max(1, min(0xFFFF, first + rng.randint(-200, 2000)))
            stream.point(column, rows[row], second, view[1][column][row], view[2][column][row])


# cases

def basic():
    rng = random.Random(101)
    width = 12
    config = Config(col_scale=width, close_dist=2, knn_cutoff=128, class_count=9)
    config.row_table = rng.sample(range(ROWS), ROWS)
    stream = Stream(rng, width)
    stream.synchronise(6)
    rows = inverse(config.row_table)
    for revolution in range(2):
        view = scene(rng, width)
        for column in range(width):
            for _ in range(rng.randint(12, 40)):
                row = rng.randrange(ROWS)
                target = column - 1 if column and rng.random() < 0.06 else column
                if rng.random() < 0.06:
                    stream.point(target, rows[row], 0)
                    continue
                first = scene_point(stream, view, target, rows[row], row)
                if rng.random() < 0.15:
                    second = first + rng.choice((0, rng.randint(50, 3000), -rng.randint(1, first - 1 or 1)))
                    stream.point(target, rows[row], max(1, min(0xFFFF, second)))
        stream.end_revolution()
    return config, stream, stream.stop_after(0.5), "random points over all beams, dual returns, range 0"


def workload_stream(seed, width, revolutions):
    rng = random.Random(seed)
    config = Config(col_scale=width, close_dist=2, knn_cutoff=256, class_count=12)
    # beams 60 to 63 share rows with four other beams, to give four points on one pixel
    shared = {60: 7, 61: 20, 62: 33, 63: 46}
    config.row_table = [63 - beam for beam in range(60)] + [63 - shared[beam] for beam in range(60, 64)]
    stream = Stream(rng, width)
    stream.synchronise(4)

    for revolution in range(revolutions):
        view = scene(rng, width)
        for column in range(width):
            groups = []
            single = [beam for beam in range(60) if beam not in shared.values()]
            for beam, partner in shared.items():
                groups.append([partner, partner, beam, beam])
            pairs = {}
            for beam in single:
                pairs.setdefault(config.row_table[beam] // 2, []).append(beam)
            for beams in pairs.values():
                if len(beams) == 2 and rng.random() < 0.6:
                    groups.append([beams[0], beams[0], beams[1], beams[1]])
                else:
                    groups += [[beam, beam] for beam in beams]
            rng.shuffle(groups)
            # a few bursts split, so the last return arrives three points later
            for group_index in range(0, len(groups) - 1, 7):
                group = groups[group_index]
                if len(group) == 4:
                    groups[group_index + 1].insert(2, group.pop())

            sequence = [beam for group in groups for beam in group]
            assert len(sequence) == 128
            low, high = azimuth_range(column, width)
            azimuths = sorted(rng.randint(low, high) for _ in range(64))
            last_depth = {}
            for position, beam in enumerate(sequence):
                row = config.row_table[beam]
                azimuth = azimuths[min(63, position // 2)]
                if row in last_depth and rng.random() < 0.5:
                    depth = last_depth[row] + rng.choice((0, 0, -rng.randint(1, 200), rng.randint(1, 2000)))
                else:
                    depth = view[0][column][row] + rng.randint(-15, 15)
                depth = max(1, min(0xFFFF, depth))
                last_depth[row] = depth
                stream.point(column, beam, depth, view[1][column][row], view[2][column][row], azimuth=azimuth)
        stream.end_revolution()
    stop = len(stream.beats) - 128
    return config, stream, stop


def workload():
    config, stream, stop = workload_stream(202, 16, 1)
    return config, stream, stop, "128 points a column in azimuth order, bursts on one pixel and one word"


def workload_long():
    # run by make workload only, being too long for the bench's time bar
    config, stream, stop = workload_stream(212, 64, 2)
    return config, stream, stop, "as ``workload`` over 64 columns and two revolutions"


def forward():
    rng = random.Random(303)
    width = 8
    config = Config(col_scale=width, close_dist=2, knn_cutoff=24)
    tag_network(config)
    stream = Stream(rng, width)
    stream.synchronise(5)

    def hit(column, row, depth, label):
        stream.point(column, row, depth, rng.randrange(256), 16 * label)

    labels = list(range(1, 16))
    trials = []
    for distance in range(1, 6):
        for relation in ("equal", "nearer", "farther"):
            for start in ("empty", "occupied"):
                trials.append(("pixel", distance, relation, start))
    for first in range(1, 6):
        for second in range(1, 6):
            trials.append(("word", (first, second), ("equal", "farther", "nearer")[(first + second) % 3], "empty"))
    rng.shuffle(trials)

    pairs = [(0, 1), (2, 3), (4, 5), (6, 7)]
    share = -(-len(trials) // len(pairs))
    for number, (left, right) in enumerate(pairs):
        chunk = trials[share * number:share * (number + 1)]
        targets = rng.sample([(column, word) for column in (left, right) for word in range(32)], len(chunk))
        bursts = [(column, rng.choice([word for word in range(32) if (column, word) not in targets])) for column in (left, right)]
        used = set(targets) | set(bursts)
        spare = [(column, word) for column in (left, right) for word in range(32) if (column, word) not in used]

        def fillers(count):
            for _ in range(count):
                column, word = rng.choice(spare)
                hit(column, 2 * word + rng.randrange(2), rng.randint(300, 4000), rng.choice(labels))

        # occupied pixels are written well before their trial
        depths = {}
        for (kind, distance, relation, start), (column, word) in zip(chunk, targets):
            if start == "occupied":
                depths[(column, word)] = rng.randint(900, 3000)
                hit(column, 2 * word, depths[(column, word)], rng.choice(labels))
        fillers(6)

        for (kind, distance, relation, start), (column, word) in zip(chunk, targets):
            half = rng.randrange(2)
            row = 2 * word + half
            first, second, third = rng.sample(labels, 3)
            depth = rng.randint(500, 2000)
            if start == "occupied":
                depth = depths[(column, word)] - rng.randint(1, 300)
            later = {"equal": depth, "nearer": depth - rng.randint(1, 100), "farther": depth + rng.randint(1, 100)}[relation]
            hit(column, row, depth, first)
            if kind == "pixel":
                fillers(distance - 1)
                hit(column, row, later, second)
            else:
                fillers(distance[0] - 1)
                hit(column, row ^ 1, rng.randint(300, 3000), second)
                fillers(distance[1] - 1)
                hit(column, row, later, third)
            fillers(rng.randrange(3))

        # random bursts on four pixels of two banks
        pixels = [(column, 2 * word + half) for column, word in bursts for half in (0, 1)]
        for _ in range(24):
            column, row = rng.choice(pixels)
            hit(column, row, rng.choice((640, 640, 600, 680)), rng.choice(labels))
        fillers(3)

    stream.end_revolution()
    marks = stream.tlast_indices()
    return config, stream, marks[-1] - 40, "one pixel and one word hit at distances 1 to 5"


def revolution():
    rng = random.Random(404)
    width = 18
    config = Config(col_scale=width, close_dist=3, knn_cutoff=160, class_count=7)
    config.row_table = [(5 * beam + 3) % ROWS for beam in range(ROWS)]
    rows = inverse(config.row_table)
    stream = Stream(rng, width)
    stream.synchronise(7)

    def column_points(view, column, count, no_return=0.0):
        for _ in range(count):
            row = rng.randrange(ROWS)
            if rng.random() < no_return:
                stream.point(column, rows[row], 0)
            else:
                first = scene_point(stream, view, column, rows[row], row)
                if rng.random() < 0.12:
                    stream.point(column, rows[row], max(1, first + rng.randint(-100, 2000)))

    # revolution 0: blanked sector, range-0 sector, tlast on a range-0 point
    view = scene(rng, width)
    for column in range(4):
        column_points(view, column, rng.randint(8, 16))
    for column in (12, 13):
        column_points(view, column, rng.randint(8, 16), no_return=0.1)
    for column in (14, 15):
        column_points(view, column, 6, no_return=1.0)
    for column in (16, 17):
        column_points(view, column, rng.randint(8, 16))
    stream.point(17, rows[30], 0)
    stream.end_revolution()

    # revolution 1: late points, a backward jump beyond the window, tlast on a late point
    view = scene(rng, width)
    for column in range(6):
        column_points(view, column, rng.randint(8, 14))
    scene_point(stream, view, 1, rows[11], 11)
    scene_point(stream, view, 3, rows[12], 12)
    scene_point(stream, view, 2, rows[13], 13)
    for column in range(6, 12):
        column_points(view, column, rng.randint(8, 14))
    for column in (4, 5, 6, 7, 8, 9):
        scene_point(stream, view, column, rows[20 + column], 20 + column)
    scene_point(stream, view, 10, rows[40], 40)
    for column in range(12, 18):
        column_points(view, column, rng.randint(8, 14), no_return=0.1)
    scene_point(stream, view, 9, rows[50], 50)
    stream.end_revolution()

    # revolution 2: starts at column 3, short blank, empty tail after tlast
    view = scene(rng, width)
    for column in range(3, 10):
        column_points(view, column, rng.randint(8, 14), no_return=0.15)
    for column in range(13, 16):
        column_points(view, column, rng.randint(8, 14), no_return=0.15)
    stream.end_revolution()
    return config, stream, stream.stop_after(0.3), "blanked sectors, late points, backward jump, tlast on dropped points"


def requant_knn():
    rng = random.Random(505)
    width = 6
    config = Config(col_scale=width, close_dist=1, knn_cutoff=3, class_count=7)
    weights = [0] * model.WEIGHT_BYTES
    identity_layers(weights, config.quant)

    # intensity path with half-way points in every layer, tag path, saturating path
    config.quant[2] = quant_word(3, 0)
    config.quant[5] = quant_word(1, 1)
    config.quant[13] = quant_word(3, 1)
    config.quant[21] = quant_word(5, 2)
    for output, centre in enumerate((-3, -1, 1, 3)):
        set_class_weight(weights, output, 7, 8 * centre)
        set_class_weight(weights, output, 4, -centre * centre)
        config.quant[24 + output] = quant_word(1, 6)
    set_class_weight(weights, 4, 5, 1)
    config.quant[28] = quant_word(1, 1)
    set_class_weight(weights, 5, 5, -1)
    config.quant[29] = quant_word(1, 1)
    set_class_weight(weights, 6, 2, 1)
    set_class_weight(weights, 6, 4, -2)
    config.quant[30] = quant_word(1, 0)
    config.weights = weights

    # pixels whose label a rounding or saturation rule decides
    grid = [(intensity, tag) for intensity in range(256) for tag in range(0, 256, 3)]
    label = local_labeller(config)
    exact = {key: label(model.stored_pixel(1000, *key)) for key in grid}
    chosen = []
    exact_requant = model.requant
    try:
        for rule in REQUANT_RULES:
            model.requant = requant_variant(rule)
            flips = [key for key in grid if label(model.stored_pixel(1000, *key)) != exact[key]]
            assert flips, rule
            chosen += rng.sample(flips, min(4, len(flips)))
    finally:
        model.requant = exact_requant

    # the rest vote: equal distances around a few depths, labels set by the tag
    positions = [(column, row) for column in range(width) for row in range(ROWS)]
    special = dict(zip(rng.sample(positions, len(chosen)), chosen))
    levels = [rng.randint(800, 4000) for _ in range(3)]
    image = {}
    for column, row in positions:
        if (column, row) not in special and rng.random() < 0.08:
            continue
        level = levels[(column // 2 + row // 7) % 3]
        depth = level + rng.choice((-4, -3, -3, 0, 0, 0, 3, 3, 4, 40))
        if (column, row) in special:
            intensity, tag = special[(column, row)]
        else:
            intensity, tag = 128, 128 + 16 * rng.choice((-3, -1, 1, 3))
        image[(column, row)] = (depth, intensity, tag)

    stream = Stream(rng, width)
    stream.synchronise(5)
    for column in range(width):
        rows = [row for row in range(ROWS) if (column, row) in image]
        rng.shuffle(rows)
        for row in rows:
            stream.point(column, row, *image[(column, row)])
    stream.end_revolution()

    stop = stream.tlast_indices()[-1] - 30
    pixels, _ = model.simulate(config, stream.beats, stop)
    for (column, row), key in special.items():
        assert model.split_pixel(pixels[64 * column + row][0])["label"] == exact[key]
    return config, stream, stop, "labels decided by half-way rounding, saturation, shift 0, kNN ties"


def closedist4():
    rng = random.Random(606)
    width = 10
    config = Config(col_scale=width, close_dist=4, knn_cutoff=200, class_count=16)
    config.row_table = rng.sample(range(ROWS), ROWS)
    stream = Stream(rng, width)
    stream.synchronise(5)
    view = scene(rng, width)
    points = []
    for column in range(width):
        for beam in range(ROWS):
            for _ in range(2):
                # a point may trail by up to three columns, which close distance 4 still admits
                points.append((column + rng.random() * 3.9, column, beam))
    points.sort()
    for _, column, beam in points:
        if rng.random() < 0.03:
            stream.point(column, beam, 0)
        else:
            scene_point(stream, view, column, beam, config.row_table[beam], rng.choice((0, 0, 0, 300)))
    stream.end_revolution()
    return config, stream, stream.stop_after(0.6), "dense columns out of order within the window"


def colscale1():
    rng = random.Random(707)
    width = 2
    config = Config(col_scale=width, close_dist=4, knn_cutoff=300, class_count=5)
    stream = Stream(rng, width)
    stream.synchronise(3)
    view = scene(rng, width)
    for column in range(width):
        for _ in range(110):
            row = rng.randrange(ROWS)
            if rng.random() < 0.05:
                stream.point(column, row, 0)
            else:
                scene_point(stream, view, column, row, row)
    stream.end_revolution()
    return config, stream, stream.stop_after(0.5), "two columns a revolution"


def class_buffer():
    rng = random.Random(808)
    width = 10
    config = Config(col_scale=width, close_dist=2, knn_cutoff=200, class_count=12)
    config.row_table = rng.sample(range(ROWS), ROWS)
    margin_network(config, 6, tag_weight=1)
    rows = inverse(config.row_table)
    stream = Stream(rng, width)
    stream.synchronise(5)
    for revolution in range(2):
        view = scene(rng, width)
        for column in range(width):
            scatter(stream, view, rows, column, rng.randint(25, 45))
        stream.end_revolution()
    stop = stream.stop_after(0.5)

    pixels, _ = model.simulate(config, stream.beats, stop)
    for data, _ in pixels:
        pixel = model.split_pixel(data)
        assert pixel["empty"] or pixel["label"] == 6, pixel
    return config, stream, stop, "class 6 of 12 wins every non-empty pixel by a wide margin"


def weight_halves():
    rng = random.Random(909)
    width = 10
    config = Config(col_scale=width, close_dist=2, knn_cutoff=160, class_count=16)
    config.row_table = rng.sample(range(ROWS), ROWS)
    rows = inverse(config.row_table)
    stream = Stream(rng, width)
    stream.synchronise(5)
    for revolution in range(2):
        view = scene(rng, width)
        for column in range(width):
            scatter(stream, view, rows, column, rng.randint(50, 70), no_return=0.03)
        stream.end_revolution()
    stop = stream.stop_after(0.5)

    # no relu, and a wider reach, so that few outputs of any channel saturate or sit at 0
    images, _ = model.ingest(config, stream.beats, stop)
    config.weights = distinct_weights(rng)
    fit_scales(rng, config, images, reach=(60, 90), fraction=0.99, relu=False)
    for layer, (saturated, zero) in enumerate(channel_spread(config, images, (2, 3, 6, 7)), 1):
        print(f"  weight_halves layer {layer}, outputs 2, 3, 6 and 7: at most {saturated:.1%} saturated, {zero:.1%} at 0")
        assert saturated < 0.05 and zero < 0.1, (saturated, zero)
    return config, stream, stop, "weights distinct in every byte of a word and of a tap group, no relu"


def upper_classes():
    rng = random.Random(1010)
    width = 10
    config = Config(col_scale=width, close_dist=2, knn_cutoff=120)
    tag_network(config)
    # shift 5 rather than 6 doubles the margin between neighbouring classes
    for output in range(model.CLASSES):
        config.quant[24 + output] = quant_word(1, 5)
    config.row_table = rng.sample(range(ROWS), ROWS)
    rows = inverse(config.row_table)

    stream = Stream(rng, width)
    stream.synchronise(5)
    for revolution in range(2):
        depth, intensity, tag = scene(rng, width)
        background = [rng.choice((12, 15)) for _ in range(width)]
        classes = [[background[column]] * ROWS for column in range(width)]
        for _ in range(width):
            label = rng.randint(8, 15)
            first_column = rng.randrange(width)
            first_row = rng.randrange(ROWS - 6)
            for column in range(first_column, min(width, first_column + rng.randint(1, 3))):
                for row in range(first_row, min(ROWS, first_row + rng.randint(3, 10))):
                    classes[column][row] = label
        for column in range(width):
            tag[column] = [16 * label + rng.randint(-2, 2) for label in classes[column]]
        view = (depth, intensity, tag)
        for column in range(width):
            scatter(stream, view, rows, column, rng.randint(30, 50))
        stream.end_revolution()
    stop = stream.stop_after(0.5)

    # the network label of a non-empty pixel is the class its tag was made for
    pixels, _ = model.simulate(config, stream.beats, stop)
    images, _ = model.ingest(config, stream.beats, stop)
    stored = [pixel for image in images for column in image for pixel in column]
    for (data, _), pixel in zip(pixels, stored):
        if pixel & 0xFFFF:
            tag = (pixel >> 24) & 0xFF
            assert model.split_pixel(data)["label"] == round(tag / 16), (tag, model.split_pixel(data))
    return config, stream, stop, "16 classes, labels 8 to 15 with 12 and 15 the most common"


CASE_BUILDERS = {
    "basic": basic,
    "workload": workload,
    "workload_long": workload_long,
    "forward": forward,
    "revolution": revolution,
    "requant_knn": requant_knn,
    "closedist4": closedist4,
    "colscale1": colscale1,
    "class_buffer": class_buffer,
    "weight_halves": weight_halves,
    "upper_classes": upper_classes,
}

RANDOM_NETWORK = {"basic", "workload", "workload_long", "revolution", "closedist4", "colscale1"}

SENSITIVE = {"requant_knn": REQUANT_RULES + KNN_RULES}

FAULTS = {
    "class_buffer": class_buffer_faults,
    "weight_halves": half_word_faults,
    "upper_classes": upper_class_faults,
}

# one label on every non-empty pixel leaves the kNN nothing to change
ONE_LABEL = {"class_buffer"}


def back_to_back(config, beats, first):
    # points that follow a point of the same column on the same pixel, or on the other pixel of its word
    same_pixel = same_word = 0
    previous = None
    for data, last in beats[first:]:
        azimuth, _, _, _, beam = model.split_point(data)
        column = (azimuth * config.col_scale) >> 16
        row = config.row_table[beam]
        if previous and previous[0] == column:
            same_pixel += previous[1] == row
            same_word += previous[1] != row and previous[1] // 2 == row // 2
        previous = None if last else (column, row)
    return same_pixel, same_word


# files

def write_hex(path, entries, digits, count=True):
    lines = [f"{len(entries):0{digits}x}"] if count else []
    lines += [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def build(name):
    config, stream, stop, summary = CASE_BUILDERS[name]()
    beats = stream.beats
    if name in RANDOM_NETWORK:
        images, _ = model.ingest(config, beats, stop)
        random_network(random.Random(name), config, images)
    check_ring(config, beats, stop)

    # the run must end on the last beat, in the revolution that the stop falls in
    marks = stream.tlast_indices()
    assert marks[-1] == len(beats) - 1 and marks[-2] + 8 < stop < marks[-1]
    pixels, counters = model.simulate(config, beats, stop)
    assert counters["revolutions"] == len(marks) - 1
    assert counters["points_admitted"] + counters["points_no_return"] + counters["points_late"] == len(beats) - marks[0] - 1

    labels = Counter(model.split_pixel(data)["label"] for data, _ in pixels)
    filled_labels = Counter(model.split_pixel(data)["label"] for data, _ in pixels if not model.split_pixel(data)["empty"])
    refined = sum(model.split_pixel(data)["label"] != model.split_pixel(data)["refined"] for data, _ in pixels)
    if name not in ONE_LABEL:
        assert len(labels) >= 3 and max(labels.values()) < 0.85 * len(pixels), labels
        assert refined > 0

    changed = sensitivity(config, beats, stop, pixels)
    for rule in SENSITIVE.get(name, ()):
        assert changed[rule] > 0, (name, rule)

    # every fault must change at least a tenth of the non-empty pixels
    filled = sum(filled_labels.values())
    faults = fault_changes(config, beats, stop, pixels, FAULTS[name](config)) if name in FAULTS else {}
    for rule, count in faults.items():
        assert count >= 0.1 * filled, (name, rule, count, filled)

    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "config.hex", [address << 32 | data for address, data in model.config_writes(config)], 16)
    write_hex(folder / "points.hex", [int(last) << 64 | data for data, last in beats], 17)
    write_hex(folder / "pixels.hex", [int(last) << 64 | data for data, last in pixels], 17)
    meta = [stop, counters["points_admitted"], counters["points_no_return"], counters["points_late"],
            counters["revolutions"], counters["errors"]]
    write_hex(folder / "meta.hex", meta, 8, count=False)

    return {
        "name": name,
        "width": config.col_scale,
        "close_dist": config.close_dist,
        "points": len(beats),
        "pixels": len(pixels),
        "counters": counters,
        "stop": stop,
        "synchronising": marks[0] + 1,
        "back_to_back": back_to_back(config, beats, marks[0] + 1),
        "labels": len(labels),
        "histogram": sorted(filled_labels.items()),
        "empty_histogram": sorted((labels - filled_labels).items()),
        "refined": refined,
        "changed": changed,
        "faults": faults,
        "summary": summary,
    }


def write_readme(results):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in these folders is generated by ``model/gen_cases.py`` from the",
        "reference model and is committed with it. Run ``python3 model/gen_cases.py``",
        "after a change to the model or the generator, and never edit a case by hand.",
        "",
        "Each case is read by the testbench with ``$readmemh``. Every file but",
        "``meta.hex`` starts with the count of the entries that follow.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Entry",
        "   * - ``config.hex``",
        "     - AHB write performed while idle, ``{20'h0, addr[11:0], data[31:0]}``",
        "   * - ``points.hex``",
        "     - point beat, ``{3'b0, tlast, tdata[63:0]}``, starting with the beats",
        "       discarded while the block synchronises",
        "   * - ``pixels.hex``",
        "     - expected pixel beat, ``{3'b0, tlast, tdata[63:0]}``",
        "   * - ``meta.hex``",
        "     - stop index, then the expected ``POINTS_ADMITTED``, ``POINTS_NO_RETURN``,",
        "       ``POINTS_LATE``, ``REVOLUTIONS`` and ``ERRORS`` bit 0",
        "",
        "The testbench holds ``pt_tvalid`` low before the point at the stop index,",
        "writes ``run`` 0 and waits for its response before it sends the rest. The",
        "stop index lies at least eight points after the last-but-one ``pt_tlast``,",
        "so the run ends on the last point of the file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - W",
        "     - Close distance",
        "     - Revolutions",
        "     - Points",
        "     - Pixels",
        "     - Late",
        "     - Content",
    ]
    for result in results:
        counters = result["counters"]
        lines += [
            f"   * - ``{result['name']}``",
            f"     - {result['width']}",
            f"     - {result['close_dist']}",
            f"     - {counters['revolutions']}",
            f"     - {result['points']}",
            f"     - {result['pixels']}",
            f"     - {counters['points_late']}",
            f"     - {result['summary']}",
        ]
    workload = next(result for result in results if result["name"] == "workload")
    lines += [
        "",
        f"The ``workload`` case sends {workload['synchronising']} synchronising points and then",
        f"{workload['width']} columns of exactly 128 points each, so the testbench can pace it",
        "by groups of 128 points.",
    ]
    (CASES / "README.rst").write_text("\n".join(lines) + "\n")


def main(names):
    results = []
    for name in names or CASE_BUILDERS:
        result = build(name)
        results.append(result)
        counters = result["counters"]
        print(f"{name}: W {result['width']}, {result['points']} points, {result['pixels']} pixels, stop {result['stop']}, "
              f"admitted {counters['points_admitted']}, no return {counters['points_no_return']}, "
              f"late {counters['points_late']}, revolutions {counters['revolutions']}, errors {counters['errors']}, "
              f"labels {result['labels']}, refined {result['refined']}")
        print("  back to back: {} on one pixel, {} on the other pixel of one word".format(*result["back_to_back"]))
        print("  changed by rule: " + ", ".join(f"{rule} {count}" for rule, count in result["changed"].items()))
        print("  labels of non-empty pixels: " + ", ".join(f"{label} {count}" for label, count in result["histogram"]))
        print("  labels of empty pixels: " + ", ".join(f"{label} {count}" for label, count in result["empty_histogram"]))
        if result["faults"]:
            print("  changed by fault: " + ", ".join(f"{rule} {count}" for rule, count in result["faults"].items()))
    if not names:
        write_readme(results)


if __name__ == "__main__":
    main(sys.argv[1:])
