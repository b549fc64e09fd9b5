# =============================================================================
# test_bgs_model.py : hand-computed checks of the reference model
# =============================================================================

import pytest

from bgs_model import (
    BlockModel, OffsetBeat, SliceConfig, TopConfig, Walk, address_of, bank_of, column_inside, gate,
    group_word_index, group_word_pixel, prior_axis, prior_sample, row_valid, sat8, signed, taps,
)


def fixed(value, fraction_bits):
    return round(value * (1 << fraction_bits))


# -----------------------------------------------------------------------------
# Bank map
# -----------------------------------------------------------------------------

def example_beat():
    # Level points (5.5, 9.5), (2.5, 4.5) and (1.5, 2.5) from a position of (4, 8)
    return OffsetBeat(offset_x=(24, 8, 8), offset_y=(24, 8, 8), level_weight=(15, 15, 15))


def test_bank_map_example_table():
    expected = {
        0: ([(5, 9), (6, 9), (5, 10), (6, 10)], [3, 6, 5, 0]),
        1: ([(2, 4), (3, 4), (2, 5), (3, 5)], [4, 5, 6, 7]),
        2: ([(1, 2), (2, 2), (1, 3), (2, 3)], [5, 0, 7, 2]),
    }
    cell = taps(fixed(4, 12), fixed(8, 12), example_beat())
    for level, (pixels, banks) in expected.items():
        level_taps = cell[4 * level:4 * level + 4]
        assert [(tap.x, tap.y) for tap in level_taps] == pixels
        assert [bank_of(tap.x, tap.y) for tap in level_taps] == banks
        assert all(tap.weight > 0 for tap in level_taps)
    counts = [sum(bank_of(tap.x, tap.y) == bank for tap in cell) for bank in range(8)]
    assert counts[5] == 3
    assert counts[1] == 0


def test_four_taps_of_a_level_use_four_banks():
    for y in range(-3, 40):
        for x in range(-3, 40):
            banks = {bank_of(x, y), bank_of(x + 1, y), bank_of(x, y + 1), bank_of(x + 1, y + 1)}
            assert len(banks) == 4


def test_addresses_fill_their_ranges_without_overlap():
    ranges = {0: (0, 191), 1: (192, 239), 2: (240, 251)}
    seen = set()
    for group in range(12):
        for index in range(168):
            level, x, row = group_word_pixel(index)
            y = group * (4 >> level) + row
            address = address_of(level, x, y)
            low, high = ranges[level]
            assert low <= address <= high
            place = (bank_of(x, y), address)
            assert place not in seen
            seen.add(place)
    assert len(seen) == 12 * 168


def test_address_examples():
    # Level 0 row 9 is slot 2 ring row 9, word 4 * 32 / 4 + 5 / 4
    assert address_of(0, 5, 9) == 4 * 8 + 1
    # Level 1 row 5 of group 2 is ring row 5, so word 192 + 2 * 4 + 0
    assert address_of(1, 3, 5) == 200
    # Level 2 row 13 is slot 1, so word 240 + 0 * 2 + 1
    assert address_of(2, 7, 13) == 241
    # Group 12 shares slot 0 with group 0
    assert address_of(0, 9, 48) == address_of(0, 9, 0)


def test_group_word_order():
    assert group_word_index(0, 0, 4) == 0
    assert group_word_index(0, 31, 7) == 127
    assert group_word_index(1, 0, 2) == 128
    assert group_word_index(1, 15, 3) == 159
    assert group_word_index(2, 7, 9) == 167
    for index in range(168):
        level, x, row = group_word_pixel(index)
        assert group_word_index(level, x, row) == index


# -----------------------------------------------------------------------------
# Walk, taps and validity
# -----------------------------------------------------------------------------

def test_walk_lines_and_prior():
    config = TopConfig(origin_x=fixed(1.5, 12), origin_y=fixed(2, 12), column_step_x=fixed(1, 12),
                       column_step_y=fixed(0.25, 12), row_step_x=fixed(-0.5, 12), row_step_y=fixed(1, 12),
                       line_length=3, prior_step=fixed(0.75, 6))
    walk = Walk()
    walk.restart(config)
    seen = []
    for _ in range(5):
        seen.append((walk.pos_x / 4096, walk.pos_y / 4096, walk.column, walk.prior_x, walk.prior_y))
        walk.step(config)
    assert seen == [
        (1.5, 2.0, 0, 0, 0),
        (2.5, 2.25, 1, 48, 0),
        (3.5, 2.5, 2, 96, 0),
        (1.0, 3.0, 0, 0, 48),
        (2.0, 3.25, 1, 48, 48),
    ]


def test_walk_line_length_zero_is_1024_and_positions_wrap():
    config = TopConfig(origin_x=0x7FFFFF, column_step_x=1, line_length=0, prior_step=0xFF)
    walk = Walk()
    walk.restart(config)
    walk.step(config)
    assert walk.pos_x == -0x800000
    for _ in range(1022):
        walk.step(config)
    assert walk.column == 1023
    assert walk.prior_x == (1023 * 0xFF) & 0xFFF
    walk.step(config)
    assert walk.column == 0 and walk.prior_x == 0 and walk.prior_y == 0xFF


def test_tap_weights_and_fractions():
    beat = OffsetBeat(offset_x=(8, -8, 0), offset_y=(8, 0, -1), level_weight=(15, 8, 1))
    cell = taps(0, 0, beat)
    # Level 0 at (0.5, 0.5): 64 each, times 15/16
    assert [(t.x, t.y, t.weight) for t in cell[0:4]] == [(0, 0, 60), (1, 0, 60), (0, 1, 60), (1, 1, 60)]
    # Level 1 at (-0.5, 0): fx 8, fy 0
    assert [(t.x, t.y, t.weight) for t in cell[4:8]] == [(-1, 0, 64), (0, 0, 64), (-1, 1, 0), (0, 1, 0)]
    # Level 2 at (0, -1/16): fy 15
    assert [(t.x, t.y, t.weight) for t in cell[8:12]] == [(0, -1, 1), (1, -1, 0), (0, 0, 15), (1, 0, 0)]


def test_level_shift_of_position():
    # Position (37.75, 70.5) is (18.875, 35.25) on level 1 and (9.4375, 17.625) on level 2
    cell = taps(fixed(37.75, 12), fixed(70.5, 12), OffsetBeat(level_weight=(16 - 1, 15, 15)))
    assert (cell[0].x, cell[0].y) == (37, 70)
    assert (cell[4].x, cell[4].y) == (18, 35)
    assert (cell[8].x, cell[8].y) == (9, 17)
    assert cell[8].weight == ((16 - 7) * (16 - 10) * 15) >> 4


def test_q12_4_coordinate_wraps():
    # 2047.9375 plus 0.0625 wraps to -2048
    cell = taps(fixed(2047.9375, 12), 0, OffsetBeat(offset_x=(1, 0, 0), level_weight=(15, 0, 0)))
    assert cell[0].x == -2048


def test_row_validity_and_aliasing():
    from bgs_model import Tap
    base = 1
    # Rows 4 to 35 of level 0 form the window of base 1
    assert row_valid(Tap(0, 3, 4, 1), base)
    assert row_valid(Tap(0, 3, 35, 1), base)
    # One row above the window and rows 44 to 47 below the base alias onto one slot
    for y in (3, 48, 49, 50, 51):
        assert not row_valid(Tap(0, 3, y, 1), base)
    assert address_of(0, 3, 3) == address_of(0, 3, 51)
    assert bank_of(3, 3) == bank_of(3, 51)
    # Level 1 and level 2 edges
    assert not row_valid(Tap(1, 0, 1, 0), base) and row_valid(Tap(1, 0, 2, 0), base)
    assert row_valid(Tap(2, 0, 8, 0), base) and not row_valid(Tap(2, 0, 9, 0), base)
    assert not row_valid(Tap(0, 0, -1, 0), 0)
    assert not row_valid(Tap(2, 0, 256, 0), 250)
    assert row_valid(Tap(2, 0, 255, 0), 250)
    assert not column_inside(Tap(0, 32, 4, 1)) and not column_inside(Tap(2, -1, 4, 1))
    assert column_inside(Tap(1, 15, 4, 1))


# -----------------------------------------------------------------------------
# Prior, accumulation and gate
# -----------------------------------------------------------------------------

def test_prior_axis():
    assert prior_axis(0) == (0, 1, 0)
    assert prior_axis(fixed(2.75, 6)) == (2, 3, 12)
    assert prior_axis(fixed(30 + 63 / 64, 6)) == (30, 31, 15)
    assert prior_axis(fixed(31, 6)) == (31, 31, 0)
    assert prior_axis(0xFFF) == (31, 31, 0)


def test_prior_sample_by_hand():
    raster = [0] * 1024
    raster[2 * 32 + 1] = 0x000000C8
    raster[2 * 32 + 2] = 0x00000064
    raster[3 * 32 + 1] = 0x00000020
    raster[3 * 32 + 2] = 0xFF000000
    # x = 1.25 (fx 4), y = 2.5 (fy 8)
    sample = prior_sample(raster, fixed(1.25, 6), fixed(2.5, 6))
    assert sample[0] == (12 * 8 * 200 + 4 * 8 * 100 + 12 * 8 * 32 + 0) >> 8
    assert sample[3] == (4 * 8 * 255) >> 8
    assert sample[1] == 0 and sample[2] == 0


def test_gate_by_hand():
    config = SliceConfig()
    config.table = list(range(64))
    config.table[37] = 128
    config.bias = [5 * 256, -40 * 256, 100 * 256, 0]
    config.weight[3] = [1, -1, 2, -2]
    assert gate(100, [0, 0, 0, 0], config, 0) == 50
    assert gate(-100, [0, 0, 0, 0], config, 0) == -50
    # Below the table: index clamps to 0, whose entry is 0
    assert gate(127, [0, 0, 0, 0], config, 1) == 0
    # Above the table: index 63
    assert gate(127, [0, 0, 0, 0], config, 2) == (127 * 63) >> 8
    # z = 255 - 0 + 2 * 255 - 2 * 255 = 255, index 32
    assert gate(-1, [255, 0, 255, 255], config, 3) == -1
    assert gate(-128, [255, 0, 255, 255], config, 3) == (-128 * 32) >> 8


def test_saturation_and_signs():
    assert sat8((12 * 127 * 240) >> 8) == 127
    assert sat8((12 * -128 * 240) >> 8) == -128
    assert (-1) >> 8 == -1
    assert signed(0x80, 8) == -128 and signed(0x7F, 8) == 127


def test_register_images_round_trip():
    top = TopConfig(origin_x=-5, origin_y=0x123456, column_step_x=-4096, column_step_y=7,
                    row_step_x=3, row_step_y=-2, line_length=1023, prior_step=200)
    assert TopConfig.from_registers(top.registers()) == top
    config = SliceConfig()
    config.weight = [[-128, 127, -1, 5], [1, 2, 3, 4], [0, 0, 0, 0], [-7, 7, -7, 7]]
    config.bias = [-32768, 32767, 0, -1]
    config.table = [(7 * index + 3) & 0xFF for index in range(64)]
    image = config.registers()
    assert image[0x10] == 0x7F80 and image[0x11] == 0x05FF
    assert image[0x20] == (3 | (10 << 8))
    assert SliceConfig.from_registers(image) == config


def test_offset_beat_fields():
    beat = OffsetBeat(offset_x=(-1, 2, -128), offset_y=(127, -2, 3), level_weight=(1, 2, 15), advance=1, frame_start=1)
    word = beat.pack()
    assert word == 0x3F21_0380_FE02_7FFF
    assert OffsetBeat.unpack(word | (3 << 62)) == beat


# -----------------------------------------------------------------------------
# Whole cells
# -----------------------------------------------------------------------------

def one_frame_model(feature_value, prior_value, slice_config, top=None):
    model = BlockModel()
    top = top or TopConfig(origin_x=fixed(4, 12), origin_y=fixed(4, 12), line_length=4)
    model.add_config(top.registers(), [slice_config.registers()] * 4)
    for index in range(168 * 3):
        model.add_feature(feature_value, index == 0)
    for _ in range(1024):
        model.add_map(prior_value)
    return model


def test_cell_by_hand():
    config = SliceConfig()
    config.table = [255] * 64
    feature = int.from_bytes(bytes([10, 0xF6, 127, 0x80] * 4), "little")
    model = one_frame_model(feature, 0, config)
    # Level 0 and 1 taps at integer points: one tap of weight 240 each; level 2 weight 0
    beat = OffsetBeat(level_weight=(15, 15, 0), frame_start=1)
    fused, user = model.cell(beat.pack())
    acc = [10 * 480, -10 * 480, 127 * 480, -128 * 480]
    expected = [(sat8(value >> 8) * 255) >> 8 for value in acc]
    assert [signed(fused >> (8 * c), 8) for c in range(4)] == expected
    assert expected == [17, -19, 126, -128]
    assert user == 2


def test_error_flag_and_padding():
    config = SliceConfig()
    config.table = [128] * 64
    feature = int.from_bytes(bytes([64] * 16), "little")
    model = one_frame_model(feature, 0, config, TopConfig(line_length=4))
    # Level 0 at (-0.5, 0.5): column -1 is padding, no flag
    fused, user = model.cell(OffsetBeat(offset_x=(-8, 0, 0), offset_y=(8, 0, 0), level_weight=(15, 0, 0), frame_start=1).pack())
    assert user == 2
    assert signed(fused, 8) == ((((64 * 60 * 2) >> 8) * 128) >> 8)
    # Level 0 at (0, -0.5): row -1 is invalid, sets the flag and adds nothing
    fused, user = model.cell(OffsetBeat(offset_y=(-8, 0, 0), level_weight=(15, 0, 0)).pack())
    assert user == 1
    assert signed(fused, 8) == ((((64 * 120) >> 8) * 128) >> 8)
    # A weight-zero tap on an invalid row still flags
    fused, user = model.cell(OffsetBeat(offset_y=(-16, 0, 0), level_weight=(0, 0, 0)).pack())
    assert user == 1 and fused == 0


def test_advance_moves_the_window_after_the_cell():
    model = one_frame_model(0, 0, SliceConfig(), TopConfig(line_length=4))
    # Level 2 row 0 is group 0: valid for the advancing cell, invalid after it
    beat = OffsetBeat(level_weight=(0, 0, 15), frame_start=1, advance=1)
    assert model.cell(beat.pack())[1] == 2
    assert model.cell(OffsetBeat(level_weight=(0, 0, 15)).pack())[1] == 1


def test_frames_switch_configuration_raster_and_segment():
    model = BlockModel()
    first = SliceConfig()
    first.table = [64] * 64
    second = SliceConfig()
    second.table = [255] * 64
    top = TopConfig(line_length=4)
    model.add_config(top.registers(), [first.registers()] * 4)
    model.add_config(top.registers(), [second.registers()] * 4)
    for segment, value in enumerate((100, 50)):
        word = int.from_bytes(bytes([value] * 16), "little")
        for index in range(2 * 168):
            model.add_feature(word, index == 0)
    for value in (0, 0xFF):
        for _ in range(1024):
            model.add_map(value)
    beat = OffsetBeat(level_weight=(15, 0, 0))
    first_cell = model.cell(OffsetBeat(level_weight=(15, 0, 0), frame_start=1).pack())
    assert signed(first_cell[0], 8) == (((100 * 240) >> 8) * 64) >> 8
    model.cell(beat.pack())
    fused, user = model.cell(OffsetBeat(level_weight=(15, 0, 0), frame_start=1).pack())
    assert user == 2
    assert signed(fused, 8) == (((50 * 240) >> 8) * 255) >> 8
    assert model.raster == 1


def test_cells_before_a_frame_start_use_the_reset_configuration():
    model = BlockModel()
    for index in range(2 * 168):
        model.add_feature(int.from_bytes(bytes([1] * 16), "little"), index == 0)
    for _ in range(1024):
        model.add_map(0)
    assert model.cell(OffsetBeat(level_weight=(15, 15, 15)).pack()) == (0, 0)
    with pytest.raises(ValueError):
        model.cell(OffsetBeat(frame_start=1).pack())
