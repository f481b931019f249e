from dataclasses import dataclass

LINE_BITS = 29
BLOCK_BITS = 25
TEXEL_BITS = 32
PROBES_PER_GROUP = 4
TAG_BANKS = 4
DATA_BANKS = 8
SETS = 128


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


# request fields: name, high bit, low bit, signed
REQUEST_FIELDS = (
    ("base_block", 24, 0, False),
    ("pitch_blocks", 32, 25, False),
    ("width_m1", 44, 33, False),
    ("height_m1", 56, 45, False),
    ("wrap", 57, 57, False),
    ("center_u", 78, 58, True),
    ("center_v", 99, 79, True),
    ("step_u", 111, 100, True),
    ("step_v", 123, 112, True),
    ("count_m1", 127, 124, False),
)


@dataclass(frozen=True)
class Request:
    base_block: int
    pitch_blocks: int
    width_m1: int
    height_m1: int
    wrap: int
    center_u: int
    center_v: int
    step_u: int
    step_v: int
    count_m1: int

    @property
    def count(self):
        return self.count_m1 + 1

    @property
    def beat_count(self):
        return (self.count + 3) // 4


def decode_request(word):
    values = {}
    for name, high, low, is_signed in REQUEST_FIELDS:
        value = field(word, high, low)
        if is_signed:
            value = signed(value, high - low + 1)
        values[name] = value
    return Request(**values)


def encode_request(request):
    word = 0
    for name, high, low, is_signed in REQUEST_FIELDS:
        width = high - low + 1
        value = getattr(request, name)
        if is_signed:
            value = unsigned(value, width)
        elif not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


@dataclass(frozen=True)
class Probe:
    x0: int
    y0: int
    fx: int
    fy: int
    texels: tuple


def probe_position(request, index):
    offset = 2 * index - request.count_m1
    position_u = 2 * request.center_u + offset * request.step_u
    position_v = 2 * request.center_v + offset * request.step_v
    return position_u, position_v


def map_coordinate(value, size_m1, wrap):
    if wrap:
        return value & size_m1
    return min(max(value, 0), size_m1)


def probe(request, index):
    position_u, position_v = probe_position(request, index)
    x0 = position_u >> 9
    y0 = position_v >> 9
    fx = (position_u >> 1) & 0xFF
    fy = (position_v >> 1) & 0xFF
    texels = []
    for dy in (0, 1):
        for dx in (0, 1):
            x = map_coordinate(x0 + dx, request.width_m1, request.wrap)
            y = map_coordinate(y0 + dy, request.height_m1, request.wrap)
            texels.append((x, y))
    return Probe(x0, y0, fx, fy, tuple(texels))


# texture layout

def block_address(request, x, y):
    block = request.base_block + (y >> 4) * request.pitch_blocks + (x >> 4)
    return block & ((1 << BLOCK_BITS) - 1)


def tile_in_block(x, y):
    return ((y >> 3) & 1) << 3 | ((x >> 3) & 1) << 2 | ((y >> 2) & 1) << 1 | ((x >> 2) & 1)


def line_address(request, x, y):
    return block_address(request, x, y) << 4 | tile_in_block(x, y)


def texel_index(x, y):
    return ((y >> 1) & 1) << 3 | ((x >> 1) & 1) << 2 | (y & 1) << 1 | (x & 1)


def quad_in_line(x, y):
    return texel_index(x, y) >> 2


# cache organisation

def set_index(line):
    folded = ((line >> 4) ^ (line >> 7) ^ (line >> 10)) & 0x7
    return folded << 4 | (line & 0xF)


def tag(line):
    return line >> 7


def tag_bank(line):
    return line & 0x3


def line_from_slot(line_tag, set_number):
    low = set_number & 0xF
    folded = ((set_number >> 4) ^ line_tag ^ (line_tag >> 3)) & 0x7
    return line_tag << 7 | folded << 4 | low


def data_bank(quad_x, quad_y):
    return ((quad_x + 2 * (quad_y >> 1)) & 0x3) + 4 * (quad_y & 1)


def texel_data_bank(x, y):
    return data_bank(x >> 1, y >> 1)


# backing memory of the testbench
# a texel value holds line bits 27 to 0 above the texel index, which is mixed with the low line bits so
# that every bit of a texel position changes from line to line

def texel_value(line, index):
    return ((line & 0x0FFFFFFF) << 4 | (index ^ line) & 0xF) ^ ((line >> 28) & 1) << 31


def line_data(line, value=texel_value):
    data = 0
    for index in range(16):
        data |= value(line, index) << (32 * index)
    return data


# beats

@dataclass(frozen=True)
class Beat:
    data: int
    weight: int
    lanes: int
    last: int


def beats(request, value=texel_value):
    result = []
    for beat_number in range(request.beat_count):
        data = 0
        weight = 0
        lanes = 0
        for lane in range(PROBES_PER_GROUP):
            index = PROBES_PER_GROUP * beat_number + lane
            if index >= request.count:
                continue
            sample_probe = probe(request, index)
            lanes |= 1 << lane
            weight |= (sample_probe.fx | sample_probe.fy << 8) << (16 * lane)
            for texel_number, (x, y) in enumerate(sample_probe.texels):
                line = line_address(request, x, y)
                texel = value(line, texel_index(x, y))
                data |= texel << (128 * lane + 32 * texel_number)
        last = int(beat_number == request.beat_count - 1)
        result.append(Beat(data, weight, lanes, last))
    return result


# one-cycle condition of a group

def group_texels(request, group):
    first = PROBES_PER_GROUP * group
    last = min(first + PROBES_PER_GROUP, request.count)
    texels = []
    for index in range(first, last):
        texels.extend(probe(request, index).texels)
    return texels


def group_lines(request, group):
    return sorted({line_address(request, x, y) for x, y in group_texels(request, group)})


def lookup_in_one_cycle(lines):
    banks = {tag_bank(line) for line in lines}
    return len(lines) <= TAG_BANKS and len(banks) == len(lines)


def words_by_bank(request, group):
    banks = {}
    for x, y in group_texels(request, group):
        word = (line_address(request, x, y), quad_in_line(x, y))
        banks.setdefault(texel_data_bank(x, y), set()).add(word)
    return banks


def read_in_one_cycle(request, group):
    return all(len(words) == 1 for words in words_by_bank(request, group).values())


def group_in_one_cycle(request, group):
    return lookup_in_one_cycle(group_lines(request, group)) and read_in_one_cycle(request, group)


def fits_quad_window(quads):
    span_x = max(qx for qx, _ in quads) - min(qx for qx, _ in quads) + 1
    span_y = max(qy for _, qy in quads) - min(qy for _, qy in quads) + 1
    return (span_x <= 4 and span_y <= 2) or (span_x <= 2 and span_y <= 4)


# back-to-back samples, each taking a request cycle and one cycle per group

def stream(requests, request_interval=1, value=texel_value):
    for request in requests:
        for group in range(request.beat_count):
            if not group_in_one_cycle(request, group):
                raise ValueError(f"group {group} of {request} needs more than one cycle")
    stream_beats = [beat for request in requests for beat in beats(request, value)]
    cycles = sum(max(request_interval, request.beat_count) for request in requests)
    texels = PROBES_PER_GROUP * sum(request.count for request in requests)
    return stream_beats, texels / cycles
