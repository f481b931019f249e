import math
import random
from pathlib import Path

import numpy as np
import pytest

import make_cases
import texel_model as tm

GRID = 16
PERIOD_TEXELS = 8
AXIS_DEGREES = 14.0


def texture(**changes):
    values = dict(base_block=0x1000, pitch_blocks=16, width_m1=255, height_m1=255, wrap=0,
                  center_u=0, center_v=0, step_u=0, step_v=0, count_m1=0)
    values.update(changes)
    return tm.Request(**values)


# request fields

def test_request_round_trip():
    generator = random.Random(5)
    for _ in range(2000):
        word = generator.getrandbits(128)
        assert tm.encode_request(tm.decode_request(word)) == word


def test_request_field_places():
    request = texture(base_block=0x1ABCDEF, pitch_blocks=0x81, width_m1=0xFFE, height_m1=0x123,
                      wrap=1, center_u=-1, center_v=0x0FFFFF, step_u=-0x800, step_v=0x7FF, count_m1=15)
    word = tm.encode_request(request)
    assert word & 0x1FFFFFF == 0x1ABCDEF
    assert word >> 25 & 0xFF == 0x81
    assert word >> 57 & 1 == 1
    assert word >> 58 & 0x1FFFFF == 0x1FFFFF
    assert word >> 100 & 0xFFF == 0x800
    assert word >> 124 == 15


# probes

def test_probe_positions_are_symmetric():
    request = texture(center_u=10 * 256, center_v=20 * 256, step_u=256, step_v=0, count_m1=15)
    positions = [tm.probe_position(request, i)[0] for i in range(16)]
    assert positions[0] == 2 * 10 * 256 - 15 * 256
    assert positions[15] == 2 * 10 * 256 + 15 * 256
    assert positions[0] + positions[15] == 4 * 10 * 256


def test_probe_fraction_and_negative_floor():
    request = texture(center_u=-1 * 256 + 64, center_v=3 * 256 + 128)
    sample_probe = tm.probe(request, 0)
    assert (sample_probe.x0, sample_probe.fx) == (-1, 64)
    assert (sample_probe.y0, sample_probe.fy) == (3, 128)
    assert sample_probe.texels[0] == (0, 3)
    assert sample_probe.texels[3] == (0, 4)


def test_clamp_and_wrap():
    assert tm.map_coordinate(-3, 63, 0) == 0
    assert tm.map_coordinate(70, 63, 0) == 63
    assert tm.map_coordinate(-1, 63, 1) == 63
    assert tm.map_coordinate(64, 63, 1) == 0
    assert tm.map_coordinate(-65, 63, 1) == 63


# layout

def test_line_and_texel_index():
    request = texture(base_block=0x100, pitch_blocks=4)
    assert tm.line_address(request, 0, 0) == 0x1000
    assert tm.line_address(request, 4, 0) == 0x1001
    assert tm.line_address(request, 0, 4) == 0x1002
    assert tm.line_address(request, 12, 12) == 0x100F
    assert tm.line_address(request, 16, 0) == 0x1010
    assert tm.line_address(request, 0, 16) == 0x1040
    assert [tm.texel_index(x, y) for y in range(2) for x in range(2)] == [0, 1, 2, 3]
    assert tm.texel_index(2, 0) == 4
    assert tm.texel_index(0, 2) == 8
    assert tm.texel_index(3, 3) == 15


def test_block_address_wraps():
    request = texture(base_block=(1 << 25) - 1, pitch_blocks=1)
    assert tm.block_address(request, 16, 0) == 0


def test_set_index_fold_and_slot_round_trip():
    assert tm.set_index(0x80) == 0x10
    assert tm.set_index(0x90) == 0x00
    generator = random.Random(7)
    for _ in range(5000):
        line = generator.getrandbits(29)
        assert tm.line_from_slot(tm.tag(line), tm.set_index(line)) == line
        assert tm.tag_bank(line) == tm.set_index(line) & 3


def test_fill_writes_four_banks():
    for tile_x in range(2):
        for tile_y in range(2):
            banks = {tm.texel_data_bank(4 * tile_x + 2 * qx, 4 * tile_y + 2 * qy)
                     for qx in range(2) for qy in range(2)}
            assert len(banks) == 4


def test_every_bank_holds_a_quarter_of_the_quads():
    counts = [0] * tm.DATA_BANKS
    for quad_x in range(8):
        for quad_y in range(8):
            counts[tm.data_bank(quad_x, quad_y)] += 1
    assert counts == [8] * tm.DATA_BANKS


# window property of the bank function

def window_conflicts(bank_function):
    conflicts = []
    for width, height in ((4, 2), (2, 4)):
        for quad_x in range(-8, 8):
            for quad_y in range(-8, 8):
                banks = {bank_function(quad_x + i, quad_y + j)
                         for i in range(width) for j in range(height)}
                if len(banks) != 8:
                    conflicts.append((width, height, quad_x, quad_y))
    return conflicts


def test_quad_windows_hit_eight_banks():
    assert window_conflicts(tm.data_bank) == []


def test_window_check_rejects_diagonal_banks():
    assert window_conflicts(lambda quad_x, quad_y: (quad_x + 3 * quad_y) % 8)


# near-axis walks

def near_axis_steps(limit_degrees, longest):
    tangent = math.tan(math.radians(limit_degrees))
    steps = []
    for step_u in range(-longest, longest + 1):
        for step_v in range(-longest, longest + 1):
            if step_u * step_u + step_v * step_v > longest * longest:
                continue
            major = max(abs(step_u), abs(step_v))
            minor = min(abs(step_u), abs(step_v))
            if minor <= tangent * major + 1e-9:
                steps.append((step_u, step_v))
    return steps


def tile_conflict_table():
    # entry m tells whether the tiles set in the 4 x 4 mask m (bit 4 * row + column) hold two of one tag bank
    table = np.zeros(1 << 16, dtype=bool)
    for mask in range(1 << 16):
        seen = set()
        for bit in range(16):
            if mask >> bit & 1:
                parity = (bit & 1, bit >> 2 & 1)
                if parity in seen:
                    table[mask] = True
                    break
                seen.add(parity)
    return table


TILE_CONFLICT = tile_conflict_table()


def walk_failures(steps):
    starts = np.arange(PERIOD_TEXELS * GRID)
    start_u, start_v = np.meshgrid(starts, starts, indexing="ij")
    start_u = start_u.reshape(-1, 1)
    start_v = start_v.reshape(-1, 1)
    probe_numbers = np.arange(tm.PROBES_PER_GROUP).reshape(1, -1)
    failures = []
    for step_u, step_v in steps:
        x0 = (start_u + probe_numbers * step_u) // GRID + 64
        y0 = (start_v + probe_numbers * step_v) // GRID + 64

        # quad window
        span_x = ((x0.max(axis=1) + 1) >> 1) - (x0.min(axis=1) >> 1) + 1
        span_y = ((y0.max(axis=1) + 1) >> 1) - (y0.min(axis=1) >> 1) + 1
        in_window = ((span_x <= 4) & (span_y <= 2)) | ((span_x <= 2) & (span_y <= 4))

        # lines and tag banks
        first_column = (x0 >> 2).min(axis=1, keepdims=True)
        first_row = (y0 >> 2).min(axis=1, keepdims=True)
        columns = (1 << (x0 >> 2) - first_column) | (1 << ((x0 + 1) >> 2) - first_column)
        rows = (1 << (y0 >> 2) - first_row) | (1 << ((y0 + 1) >> 2) - first_row)
        too_wide = (columns > 15).any(axis=1) | (rows > 15).any(axis=1)
        tiles = np.zeros(len(x0), dtype=np.int64)
        for row in range(4):
            row_hit = (rows >> row) & 1
            tiles |= np.bitwise_or.reduce(row_hit * (columns & 15), axis=1) << (4 * row)
        one_lookup = ~too_wide & ~TILE_CONFLICT[tiles]

        bad = ~(in_window & one_lookup)
        if bad.any():
            index = int(np.argmax(bad))
            failures.append((step_u, step_v, int(start_u[index, 0]), int(start_v[index, 0])))
    return failures


def test_near_axis_groups_fit_one_cycle():
    steps = near_axis_steps(AXIS_DEGREES, GRID)
    assert len(steps) > 200
    assert walk_failures(steps) == []


def test_walk_check_rejects_steeper_and_longer_steps():
    assert walk_failures([(11, 11)])
    assert walk_failures([(24, 0)])


def test_near_axis_requests_fit_one_cycle():
    generator = random.Random(11)
    tangent = math.tan(math.radians(AXIS_DEGREES))
    for _ in range(1500):
        length = generator.uniform(0.0, 1.0)
        angle = math.atan(generator.uniform(-tangent, tangent))
        major = int(math.floor(length * math.cos(angle) * 256))
        minor = int(math.trunc(length * math.sin(angle) * 256))
        if generator.random() < 0.5:
            major = -major
        if generator.random() < 0.5:
            step_u, step_v = major, minor
        else:
            step_u, step_v = minor, major
        request = texture(center_u=generator.randrange(40 * 256, 200 * 256),
                          center_v=generator.randrange(40 * 256, 200 * 256),
                          step_u=step_u, step_v=step_v, count_m1=15)
        for group in range(4):
            assert tm.group_in_one_cycle(request, group), request


# beats

def test_beat_layout():
    request = texture(base_block=0x200, pitch_blocks=2, width_m1=31, height_m1=31,
                      center_u=5 * 256 + 128, center_v=6 * 256 + 64, count_m1=4)
    sample_beats = tm.beats(request)
    assert [beat.lanes for beat in sample_beats] == [0xF, 0x1]
    assert [beat.last for beat in sample_beats] == [0, 1]
    assert sample_beats[1].data >> 128 == 0
    assert sample_beats[1].weight >> 16 == 0
    upper_left = sample_beats[0].data & 0xFFFFFFFF
    assert upper_left == tm.texel_value(tm.line_address(request, 5, 6), tm.texel_index(5, 6))
    assert sample_beats[0].weight & 0xFFFF == 64 << 8 | 128


# back-to-back streams

def test_stream_rate():
    four = [texture(center_u=(40 + 3 * k) * 256 + 64, center_v=60 * 256 + 64, step_u=128, step_v=16, count_m1=3)
            for k in range(8)]
    one = [texture(center_u=(40 + k) * 256, center_v=60 * 256) for k in range(8)]
    stream_beats, rate = tm.stream(four)
    assert stream_beats == [beat for request in four for beat in tm.beats(request)]
    assert rate == 16
    assert tm.stream(four, request_interval=2)[1] == 8
    assert tm.stream(one) == ([beat for request in one for beat in tm.beats(request)], 4)
    assert tm.stream(one[:1] + [texture(step_u=256, count_m1=15)])[1] == 68 / 5
    with pytest.raises(ValueError):
        tm.stream([texture(center_u=40 * 256, step_u=4 * 256, count_m1=3)])


def test_generated_cases_are_current(tmp_path):
    make_cases.write_cases(tmp_path)
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name in make_cases.CASE_FILES:
        assert (tmp_path / name).read_text() == (folder / name).read_text(), name


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-q"]))
