import algoma_rip_model as model
from algoma_rip_model import Config, point_data, quant_word


def test_requant_worked_values():
    worked = [(3, 1, 2), (1, 1, 0), (5, 1, 2), (-3, 1, -2), (-1, 1, 0), (-5, 1, -2),
              (6, 2, 2), (-6, 2, -2), (7, 2, 2), (300, 0, 127), (-300, 0, -128)]
    for acc, shift, result in worked:
        assert model.requant(acc, quant_word(1, shift)) == result, (acc, shift)

    assert model.requant(-7, quant_word(1, 0, relu=True)) == 0
    assert model.requant(-7, quant_word(1, 0)) == -7
    assert model.requant(5, quant_word(3, 1)) == 8
    assert model.requant(3 << 29, quant_word(1, 30)) == 2
    assert model.requant(-(3 << 29), quant_word(1, 30)) == -2
    assert model.requant(-(1 << 31), quant_word(0xFFFF, 31)) == -128
    assert model.requant((1 << 31) - 1, quant_word(0xFFFF, 31)) == 127


def test_knn():
    cutoff = 4
    centre = 1000

    # six neighbours at one distance, the first five by row and column vote
    neighbours = [
        (1002, 10, 5, 3), (998, 10, 7, 3), (1002, 11, 4, 2),
        (998, 11, 6, 2), (1002, 12, 5, 1), (998, 12, 6, 2),
    ]
    assert model.knn_label(centre, 9, neighbours, cutoff) == 9
    assert model.knn_label(centre, 9, neighbours[:4] + [neighbours[5]], cutoff) == 2

    # a nearer neighbour outranks an earlier row
    neighbours = [(1003, 0, 0, 4), (1003, 0, 1, 4), (1003, 0, 2, 4), (1001, 4, 4, 7), (1001, 4, 3, 7), (1001, 3, 4, 7)]
    assert model.knn_label(centre, 0, neighbours, cutoff) == 7

    # cutoff is inclusive
    assert model.knn_label(centre, 1, [(1004, 0, 0, 6)], cutoff) == 6
    assert model.knn_label(centre, 1, [(996, 0, 0, 6)], cutoff) == 6
    assert model.knn_label(centre, 1, [(1005, 0, 0, 6), (995, 0, 1, 6)], cutoff) == 1

    # empty neighbours and an empty centre never vote
    assert model.knn_label(centre, 1, [(0, 0, 0, 6)] * 5, 2000) == 1
    assert model.knn_label(0, 1, [(1000, 0, 0, 6)] * 5, cutoff) == 1


def beat(column, row, depth, width, last=False, tag=0):
    azimuth = -(-column * 65536 // width)
    return point_data(azimuth, depth, 0x40, tag, row), last


def test_admission():
    width = 8
    config = Config(col_scale=width, close_dist=2)
    beats = [
        beat(7, 0, 900, width),
        beat(6, 0, 0, width, last=True),
        # revolution 0
        beat(0, 0, 500, width, tag=1),
        beat(0, 0, 500, width, tag=2),
        beat(0, 1, 600, width, tag=3),
        beat(0, 1, 400, width, tag=4),
        beat(3, 5, 300, width),
        beat(2, 5, 300, width),
        beat(1, 5, 300, width),
        beat(4, 5, 0, width),
        beat(5, 5, 300, width),
        beat(7, 6, 0, width, last=True),
        # revolution 1
        beat(6, 2, 200, width),
        beat(4, 2, 200, width),
        beat(5, 2, 200, width),
        beat(3, 2, 200, width, last=True),
        # after the stop
        beat(0, 0, 100, width),
    ]
    trace = []
    images, counters = model.ingest(config, beats, stop_index=13, trace=trace)
    assert len(images) == 2
    assert counters["points_admitted"] == 9
    assert counters["points_no_return"] == 2
    assert counters["points_late"] == 3
    assert counters["revolutions"] == 2
    assert counters["errors"] == model.ERRORS_LATE
    assert [entry[1] for entry in trace] == [0, 0, 0, 0, 3, 2, 5, 14, 13]

    first, second = images
    assert first[0][0] == model.stored_pixel(500, 0x40, 1)
    assert first[0][1] == model.stored_pixel(400, 0x40, 4)
    assert first[3][5] & 0xFFFF == 300 and first[2][5] & 0xFFFF == 300
    assert first[1][5] == 0 and first[4][5] == 0 and first[5][5] & 0xFFFF == 300
    assert first[7][0] == 0
    assert second[6][2] & 0xFFFF == 200 and second[5][2] & 0xFFFF == 200
    assert second[4][2] == 0 and second[3][2] == 0

    # run 0 during synchronising ends the run with no revolution
    images, counters = model.ingest(config, beats, stop_index=0)
    assert images == [] and counters["revolutions"] == 0 and counters["points_admitted"] == 0


def test_beats_and_writes():
    width = 3
    config = Config(col_scale=width, class_count=5)
    pixels, counters = model.simulate(config, [beat(0, 0, 0, width, last=True), beat(1, 9, 1234, width, last=True)])
    assert counters["pixels_out"] == width * 64 == len(pixels)
    assert [index for index, (_, last) in enumerate(pixels) if last] == [width * 64 - 1]
    fields = model.split_pixel(pixels[64 + 9][0])
    assert (fields["depth"], fields["row"], fields["column"], fields["empty"]) == (1234, 9, 1, 0)
    assert model.split_pixel(pixels[0][0])["empty"] == 1

    # zero weights tie every class score, so the lowest class wins
    assert {model.split_pixel(data)["label"] for data, _ in pixels} == {0}
    assert model.class_label([3, 7, -2, 7]) == 1

    config.weights = [byte & 0xFF for byte in range(2048)]
    writes = model.config_writes(config)
    assert len(writes) == 4 + 64 + 40 + 512
    assert (model.WEIGHTS + 4 * 3, 0x0F0E0D0C) in writes
    assert writes[0] == (model.COL_SCALE, width)


def test_features_and_taps():
    assert model.features(0) == (0,) * 8
    pixel = model.stored_pixel(0xABCD, 0x81, 0x7E)
    assert model.features(pixel) == (0x55, 0x73, 0x40, 0x3F, 64, 1, 0xAB - 128, -2)

    weights = [0] * 2048
    weights[32 * (18 * 1 + 9 * 1 + 4) + 8 * 2 + 3] = 0xFE
    weights[32 * 55 + 8 * 3 + 7] = 0x05
    assert model.layer_taps(weights, 2)[4][6][3] == -2
    assert model.class_taps(weights)[7][7] == 5


for test in (test_requant_worked_values, test_knn, test_admission, test_beats_and_writes, test_features_and_taps):
    test()
    print("pass", test.__name__)
