"""Reference model of the Silica-AGU: level tables, requests, strips and sector order."""

from dataclasses import dataclass, field

SLICES = 8
DESCRIPTORS = 8
ADDRESS_MASK = (1 << 45) - 1
GOB_BYTES = 512
BAND_LINE_ROWS = 8
STRIP_COLUMNS = 4

REGISTER_MASKS = {
    0: 0xFFFFFE00,
    1: 0x00001FFF,
    2: 0x3FFF3FFF,
    3: 0x07FF07F7,
}

BASE_LO, BASE_HI, EXTENT, FORMAT, COMMIT, STATUS = range(6)


def ceil_div(a, b):
    return -(-a // b)


def ceil_log2(n):
    return (n - 1).bit_length()


def swizzle(x, y):
    return ((x & 15)
            | (y & 1) << 4
            | (x >> 4 & 1) << 5
            | (y >> 1 & 3) << 6
            | (x >> 5 & 1) << 8)


@dataclass(frozen=True)
class Level:
    width: int
    height: int
    gob_width: int
    gob_height: int
    block_code: int
    block_rows: int
    size: int
    offset: int


@dataclass(frozen=True)
class Surface:
    base: int
    width: int
    height: int
    texel_code: int
    levels: int
    layers: int
    block_code: int

    def valid(self):
        return self.texel_code <= 4 and self.block_code <= 5 and 1 <= self.levels <= 15

    def table(self):
        """Level rows and the array stride."""
        rows = []
        offset = 0
        for level in range(self.levels):
            height = max(1, self.height >> level)
            width = max(1, self.width >> level)
            gob_width = ceil_div(width << self.texel_code, 64)
            gob_height = ceil_div(height, 8)
            block_code = min(self.block_code, ceil_log2(gob_height))
            block_rows = ceil_div(gob_height, 1 << block_code)
            size = gob_width * block_rows * (1 << block_code) * GOB_BYTES
            rows.append(Level(width, height, gob_width, gob_height, block_code,
                              block_rows, size, offset))
            offset += size
        block_bytes = (1 << self.block_code) * GOB_BYTES
        stride = ceil_div(offset, block_bytes) * block_bytes
        return rows, stride

    def level_base(self, level, layer):
        rows, stride = self.table()
        return (self.base + layer * stride + rows[level].offset) & ADDRESS_MASK

    def byte_address(self, level, layer, xb, y):
        rows, _ = self.table()
        row = rows[level]
        return block_linear(self.level_base(level, layer), row.gob_width, row.block_code, xb, y)

    def registers(self):
        """The four staging register values that describe this surface."""
        return [
            self.base & 0xFFFFFE00,
            self.base >> 32 & 0x1FFF,
            (self.width - 1) | (self.height - 1) << 16,
            self.texel_code | self.levels << 4 | self.block_code << 8 | (self.layers - 1) << 16,
        ]

    @classmethod
    def from_registers(cls, values):
        base = (values[0] & 0xFFFFFE00) | (values[1] & 0x1FFF) << 32
        return cls(base=base,
                   width=(values[2] & 0x3FFF) + 1,
                   height=(values[2] >> 16 & 0x3FFF) + 1,
                   texel_code=values[3] & 7,
                   levels=values[3] >> 4 & 15,
                   layers=(values[3] >> 16 & 0x7FF) + 1,
                   block_code=values[3] >> 8 & 7)


def block_linear(level_base, gob_width, block_code, xb, y):
    block_gobs = 1 << block_code
    address = (level_base
               + ((y >> (3 + block_code)) * gob_width + (xb >> 6)) * block_gobs * GOB_BYTES
               + ((y >> 3) & (block_gobs - 1)) * GOB_BYTES
               + swizzle(xb & 63, y & 7))
    return address & ADDRESS_MASK


@dataclass(frozen=True)
class Request:
    desc: int
    level: int
    layer: int
    kind: int
    x: int
    y: int
    wm1: int
    hm1: int

    FOOTPRINT = 0
    COPY = 1

    def encode(self):
        return (self.desc
                | self.level << 3
                | self.layer << 7
                | self.kind << 18
                | self.x << 19
                | self.y << 33
                | self.wm1 << 47
                | self.hm1 << 61)

    @classmethod
    def decode(cls, word):
        return cls(desc=word & 7,
                   level=word >> 3 & 15,
                   layer=word >> 7 & 0x7FF,
                   kind=word >> 18 & 1,
                   x=word >> 19 & 0x3FFF,
                   y=word >> 33 & 0x3FFF,
                   wm1=word >> 47 & 0x3FFF,
                   hm1=word >> 61 & 0x3FFF)


@dataclass(frozen=True)
class Use:
    """One line of a strip as its slice emits it."""
    line_row: int
    line_column: int
    line_address: int
    mask: int

    def sectors(self):
        return [self.line_address << 2 | k for k in range(4) if self.mask >> k & 1]


@dataclass(frozen=True)
class RingRecord:
    sectors: int
    line_address: int

    def encode(self):
        return self.sectors | self.line_address << 4


@dataclass(frozen=True)
class Strip:
    slice: int
    level_base: int
    gob_width: int
    block_code: int
    first_column: int
    last_column: int
    first_row: int
    last_row: int
    merge_in: bool
    merge_out: bool

    def encode(self):
        return ((self.level_base >> 9)
                | self.gob_width << 36
                | self.block_code << 49
                | self.first_column << 52
                | self.last_column << 66
                | self.first_row << 80
                | self.last_row << 94
                | int(self.merge_in) << 108
                | int(self.merge_out) << 109)

    def line_address(self, line_row, line_column):
        byte = block_linear(self.level_base, self.gob_width, self.block_code,
                            32 * line_column, 4 * line_row)
        return byte >> 7

    def line_rows(self):
        return range(self.first_row >> 2, (self.last_row >> 2) + 1)

    def _mask(self, line_row, line_column, first_column, last_column):
        mask = 0
        for k in range(4):
            column = 2 * line_column + (k & 1)
            row = 4 * line_row + 2 * (k >> 1)
            if (first_column <= column <= last_column
                    and row + 1 >= self.first_row and row <= self.last_row):
                mask |= 1 << k
        return mask

    def uses(self):
        """Lines this strip's slice emits, in emission order."""
        first_line = self.first_column >> 1
        last_line = self.last_column >> 1
        if self.merge_out:
            last_line -= 1
        result = []
        for r in self.line_rows():
            for m in range(first_line, last_line + 1):
                first_column = self.first_column
                if self.merge_in and m == first_line:
                    first_column -= 1
                mask = self._mask(r, m, first_column, self.last_column)
                result.append(Use(r, m, self.line_address(r, m), mask))
        return result

    def records(self):
        """Ring records sent to the next slice, one per line row."""
        if not self.merge_out:
            return []
        m = self.last_column >> 1
        return [RingRecord(self._mask(r, m, self.last_column, self.last_column),
                           self.line_address(r, m))
                for r in self.line_rows()]

    def sectors(self):
        return [sector for use in self.uses() for sector in use.sectors()]


@dataclass
class Decision:
    """The router's view of one request: rejected, or its clipped rectangle and strips."""
    request: Request
    rejected: bool
    reason: str = ""
    strips: list = field(default_factory=list)


class Unit:
    """State seen at the ports: registers, descriptors, the dealing count and status."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.staging = [0, 0, 0, 0]
        self.surfaces = [None] * DESCRIPTORS
        self.dealt = 0
        self.slice_error = 0
        self.request_error = False
        self.commit_error = False

    # register port

    def write(self, address, data):
        if address in REGISTER_MASKS:
            self.staging[address] = data & REGISTER_MASKS[address]
        elif address == COMMIT:
            self.commit(data & 7)
        elif address == STATUS:
            self.slice_error &= ~data & 0xFF
            if data >> 8 & 1:
                self.request_error = False
            if data >> 9 & 1:
                self.commit_error = False

    def read(self, address):
        if address in REGISTER_MASKS:
            return self.staging[address]
        if address == STATUS:
            return self.status()
        return 0

    def status(self):
        committed = sum(1 << d for d in range(DESCRIPTORS) if self.surfaces[d] is not None)
        return (self.slice_error
                | int(self.request_error) << 8
                | int(self.commit_error) << 9
                | committed << 16)

    def commit(self, index):
        surface = Surface.from_registers(self.staging)
        if surface.valid():
            self.surfaces[index] = surface
        else:
            self.surfaces[index] = None
            self.commit_error = True

    def load(self, index, surface):
        """Write a surface into staging and commit it."""
        for address, value in enumerate(surface.registers()):
            self.write(address, value)
        self.write(COMMIT, index)

    # requests

    def check(self, request):
        surface = self.surfaces[request.desc]
        if surface is None:
            return "descriptor not committed", None
        if request.level >= surface.levels:
            return "level out of range", None
        if request.layer >= surface.layers:
            return "layer out of range", None
        rows, _ = surface.table()
        row = rows[request.level]
        x_end = request.x + request.wm1
        y_end = request.y + request.hm1
        if request.kind == Request.COPY:
            if x_end >= row.width or y_end >= row.height:
                return "copy outside the level", None
        elif request.x >= row.width or request.y >= row.height:
            return "footprint outside the level", None
        x_last = min(x_end, row.width - 1)
        y_last = min(y_end, row.height - 1)
        return "", (surface, row, x_last, y_last)

    def cut(self, request, deal=True):
        reason, checked = self.check(request)
        if checked is None:
            if deal:
                self.request_error = True
            return Decision(request, True, reason)
        surface, row, x_last, y_last = checked
        level_base = surface.level_base(request.level, request.layer)
        t = surface.texel_code
        c0 = (request.x << t) >> 4
        c1 = (((x_last + 1) << t) - 1) >> 4
        y0 = request.y
        y1 = y_last
        strip_count = ((c1 - c0) >> 2) + 1
        band_count = ((y1 >> 2) - (y0 >> 2)) // BAND_LINE_ROWS + 1
        dealt = self.dealt
        strips = []
        for i in range(band_count):
            top = 4 * ((y0 >> 2) + BAND_LINE_ROWS * i)
            first_row = max(y0, top)
            last_row = min(y1, top + 4 * BAND_LINE_ROWS - 1)
            for j in range(strip_count):
                strips.append(Strip(
                    slice=dealt % SLICES,
                    level_base=level_base,
                    gob_width=row.gob_width,
                    block_code=row.block_code,
                    first_column=c0 + STRIP_COLUMNS * j,
                    last_column=min(c1, c0 + STRIP_COLUMNS * j + 3),
                    first_row=first_row,
                    last_row=last_row,
                    merge_in=bool(c0 & 1) and j > 0,
                    merge_out=bool(c0 & 1) and j < strip_count - 1))
                dealt += 1
        if deal:
            self.dealt = dealt
        return Decision(request, False, strips=strips)

    def request(self, request):
        return self.cut(request)


def needed_sectors(unit, request):
    """Every needed sector of an accepted request, from the rectangle alone."""
    reason, checked = unit.check(request)
    if checked is None:
        return set()
    surface, row, x_last, y_last = checked
    t = surface.texel_code
    c0 = (request.x << t) >> 4
    c1 = (((x_last + 1) << t) - 1) >> 4
    sectors = set()
    for y in range(request.y & ~1, y_last + 1, 2):
        for column in range(c0, c1 + 1):
            byte = surface.byte_address(request.level, request.layer, 16 * column, y)
            sectors.add(byte >> 5)
    return sectors


def run(events):
    """Play register writes, requests and core resets through a unit.

    events: ("write", address, data), ("request", Request) or ("reset",).
    Returns, per slice, the sector addresses it emits since the last core reset, and every
    strip dealt since then, in dealing order.
    """
    unit = Unit()
    sectors = [[] for _ in range(SLICES)]
    strips = []
    for event in events:
        if event[0] == "write":
            unit.write(event[1], event[2])
        elif event[0] == "reset":
            unit.reset()
            sectors = [[] for _ in range(SLICES)]
            strips = []
        else:
            for strip in unit.request(event[1]).strips:
                strips.append(strip)
                sectors[strip.slice].extend(strip.sectors())
    return sectors, strips
