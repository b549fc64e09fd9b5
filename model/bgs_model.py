# =============================================================================
# bgs_model.py : bit-exact reference model of the grid sampler
# =============================================================================

from dataclasses import dataclass, field

LEVELS = 3
TAPS = 12
SLICES = 4
CHANNELS = 16
GROUP_WORDS = 168
GROUP_SLOTS = 12
WINDOW_GROUPS = 8
PRIOR_SIZE = 32
RASTER_WORDS = PRIOR_SIZE * PRIOR_SIZE
LEVEL_BASE = (0, 192, 240)

TOP_REGISTERS = 16
SLICE_REGISTERS = 64
TOP_MASKS = {
    0x01: 0xFFFF, 0x02: 0x00FF, 0x03: 0xFFFF, 0x04: 0x00FF,
    0x05: 0xFFFF, 0x06: 0xFFFF, 0x07: 0xFFFF, 0x08: 0xFFFF,
    0x09: 0x03FF, 0x0A: 0x00FF,
}
SLICE_MASKS = {address: 0xFFFF for address in list(range(0x10, 0x1C)) + list(range(0x20, 0x40))}


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(value):
    return max(-128, min(127, value))


# -----------------------------------------------------------------------------
# Register images
# -----------------------------------------------------------------------------

def register_mask(node, address):
    masks = TOP_MASKS if node == 0 else SLICE_MASKS
    return masks.get(address, 0)


@dataclass
class TopConfig:
    origin_x: int = 0
    origin_y: int = 0
    column_step_x: int = 0
    column_step_y: int = 0
    row_step_x: int = 0
    row_step_y: int = 0
    line_length: int = 0
    prior_step: int = 0

    @classmethod
    def from_registers(cls, registers):
        return cls(
            origin_x=signed(((registers[0x02] & 0xFF) << 16) | registers[0x01], 24),
            origin_y=signed(((registers[0x04] & 0xFF) << 16) | registers[0x03], 24),
            column_step_x=signed(registers[0x05], 16),
            column_step_y=signed(registers[0x06], 16),
            row_step_x=signed(registers[0x07], 16),
            row_step_y=signed(registers[0x08], 16),
            line_length=registers[0x09] & 0x3FF,
            prior_step=registers[0x0A] & 0xFF,
        )

    def registers(self):
        image = [0] * TOP_REGISTERS
        image[0x01] = self.origin_x & 0xFFFF
        image[0x02] = (self.origin_x >> 16) & 0xFF
        image[0x03] = self.origin_y & 0xFFFF
        image[0x04] = (self.origin_y >> 16) & 0xFF
        image[0x05] = self.column_step_x & 0xFFFF
        image[0x06] = self.column_step_y & 0xFFFF
        image[0x07] = self.row_step_x & 0xFFFF
        image[0x08] = self.row_step_y & 0xFFFF
        image[0x09] = self.line_length & 0x3FF
        image[0x0A] = self.prior_step & 0xFF
        return image


@dataclass
class SliceConfig:
    weight: list = field(default_factory=lambda: [[0] * 4 for _ in range(4)])
    bias: list = field(default_factory=lambda: [0] * 4)
    table: list = field(default_factory=lambda: [0] * 64)

    @classmethod
    def from_registers(cls, registers):
        config = cls()
        for channel in range(4):
            for prior in range(4):
                word = registers[0x10 + 2 * channel + (prior >> 1)]
                config.weight[channel][prior] = signed(word >> (8 * (prior & 1)), 8)
            config.bias[channel] = signed(registers[0x18 + channel], 16)
        for index in range(32):
            word = registers[0x20 + index]
            config.table[2 * index] = word & 0xFF
            config.table[2 * index + 1] = (word >> 8) & 0xFF
        return config

    def registers(self):
        image = [0] * SLICE_REGISTERS
        for channel in range(4):
            for prior in range(4):
                address = 0x10 + 2 * channel + (prior >> 1)
                image[address] |= (self.weight[channel][prior] & 0xFF) << (8 * (prior & 1))
            image[0x18 + channel] = self.bias[channel] & 0xFFFF
        for index in range(32):
            image[0x20 + index] = (self.table[2 * index] & 0xFF) | ((self.table[2 * index + 1] & 0xFF) << 8)
        return image


# -----------------------------------------------------------------------------
# Offset beat
# -----------------------------------------------------------------------------

@dataclass
class OffsetBeat:
    offset_x: tuple = (0, 0, 0)
    offset_y: tuple = (0, 0, 0)
    level_weight: tuple = (0, 0, 0)
    advance: int = 0
    frame_start: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(
            offset_x=tuple(signed(word >> (16 * level), 8) for level in range(LEVELS)),
            offset_y=tuple(signed(word >> (16 * level + 8), 8) for level in range(LEVELS)),
            level_weight=tuple((word >> (48 + 4 * level)) & 15 for level in range(LEVELS)),
            advance=(word >> 60) & 1,
            frame_start=(word >> 61) & 1,
        )

    def pack(self):
        word = 0
        for level in range(LEVELS):
            word |= (self.offset_x[level] & 0xFF) << (16 * level)
            word |= (self.offset_y[level] & 0xFF) << (16 * level + 8)
            word |= (self.level_weight[level] & 15) << (48 + 4 * level)
        word |= (self.advance & 1) << 60
        word |= (self.frame_start & 1) << 61
        return word


# -----------------------------------------------------------------------------
# Raster walk
# -----------------------------------------------------------------------------

@dataclass
class Walk:
    pos_x: int = 0
    pos_y: int = 0
    line_x: int = 0
    line_y: int = 0
    column: int = 0
    prior_x: int = 0
    prior_y: int = 0

    def restart(self, config):
        self.pos_x = self.line_x = signed(config.origin_x, 24)
        self.pos_y = self.line_y = signed(config.origin_y, 24)
        self.column = 0
        self.prior_x = 0
        self.prior_y = 0

    def step(self, config):
        length = config.line_length or 1024
        self.column += 1
        if self.column == length:
            self.column = 0
            self.line_x = signed(self.line_x + config.row_step_x, 24)
            self.line_y = signed(self.line_y + config.row_step_y, 24)
            self.pos_x = self.line_x
            self.pos_y = self.line_y
            self.prior_x = 0
            self.prior_y = (self.prior_y + config.prior_step) & 0xFFF
        else:
            self.pos_x = signed(self.pos_x + config.column_step_x, 24)
            self.pos_y = signed(self.pos_y + config.column_step_y, 24)
            self.prior_x = (self.prior_x + config.prior_step) & 0xFFF


# -----------------------------------------------------------------------------
# Taps and bank map
# -----------------------------------------------------------------------------

@dataclass
class Tap:
    level: int
    x: int
    y: int
    weight: int


def level_width(level):
    return 32 >> level


def level_rows(level):
    return 4 >> level


def row_group(level, y):
    return y >> (2 - level)


def taps(pos_x, pos_y, beat):
    result = []
    for level in range(LEVELS):
        cx = signed((pos_x >> (8 + level)) + beat.offset_x[level], 16)
        cy = signed((pos_y >> (8 + level)) + beat.offset_y[level], 16)
        x0, fx = cx >> 4, cx & 15
        y0, fy = cy >> 4, cy & 15
        bilinear = ((16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy)
        for k in range(4):
            weight = (bilinear[k] * beat.level_weight[level]) >> 4
            result.append(Tap(level, x0 + (k & 1), y0 + (k >> 1), weight))
    return result


def row_valid(tap, base):
    if tap.y < 0 or tap.y >= (1024 >> tap.level):
        return False
    group = row_group(tap.level, tap.y)
    return base <= group <= base + WINDOW_GROUPS - 1


def column_inside(tap):
    return 0 <= tap.x < level_width(tap.level)


def bank_of(x, y):
    return 4 * (((x >> 1) ^ (y >> 1)) & 1) + 2 * (y & 1) + (x & 1)


def address_of(level, x, y):
    rows = level_rows(level)
    slot = row_group(level, y) % GROUP_SLOTS
    ring_row = slot * rows + (y % rows)
    return LEVEL_BASE[level] + (ring_row >> 1) * (level_width(level) // 4) + (x >> 2)


def group_word_index(level, x, y):
    if level == 0:
        return (y % 4) * 32 + x
    if level == 1:
        return 128 + (y % 2) * 16 + x
    return 160 + x


def group_word_pixel(index):
    if index < 128:
        return 0, index % 32, index // 32
    if index < 160:
        return 1, (index - 128) % 16, (index - 128) // 16
    return 2, index - 160, 0


# -----------------------------------------------------------------------------
# Prior sample and gate
# -----------------------------------------------------------------------------

def prior_axis(position):
    index = position >> 6
    if index >= PRIOR_SIZE - 1:
        return PRIOR_SIZE - 1, PRIOR_SIZE - 1, 0
    return index, index + 1, (position >> 2) & 15


def prior_sample(raster, prior_x, prior_y):
    x0, x1, fx = prior_axis(prior_x)
    y0, y1, fy = prior_axis(prior_y)
    sample = []
    for channel in range(4):
        def pixel(x, y):
            return (raster[y * PRIOR_SIZE + x] >> (8 * channel)) & 0xFF
        total = ((16 - fx) * (16 - fy) * pixel(x0, y0) + fx * (16 - fy) * pixel(x1, y0)
                 + (16 - fx) * fy * pixel(x0, y1) + fx * fy * pixel(x1, y1))
        sample.append(total >> 8)
    return sample


def gate(feature, prior, config, channel):
    z = config.bias[channel] + sum(config.weight[channel][k] * prior[k] for k in range(4))
    index = max(0, min(63, (z >> 8) + 32))
    return (feature * config.table[index]) >> 8


def channel_of(word, channel):
    return signed(word >> (8 * channel), 8)


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class BlockModel:
    """Fused beats of a stream of offset beats, in order and without timing.

    Feature and map words are given in the order in which the block accepted
    them since its reset. Configurations are given in the order of the
    commits that frame starts make.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.feature_words = []
        self.segments = []
        self.map_words = []
        self.pending_configs = []
        self.top = TopConfig()
        self.slices = [SliceConfig() for _ in range(SLICES)]
        self.walk = Walk()
        self.walk.restart(self.top)
        self.base = 0
        self.segment = None
        self.next_segment = 0
        self.raster = 0
        self.raster_used = False

    def add_feature(self, data, tuser):
        if tuser:
            self.segments.append(len(self.feature_words))
        self.feature_words.append(data)

    def add_map(self, word):
        self.map_words.append(word)

    def add_config(self, top_registers, slice_registers):
        self.pending_configs.append((list(top_registers), [list(image) for image in slice_registers]))

    def feature(self, level, x, y):
        # Cells ahead of the first frame start take the first segment only
        # once they read it, since a sender may hold that segment until then.
        if self.segment is None:
            self.segment = self.next_segment
            self.next_segment += 1
        if self.segment >= len(self.segments):
            raise ValueError("no feature segment for this frame")
        group = row_group(level, y)
        index = self.segments[self.segment] + GROUP_WORDS * group + group_word_index(level, x, y)
        end = self.segments[self.segment + 1] if self.segment + 1 < len(self.segments) else len(self.feature_words)
        if index >= end:
            raise ValueError(f"group {group} was never filled")
        return self.feature_words[index]

    def start_frame(self):
        if not self.pending_configs:
            raise ValueError("frame start without a committed configuration")
        top_registers, slice_registers = self.pending_configs.pop(0)
        self.top = TopConfig.from_registers(top_registers)
        self.slices = [SliceConfig.from_registers(image) for image in slice_registers]
        self.walk.restart(self.top)
        self.base = 0
        self.segment = self.next_segment
        self.next_segment += 1
        if self.raster_used:
            self.raster += 1
            self.raster_used = False

    def cell(self, word):
        beat = OffsetBeat.unpack(word)
        if beat.frame_start:
            self.start_frame()

        error = 0
        accumulators = [0] * CHANNELS
        for tap in taps(self.walk.pos_x, self.walk.pos_y, beat):
            if not row_valid(tap, self.base):
                error = 1
                continue
            if not column_inside(tap):
                continue
            data = self.feature(tap.level, tap.x, tap.y)
            for channel in range(CHANNELS):
                accumulators[channel] += channel_of(data, channel) * tap.weight

        start = RASTER_WORDS * self.raster
        raster = self.map_words[start:start + RASTER_WORDS]
        if len(raster) < RASTER_WORDS:
            raise ValueError(f"prior raster {self.raster} is incomplete")
        prior = prior_sample(raster, self.walk.prior_x, self.walk.prior_y)
        self.raster_used = True

        fused = 0
        for channel in range(CHANNELS):
            feature = sat8(accumulators[channel] >> 8)
            value = gate(feature, prior, self.slices[channel // 4], channel % 4)
            fused |= (value & 0xFF) << (8 * channel)

        if beat.advance:
            self.base += 1
        self.walk.step(self.top)
        return fused, error | (beat.frame_start << 1)

    def run(self, words):
        return [self.cell(word) for word in words]
