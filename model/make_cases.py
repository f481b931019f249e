#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

import texel_model as tm

CASE_FILES = ("requests.hex", "beats.hex")
TITLE = "// made by model/make_cases.py from model/texel_model.py, do not edit\n"
CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def fixed(texels):
    return int(round(texels * 256))


def texture(base_block, pitch_blocks, width, height, wrap=0):
    return dict(base_block=base_block, pitch_blocks=pitch_blocks, width_m1=width - 1,
                height_m1=height - 1, wrap=wrap)


def sample(surface, center_u, center_v, step_u=0.0, step_v=0.0, count=16):
    return tm.Request(center_u=fixed(center_u), center_v=fixed(center_v), step_u=fixed(step_u),
                      step_v=fixed(step_v), count_m1=count - 1, **surface)


def walk(generator, surface, center_u, center_v, length, degrees, count=16):
    angle = math.radians(degrees)
    return sample(surface, center_u, center_v, length * math.cos(angle), length * math.sin(angle), count)


def build_requests():
    generator = random.Random(20240611)
    square = texture(0x2000, 16, 256, 256)
    small_wrap = texture(0x3000, 4, 64, 64, wrap=1)
    odd = texture(0x4000, 63, 1000, 300)
    odd_wrap = texture(0x4000, 63, 1000, 300, wrap=1)
    single = texture(0x4800, 1, 1, 1)
    single_wrap = texture(0x4800, 1, 1, 1, wrap=1)
    column = texture(0x4900, 1, 1, 4096)
    row = texture(0x4A00, 255, 4096, 16)
    top = texture((1 << 25) - 3, 255, 256, 256)
    no_pitch = texture(0x5000, 0, 64, 64)
    narrow = texture(0x6000, 8, 128, 128)
    first = texture(0x7000, 4, 64, 32)
    second = texture(0x7008, 4, 64, 32)
    requests = []

    # probe counts
    for count in range(1, 17):
        requests.append(walk(generator, square, generator.uniform(40, 200), generator.uniform(40, 200),
                             generator.uniform(0.25, 1.0), generator.choice((0, 90, 180, 270)) +
                             generator.uniform(-14, 14), count))
    for count in range(1, 17):
        requests.append(walk(generator, square, generator.uniform(40, 200), generator.uniform(40, 200),
                             generator.uniform(0.0, 3.0), generator.uniform(0, 360), count))

    # step zero
    for count in (1, 2, 4, 13, 16):
        requests.append(sample(square, generator.uniform(0, 255), generator.uniform(0, 255), count=count))

    # clamp at the edges
    for center_u, center_v in ((-0.3, 10.2), (-50.0, -50.0), (255.7, 100.1), (300.0, 300.0),
                               (128.4, -0.5), (128.2, 255.5), (-4095.0, 4095.99), (4095.99, -4096.0)):
        requests.append(sample(square, center_u, center_v, 0.7, 0.1))
    requests.append(sample(square, 2.0, 30.0, 1.0, 0.0))
    requests.append(sample(square, 30.0, 253.0, 0.0, 1.0))
    requests.append(sample(odd, 995.3, 297.6, 0.9, 0.9))
    requests.append(sample(odd, -1.0, 150.0, -1.0, 0.2))

    # wrap
    for center_u, center_v in ((0.5, 0.5), (63.5, 63.5), (-100.25, 10.0), (200.5, -3.75),
                               (-4096.0, 4095.5), (31.0, 63.9)):
        requests.append(sample(small_wrap, center_u, center_v, 1.0, 0.2))
        requests.append(sample(small_wrap, center_u, center_v, -0.1, -0.9))
    requests.append(sample(odd_wrap, 999.5, 299.5, 0.8, 0.3))
    requests.append(sample(odd_wrap, -2.0, -2.0, -0.6, 0.6))

    # degenerate textures
    for surface in (single, single_wrap):
        requests.append(sample(surface, 0.5, 0.5, 0.6, 0.0))
        requests.append(sample(surface, -7.3, 9.1, 0.0, -1.0, count=5))
    requests.append(sample(column, 0.2, 2000.5, 0.0, 1.0))
    requests.append(sample(row, 4090.0, 8.0, 1.0, 0.0))
    requests.append(sample(top, 20.0, 15.0, 1.0, 0.1))
    requests.append(sample(top, 250.0, 250.0, 0.9, 0.9, count=11))
    requests.append(sample(no_pitch, 10.0, 10.0, 0.0, 2.0))

    # longest steps
    requests.append(sample(square, 128.0, 128.0, -8.0, 0.0))
    requests.append(sample(square, 128.0, 128.0, 0.0, 7.99609375))
    requests.append(sample(square, 128.0, 128.0, 7.99609375, -8.0, count=15))

    # fractions
    for _ in range(8):
        requests.append(sample(square, generator.randrange(20, 230) + generator.randrange(256) / 256,
                               generator.randrange(20, 230) + generator.randrange(256) / 256,
                               generator.randrange(-256, 257) / 256, generator.randrange(-256, 257) / 256,
                               generator.randrange(1, 17)))

    # two textures 8 KB apart at one footprint, back to back
    for _ in range(3):
        center_u = generator.uniform(10, 54)
        center_v = generator.uniform(6, 26)
        requests.append(sample(first, center_u, center_v, 0.6, 0.1))
        requests.append(sample(second, center_u, center_v, 0.6, 0.1))

    # vertical walk with step 4 in a texture 128 texels wide
    for center_u in (3.5, 64.25, 126.75):
        requests.append(sample(narrow, center_u, 64.0, 0.0, 4.0))

    # steeper walks and longer steps
    for degrees in (45, 135, 225, 315):
        requests.append(walk(generator, square, 128.0, 128.0, 1.0, degrees))
    for length in (1.25, 1.5, 2.0):
        requests.append(walk(generator, square, 100.0, 90.0, length, generator.uniform(-14, 14)))

    # any field value
    for _ in range(40):
        requests.append(tm.decode_request(generator.getrandbits(128)))
    return requests


def write_cases(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    requests = build_requests()
    request_lines = [TITLE]
    beat_lines = [TITLE]
    for request in requests:
        request_lines.append(f"1{tm.encode_request(request):032x}\n")
        for beat in tm.beats(request):
            word = beat.data << 69 | beat.weight << 5 | beat.lanes << 1 | beat.last
            beat_lines.append(f"{word:0146x}\n")
    (folder / "requests.hex").write_text("".join(request_lines))
    (folder / "beats.hex").write_text("".join(beat_lines))
    return len(requests), len(beat_lines) - 1


if __name__ == "__main__":
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else CASE_FOLDER
    request_count, beat_count = write_cases(target)
    print(f"{request_count} requests, {beat_count} beats in {target}")
