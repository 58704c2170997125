"""Reference model of the tile-column reference exchange."""

from dataclasses import dataclass, field

WORDS_PER_ROW = 192
SLOTS = 4
BANKS = 3
BANK_ROWS = 256
LANES = 12
LANE_BITS = 10
LANE_MASK = (1 << LANE_BITS) - 1
WORD_MASK = (1 << (LANES * LANE_BITS)) - 1
CORES = 4
ROW_MASK = 0x7F

POSITION_WORD = 255
RECON_COMPLETION = 95
FILTERED_COMPLETION = 191
FILTERED_FIRST = 96

# base word of each plane, by (filtered, chroma)
PLANE_BASE = {(0, 0): 0, (0, 1): 64, (1, 0): 96, (1, 1): 160}
PLANE_ROWS = {0: 64, 1: 32}

RESET_HEIGHT = 68
RESET_WIDTH = 30
RESET_START_ROW = 0
RESET_ENABLES = 0xF

POSITION_LEAD = 3
DISTANCE_LIMIT = 60


def signed7(value):
    value &= ROW_MASK
    return value - 128 if value >= 64 else value


# Address map

@dataclass(frozen=True)
class Tag:
    strip: int
    row: int
    word: int

    @property
    def is_data(self):
        return self.word < WORDS_PER_ROW

    @property
    def is_position(self):
        return self.word == POSITION_WORD

    @property
    def is_bad(self):
        return WORDS_PER_ROW <= self.word < POSITION_WORD


def make_tag(strip, row, word):
    return ((strip & 1) << 15) | ((row & ROW_MASK) << 8) | (word & 0xFF)


def decode_tag(tag):
    return Tag(strip=(tag >> 15) & 1, row=(tag >> 8) & ROW_MASK, word=tag & 0xFF)


def linear_address(row, word):
    return (row % SLOTS) * WORDS_PER_ROW + word


def bank_location(row, word):
    """Return (bank, bank row) of a data word."""
    address = linear_address(row, word)
    return address % BANKS, address // BANKS


def word_kind(word):
    """0 for reconstructed, 1 for loop-filtered."""
    return 1 if word >= FILTERED_FIRST else 0


def is_completion(word):
    return word in (RECON_COMPLETION, FILTERED_COMPLETION)


def write_target(partition, strip):
    """Side written by a strip of a partition, as (edge, 'w' or 'e'), or None."""
    if strip == 0:
        return (partition - 1, "e") if partition > 0 else None
    return (partition, "w") if partition < CORES - 1 else None


def read_source(partition, side):
    """Side read by a partition, as (edge, side, writer, strip), or None."""
    if side == 0:
        if partition == 0:
            return None
        return (partition - 1, "w", partition - 1, 1)
    if partition == CORES - 1:
        return None
    return (partition, "e", partition + 1, 0)


# Rectangles and alignment

@dataclass(frozen=True)
class Rect:
    side: int
    row: int
    filtered: int
    chroma: int
    first: int
    count: int
    offset: int

    @property
    def length(self):
        return self.count + 1

    @property
    def base(self):
        return PLANE_BASE[(self.filtered, self.chroma)]

    @property
    def plane_rows(self):
        return PLANE_ROWS[self.chroma]


def make_rect(side, row, filtered, chroma, first, count, offset):
    return (((side & 1) << 25) | ((row & ROW_MASK) << 18) | ((filtered & 1) << 17)
            | ((chroma & 1) << 16) | ((first & 0x3F) << 10) | ((count & 0x3F) << 4)
            | (offset & 0xF))


def decode_rect(value):
    return Rect(side=(value >> 25) & 1, row=(value >> 18) & ROW_MASK,
                filtered=(value >> 17) & 1, chroma=(value >> 16) & 1,
                first=(value >> 10) & 0x3F, count=(value >> 4) & 0x3F,
                offset=value & 0xF)


def rect_words(rect):
    """Word index of each returned word, None where the sample row is past the plane."""
    words = []
    for i in range(rect.length):
        sample_row = rect.first + i
        words.append(rect.base + sample_row if sample_row < rect.plane_rows else None)
    return words


def lanes_of(word_value):
    return [(word_value >> (LANE_BITS * i)) & LANE_MASK for i in range(LANES)]


def word_of(lanes):
    value = 0
    for i, lane in enumerate(lanes):
        value |= (lane & LANE_MASK) << (LANE_BITS * i)
    return value


def align(word_value, offset, chroma):
    lanes = lanes_of(word_value)
    out = [0] * LANES
    if chroma:
        for j in range(6):
            if j + offset < 6:
                out[j] = lanes[j + offset]
                out[6 + j] = lanes[6 + j + offset]
    else:
        for j in range(LANES):
            if j + offset < LANES:
                out[j] = lanes[j + offset]
    return word_of(out)


def offset_in_range(offset, chroma):
    return offset < (6 if chroma else LANES)


# Memory of the exchange

class ExchangeMemory:
    """Contents of the six sides, addressed as the top addresses them."""

    def __init__(self):
        self.banks = {}

    def write(self, partition, tag, data):
        """Apply a write from a partition. Return 'written', 'position' or 'dropped'."""
        fields = decode_tag(tag)
        if fields.is_position:
            return "position"
        target = write_target(partition, fields.strip)
        if fields.is_bad or target is None:
            return "dropped"
        bank, bank_row = bank_location(fields.row, fields.word)
        self.banks[(target, bank, bank_row)] = data & WORD_MASK
        return "written"

    def read_rect(self, partition, rect_value):
        """Return the aligned words of a rectangle and the request-error flag."""
        rect = decode_rect(rect_value)
        source = read_source(partition, rect.side)
        error = source is None or not offset_in_range(rect.offset, rect.chroma)
        words = []
        for word in rect_words(rect):
            if word is None or source is None:
                error = True
                words.append(0)
                continue
            bank, bank_row = bank_location(rect.row, word)
            stored = self.banks.get(((source[0], source[1]), bank, bank_row), 0)
            words.append(align(stored, rect.offset, rect.chroma))
        return words, error


# Scoreboard

@dataclass
class Limit:
    hold: bool
    enabled: bool
    row: int


@dataclass
class Scoreboard:
    enables: int = RESET_ENABLES
    start_row: int = RESET_START_ROW
    width: int = RESET_WIDTH
    positions: list = field(default_factory=lambda: [0] * CORES)
    columns: list = field(default_factory=lambda: [0] * CORES)
    valid: list = field(default_factory=lambda: [True] * CORES)
    column_error: list = field(default_factory=lambda: [False] * CORES)
    distance_error: list = field(default_factory=lambda: [False] * CORES)

    def __post_init__(self):
        self.reset_exchange()

    def enabled(self, core):
        return bool((self.enables >> core) & 1)

    def reset_exchange(self):
        self.positions = [self.start_row & ROW_MASK] * CORES
        self.columns = [0] * CORES
        self.valid = [False] * CORES

    def reset_core(self, core):
        self.positions[core] = self.start_row & ROW_MASK
        self.valid[core] = False

    def release(self, core, row, column):
        self.positions[core] = row & ROW_MASK
        self.columns[core] = column & 0x1F
        self.valid[core] = True
        if column >= self.width:
            self.column_error[core] = True
        self.update_distance()

    def update_distance(self):
        for a in range(CORES - 1):
            b = a + 1
            if not (self.enabled(a) and self.enabled(b) and self.valid[a] and self.valid[b]):
                continue
            if abs(signed7(self.positions[a] - self.positions[b])) > DISTANCE_LIMIT:
                self.distance_error[a] = True
                self.distance_error[b] = True

    def neighbors(self, core):
        return [n for n in (core - 1, core + 1) if 0 <= n < CORES]

    def may_write(self, core, row):
        """The rule as stated for positions."""
        for n in self.neighbors(core):
            if not self.enabled(n):
                continue
            if not self.valid[n] or signed7(row - self.positions[n]) > POSITION_LEAD:
                return False
        return True

    def limit(self, core):
        """The registered limit that the top sends to a writer."""
        hold = False
        best = None
        for n in self.neighbors(core):
            if not self.enabled(n):
                continue
            if not self.valid[n]:
                hold = True
                continue
            if best is None or signed7(self.positions[n] - best) < 0:
                best = self.positions[n]
        if best is None:
            return Limit(hold=hold, enabled=False, row=0)
        return Limit(hold=hold, enabled=True, row=(best + POSITION_LEAD) & ROW_MASK)


def limit_allows(limit, row):
    if limit.hold:
        return False
    return not limit.enabled or signed7(row - limit.row) <= 0


def position_released(delivered, stamp):
    """A pending position word leaves once every earlier rectangle has been delivered."""
    return ((delivered - stamp) & 0xFF) < 128


STAMP_SPAN = 127


def request_ready_after(request_count, waiting_stamps):
    """Whether another rectangle may be accepted while these position words wait in the wr FIFO."""
    return all(((request_count - stamp) & 0xFF) < STAMP_SPAN for stamp in waiting_stamps)


# Done marks

def mark_reset(start_row):
    return (start_row - 1) & ROW_MASK


def walker_may_issue(mark, row):
    return signed7(mark - row) >= 0


def completion_mark(word):
    """Kind whose mark a completion word moves, or None."""
    if word == RECON_COMPLETION:
        return 0
    if word == FILTERED_COMPLETION:
        return 1
    return None


# Bank arbitration of one side

@dataclass
class SideResult:
    cycles: int
    writes: int
    reads: int
    written: list
    pending: list

    @property
    def write_rate(self):
        return self.writes / self.cycles


def simulate_side(reads, writes, cycles, held_per_bank=True):
    """Cycle model of one side's three banks and their held writes.

    reads: function of the cycle giving the bank read in it, or None.
    writes: list of banks in the writer's order; the writer always presents its head.
    A read always wins its bank. A write that meets a read on its bank goes into
    a held entry, which is written in the bank's next free cycle. The ready of a
    bank is registered, so it is low in every cycle that starts with the entry
    full. With held_per_bank False the side has one entry for all three banks,
    as the first architecture had, which is kept to show the loss it causes.
    """
    held = [None] * BANKS
    head = 0
    transfers = 0
    read_count = 0
    written = []
    for cycle in range(cycles):
        if held_per_bank:
            ready = [entry is None for entry in held]
        else:
            ready = [all(entry is None for entry in held)] * BANKS
        read_bank = reads(cycle)
        if read_bank is not None:
            read_count += 1
        new = None
        if head < len(writes) and ready[writes[head]]:
            new = (writes[head], head)
            head += 1
            transfers += 1
        for bank in range(BANKS):
            incoming = new if new is not None and new[0] == bank else None
            if read_bank == bank:
                if incoming is not None:
                    held[bank] = incoming
            elif held[bank] is not None:
                written.append(held[bank][1])
                held[bank] = None
            elif incoming is not None:
                written.append(incoming[1])
    pending = [entry[1] for entry in held if entry is not None]
    return SideResult(cycles=cycles, writes=transfers, reads=read_count,
                      written=written, pending=pending)


def read_pattern_banks(words, slot=0):
    return [(slot * WORDS_PER_ROW + word) % BANKS for word in words]


def sequential_write_banks(first_address, count):
    return [(first_address + i) % BANKS for i in range(count)]


CORE_RATE_PER_EXCHANGE_CYCLE = 1100 / 1188


# Gray pointers of the FIFOs

def gray(index):
    return index ^ (index >> 1)


def gray_to_binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def gray_indices(depth):
    """Binary indices that a pointer of a FIFO of this depth runs through."""
    if not 8 <= depth <= 12:
        raise ValueError("depth out of range")
    return list(range(16 - depth, 16 + depth))


def gray_sequence(depth):
    return [gray(i) for i in gray_indices(depth)]


def gray_reset(depth):
    return gray(16 - depth)


def gray_next(code, depth):
    index = gray_to_binary(code) + 1
    if index > 15 + depth:
        index = 16 - depth
    return gray(index)


def occupancy(write_code, read_code, depth):
    write_index = gray_to_binary(write_code)
    read_index = gray_to_binary(read_code)
    return (write_index - read_index) % (2 * depth)


def bits_changed(a, b):
    return bin(a ^ b).count("1")
