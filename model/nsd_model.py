# ============================================================================
# nsd_model.py : bit-exact reference model and channel signal generator
# ============================================================================

import cmath
import random
from dataclasses import dataclass, field
from functools import lru_cache

# ----------------------------------------------------------------------------
# Block constants
# ----------------------------------------------------------------------------

CHANNELS           = 32
LANES              = 2
ID_MAGIC           = 0x4E53
ID_VERSION         = 0x01

DUMP_BITS          = 16
CROSS_BITS         = 33
TERM_BITS          = 34
ACC_BITS           = 39
SEC_CORR_BITS      = 7
PRE_CORR_BITS      = 9
SOFT_MIN           = -8
SOFT_MAX           = 7

SEC_CODE_MAX       = 25
HIST_BINS          = 20
HIST_MAX           = 63
WINDOW_SYMBOLS     = 16

SEARCH             = 0
CANDIDATE          = 1
LOCKED             = 2

BANKS              = 4
BANK_WORDS         = 512
WORDS_PER_CHANNEL  = 16
WORDS_PER_BUFFER   = 8
SYMBOLS_PER_WORD   = 8

OUTSTANDING_MAX    = 8

CRC24Q_POLY        = 0x1864CFB

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID             = 0x000
REG_CHAN_ENABLE    = 0x004
REG_IRQ_STATUS     = 0x008
REG_IRQ_ENABLE     = 0x00C
REG_OVERRUN        = 0x010
REG_FRAME_LOCK     = 0x014
REG_SYNC_LOCK      = 0x018

CHANNEL_BASE       = 0x100
CHANNEL_STRIDE     = 0x20
CFG_SYNC           = 0x00
SEC_CODE           = 0x04
PREAMBLE           = 0x08
PAGE               = 0x0C
CRC                = 0x10
STATUS             = 0x14
CONFIG_OFFSETS     = (CFG_SYNC, SEC_CODE, PREAMBLE, PAGE, CRC)

IRQ_OVERRUN        = 1 << 0
IRQ_CONFIRM        = 1 << 1
IRQ_REJECT         = 1 << 2
IRQ_MASK           = IRQ_OVERRUN | IRQ_CONFIRM | IRQ_REJECT

CONFIG_FIELDS = (
    # register  field               lsb  width
    (CFG_SYNC,  "pilot",              0,  1),
    (CFG_SYNC,  "dumps_per_symbol",   1,  5),
    (CFG_SYNC,  "soft_shift",         6,  6),
    (CFG_SYNC,  "sec_length",        12,  5),
    (CFG_SYNC,  "sec_threshold",     17,  5),
    (CFG_SYNC,  "hist_threshold",    22,  6),
    (SEC_CODE,  "sec_code",           0, 25),
    (PREAMBLE,  "pre_pattern",        0, 16),
    (PREAMBLE,  "pre_length",        16,  5),
    (PREAMBLE,  "pre_threshold",     21,  8),
    (PAGE,      "rows",               0,  4),
    (PAGE,      "columns",            4,  7),
    (CRC,       "two_pages",          0,  1),
    (CRC,       "first_bits",         1,  7),
    (CRC,       "second_bits",        8,  7),
    (CRC,       "mark_pos",          15,  7),
    (CRC,       "mark_value",        22,  1),
    (CRC,       "mark_check",        23,  1),
)


def channel_address(channel, offset):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset


# ----------------------------------------------------------------------------
# Signal constants
# ----------------------------------------------------------------------------

E1C_CODE_HEX       = "380AD90"
E1C_CODE_LENGTH    = 25
INAV_SYNC_PATTERN  = "0101100000"
CONV_G1            = 0o171
CONV_G2            = 0o133
CONV_MEMORY        = 6
TAIL_BITS          = 6


def e1c_chips():
    bits = bin(int(E1C_CODE_HEX, 16))[2:].zfill(4 * len(E1C_CODE_HEX))
    return [int(bit) for bit in bits[:E1C_CODE_LENGTH]]


def chips_to_code(chips):
    return sum(chip << i for i, chip in enumerate(chips))


def pattern_to_word(pattern):
    return sum(int(bit) << k for k, bit in enumerate(pattern))


E1C_SEC_CODE       = chips_to_code(e1c_chips())
INAV_PRE_PATTERN   = pattern_to_word(INAV_SYNC_PATTERN)

# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low=SOFT_MIN, high=SOFT_MAX):
    return max(low, min(high, value))


def parity(value):
    return bin(value).count("1") & 1


# ----------------------------------------------------------------------------
# Channel configuration
# ----------------------------------------------------------------------------


@dataclass
class ChannelConfig:
    pilot:            int = 0
    dumps_per_symbol: int = 0
    soft_shift:       int = 0
    sec_length:       int = 0
    sec_threshold:    int = 0
    hist_threshold:   int = 0
    sec_code:         int = 0
    pre_pattern:      int = 0
    pre_length:       int = 0
    pre_threshold:    int = 0
    rows:             int = 0
    columns:          int = 0
    two_pages:        int = 0
    first_bits:       int = 0
    second_bits:      int = 0
    mark_pos:         int = 0
    mark_value:       int = 0
    mark_check:       int = 0

    def registers(self):
        words = {offset: 0 for offset in CONFIG_OFFSETS}
        for offset, name, lsb, width in CONFIG_FIELDS:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            words[offset] |= value << lsb
        return words

    def load(self, offset, word):
        for register, name, lsb, width in CONFIG_FIELDS:
            if register == offset:
                setattr(self, name, (word >> lsb) & ((1 << width) - 1))

    def check_supported(self):
        assert 1 <= self.dumps_per_symbol <= 20
        assert self.sec_length <= SEC_CODE_MAX
        assert 1 <= self.pre_length <= WINDOW_SYMBOLS
        assert self.rows in (2, 4, 6, 8)
        assert 1 <= self.columns <= 64

    @property
    def page_symbols(self):
        return self.rows * self.columns

    @property
    def page_period(self):
        return self.rows * self.columns + self.pre_length


def reference_config(pre_threshold=60, soft_shift=20):
    return ChannelConfig(
        pilot=1, dumps_per_symbol=1, soft_shift=soft_shift,
        sec_length=E1C_CODE_LENGTH, sec_threshold=25, hist_threshold=0,
        sec_code=E1C_SEC_CODE,
        pre_pattern=INAV_PRE_PATTERN, pre_length=len(INAV_SYNC_PATTERN),
        pre_threshold=pre_threshold,
        rows=8, columns=30,
        two_pages=1, first_bits=114, second_bits=106,
        mark_pos=0, mark_value=0, mark_check=1)


# ----------------------------------------------------------------------------
# Dump word
# ----------------------------------------------------------------------------


@dataclass
class Dump:
    data_i:  int
    data_q:  int
    pilot_i: int
    pilot_q: int
    channel: int
    start:   int


def pack_dump(channel, start, data_i, data_q, pilot_i, pilot_q):
    word = 0
    for position, value in enumerate((data_i, data_q, pilot_i, pilot_q)):
        assert fits_signed(value, DUMP_BITS)
        word |= (value & 0xFFFF) << (16 * position)
    return word | (channel & 0x1F) << 64 | (start & 1) << 69


def unpack_dump(word):
    return Dump(to_signed(word, 16), to_signed(word >> 16, 16),
                to_signed(word >> 32, 16), to_signed(word >> 48, 16),
                (word >> 64) & 0x1F, (word >> 69) & 1)


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------


def cross_term(dump):
    x = dump.data_i * dump.pilot_i + dump.data_q * dump.pilot_q
    assert fits_signed(x, CROSS_BITS)
    return x


def code_correlations(sign_buf, code, length):
    result = []
    for rotation in range(length):
        total = 0
        for i in range(length):
            chip = (code >> ((i + rotation) % length)) & 1
            total += -1 if ((sign_buf >> i) & 1) ^ chip else 1
        assert fits_signed(total, SEC_CORR_BITS)
        result.append(total)
    return result


def strongest(values):
    best = 0
    for index in range(1, len(values)):
        if abs(values[index]) > abs(values[best]):
            best = index
    return best


def quantize(acc, shift):
    return saturate(acc >> shift)


def preamble_correlation(window, pattern, length):
    corr = 0
    for k in range(length):
        symbol = to_signed(window >> (4 * (length - 1 - k)), 4)
        corr += -symbol if (pattern >> k) & 1 else symbol
    assert fits_signed(corr, PRE_CORR_BITS)
    return corr


# ----------------------------------------------------------------------------
# Deinterleaver mapping
# ----------------------------------------------------------------------------


def row_words(columns):
    return (columns + SYMBOLS_PER_WORD - 1) // SYMBOLS_PER_WORD


def row_stride(columns):
    return (row_words(columns) + BANKS - 1) // BANKS


def buffer_count(rows, columns):
    return 2 if rows * row_stride(columns) <= WORDS_PER_BUFFER else 1


def word_location(channel, base, columns, row, word):
    bank = (word + row) % BANKS
    address = WORDS_PER_CHANNEL * channel + base + row_stride(columns) * row + word // BANKS
    return bank, address


def check_page_mapping(rows, columns, channel=0):
    bases = (0, WORDS_PER_BUFFER) if buffer_count(rows, columns) == 2 else (0,)
    regions = []
    for base in bases:
        taken = set()
        for row in range(rows):
            for word in range(row_words(columns)):
                bank, address = word_location(channel, base, columns, row, word)
                assert (bank, address) not in taken, ("collision", rows, columns, row, word)
                assert WORDS_PER_CHANNEL * channel <= address < WORDS_PER_CHANNEL * (channel + 1)
                taken.add((bank, address))

        # four rows of one column group load in one cycle
        for word in range(row_words(columns)):
            for group in range(0, rows, BANKS):
                banks = [word_location(channel, base, columns, row, word)[0]
                         for row in range(group, min(group + BANKS, rows))]
                assert len(set(banks)) == len(banks), ("bank clash", rows, columns, word)
        regions.append(taken)
    if len(regions) == 2:
        assert not regions[0] & regions[1], ("buffers overlap", rows, columns)
    return regions


class Deinterleaver:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]

    def write_byte(self, channel, base, columns, row, byte_index, value):
        bank, address = word_location(channel, base, columns, row, byte_index // 4)
        shift = 8 * (byte_index % 4)
        word = self.banks[bank][address] & ~(0xFF << shift)
        self.banks[bank][address] = word | (value & 0xFF) << shift

    def symbol(self, channel, base, columns, row, column):
        word, position = divmod(column, SYMBOLS_PER_WORD)
        bank, address = word_location(channel, base, columns, row, word)
        return (self.banks[bank][address] >> (4 * position)) & 0xF

    def read_page(self, channel, base, rows, columns):
        transfers = []
        for column in range(columns):
            for row in range(0, rows, 2):
                low = self.symbol(channel, base, columns, row, column)
                high = self.symbol(channel, base, columns, row + 1, column)
                transfers.append(high << 4 | low)
        return transfers


# ----------------------------------------------------------------------------
# CRC-24Q
# ----------------------------------------------------------------------------


def crc24q_update(crc, bit):
    feedback = ((crc >> 23) & 1) ^ bit
    crc = (crc << 1) & 0xFFFFFF
    return crc ^ (CRC24Q_POLY & 0xFFFFFF) if feedback else crc


def crc24q(bits):
    crc = 0
    for bit in bits:
        crc = crc24q_update(crc, bit)
    return crc


def crc24q_bits(bits):
    crc = crc24q(bits)
    return [(crc >> (23 - i)) & 1 for i in range(24)]


class CrcChannel:
    def __init__(self):
        self.crc           = 0
        self.second        = False
        self.unmarked      = False
        self.waiting_flush = False
        self.outstanding   = 0
        self.stale         = 0
        self.confirm       = False
        self.reject        = False
        self.frame_lock    = False

    def page_completed(self):
        self.outstanding += 1
        assert self.outstanding + self.stale <= OUTSTANDING_MAX

    def flush(self):
        self.stale        += self.outstanding
        self.outstanding   = 0
        self.crc           = 0
        self.second        = False
        self.unmarked      = False
        self.waiting_flush = False
        self.confirm       = False
        self.reject        = False
        self.frame_lock    = False

    def take_page(self, bits, config):
        if self.stale:
            self.stale -= 1
            return "stale"
        self.outstanding = max(0, self.outstanding - 1)
        if self.waiting_flush:
            return "ignored"

        # word alignment by the mark bit
        if not self.second:
            if config.mark_check:
                if len(bits) <= config.mark_pos or bits[config.mark_pos] != config.mark_value:
                    # a second unmarked page in a row is rejected
                    if not self.unmarked:
                        self.unmarked = True
                        return "unmarked"
                    self.unmarked      = False
                    self.reject        = True
                    self.waiting_flush = True
                    return "reject"
            self.unmarked = False
            self.crc = 0
            covered = config.first_bits
        else:
            covered = config.second_bits

        for bit in bits[:covered]:
            self.crc = crc24q_update(self.crc, bit)
        if config.two_pages and not self.second:
            self.second = True
            return "first"
        self.second = False

        if self.crc == 0:
            self.confirm = True
            return "confirm"
        self.reject        = True
        self.waiting_flush = True
        return "reject"


# ----------------------------------------------------------------------------
# Convolutional code
# ----------------------------------------------------------------------------


def encoder_step(state, bit):
    register = bit << CONV_MEMORY | state
    first = parity(register & CONV_G1)
    second = 1 - parity(register & CONV_G2)
    return register >> 1, first, second


def convolutional_encode(bits):
    state = 0
    symbols = []
    for bit in bits:
        state, first, second = encoder_step(state, bit)
        symbols += [first, second]
    return symbols


TRELLIS = [[encoder_step(state, bit) for bit in (0, 1)] for state in range(1 << CONV_MEMORY)]


@lru_cache(maxsize=None)
def viterbi_decode(symbols):
    states = 1 << CONV_MEMORY
    floor = -1 << 30
    metrics = [0] + [floor] * (states - 1)
    history = []
    for k in range(len(symbols) // 2):
        first, second = symbols[2 * k], symbols[2 * k + 1]
        branch = (first + second, first - second, -first + second, -first - second)
        updated = [floor] * states
        previous = [0] * states
        for state in range(states):
            metric = metrics[state]
            if metric == floor:
                continue
            for following, bit_first, bit_second in TRELLIS[state]:
                candidate = metric + branch[2 * bit_first + bit_second]
                if candidate > updated[following]:
                    updated[following] = candidate
                    previous[following] = state
        history.append(previous)
        metrics = updated

    # traceback from the zero state left by the tail bits
    state = 0
    bits = []
    for previous in reversed(history):
        bits.append(state >> (CONV_MEMORY - 1))
        state = previous[state]
    return tuple(reversed(bits))


# ----------------------------------------------------------------------------
# Channel model
# ----------------------------------------------------------------------------


@dataclass
class Context:
    sign_buf:    int = 0
    chip_count:  int = 0
    sign_fill:   int = 0
    hist_idx:    int = 0
    prev_sign:   int = 0
    prev_valid:  int = 0
    bins:        list = field(default_factory=lambda: [0] * HIST_BINS)
    sym_acc:     int = 0
    sym_idx:     int = 0
    sync_lock:   int = 0
    sym_run:     int = 0
    sync_offset: int = 0
    window:      int = 0
    frame_state: int = SEARCH
    polarity:    int = 0
    page_ptr:    int = 0
    row:         int = 0
    col:         int = 0
    pending:     int = 0
    sym_seen:    int = 0


@dataclass
class PageWrite:
    base:    int
    rows:    int
    columns: int
    start:   int
    written: set = field(default_factory=set)


@dataclass
class ChannelState:
    context:     Context = field(default_factory=Context)
    valid:       bool = False
    dumps:       int = 0
    page:        PageWrite = None
    next_buffer: int = 0
    pages:       int = 0
    returns:     list = field(default_factory=list)


@dataclass
class Event:
    channel: int
    dump:    int
    index:   int
    kind:    str
    value:   object = None


def default_decoder(channel, page, symbols):
    return viterbi_decode(tuple(symbols))


class Block:
    # The lane reads a verdict at the channel's next slot after the page
    # comes back, which the model takes as verdict_delay dumps of the channel
    # after the page completes (1 by default). The cases are built so that
    # every verdict falls in the gap between pages and is read well before
    # the next page boundary, so its exact slot changes no output.
    def __init__(self, lanes=LANES, verdict_delay=1, decoder=default_decoder):
        assert verdict_delay >= 1
        self.lanes         = lanes
        self.verdict_delay = verdict_delay
        self.decoder       = decoder
        self.config        = [ChannelConfig() for _ in range(CHANNELS)]
        self.state         = [ChannelState() for _ in range(CHANNELS)]
        self.crc           = [CrcChannel() for _ in range(CHANNELS)]
        self.deinterleaver = Deinterleaver()
        self.enable        = 0
        self.irq_status    = 0
        self.irq_enable    = 0
        self.overrun       = 0
        self.dump_index    = -1
        self.dropped       = 0
        self.transfers     = []
        self.returns       = []
        self.events        = []
        self.peaks         = {"term": 0, "sym_acc": 0, "pre_corr": 0}

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def write_register(self, address, data):
        if address == REG_CHAN_ENABLE:
            for channel in range(CHANNELS):
                old = (self.enable >> channel) & 1
                new = (data >> channel) & 1
                if old != new:
                    self._flush(channel, "enable")
                    if new:
                        self._abandon(channel)
                        self.state[channel].valid = False
            self.enable = data & 0xFFFFFFFF
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~data & IRQ_MASK
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & IRQ_MASK
        elif address == REG_OVERRUN:
            self.overrun &= ~data & 0xFFFFFFFF
        elif CHANNEL_BASE <= address < CHANNEL_BASE + CHANNEL_STRIDE * CHANNELS:
            channel, offset = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
            if offset in CONFIG_OFFSETS:
                if (self.enable >> channel) & 1:
                    return False
                self.config[channel].load(offset, data)
        return True

    def read_register(self, address):
        if address == REG_ID:
            return ID_MAGIC << 16 | ID_VERSION << 8 | self.lanes
        if address == REG_CHAN_ENABLE:
            return self.enable
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_OVERRUN:
            return self.overrun
        if address == REG_FRAME_LOCK:
            return sum(int(crc.frame_lock) << c for c, crc in enumerate(self.crc))
        if address == REG_SYNC_LOCK:
            return sum(self._sync_lock(c) << c for c in range(CHANNELS))
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNEL_STRIDE * CHANNELS:
            channel, offset = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
            if offset in CONFIG_OFFSETS:
                return self.config[channel].registers()[offset]
            if offset == STATUS:
                return self.status(channel)
        return 0

    def _sync_lock(self, channel):
        state = self.state[channel]
        return state.context.sync_lock if state.valid else 0

    def status(self, channel):
        state = self.state[channel]
        frame_state = state.context.frame_state if state.valid else SEARCH
        return ((self.enable >> channel) & 1
                | self._sync_lock(channel) << 1
                | frame_state << 2
                | int(self.crc[channel].frame_lock) << 4
                | ((self.overrun >> channel) & 1) << 5)

    # ------------------------------------------------------------------------
    # Dump slot
    # ------------------------------------------------------------------------

    def dump(self, word):
        dump = unpack_dump(word)
        self.dump_index += 1
        channel = dump.channel
        if not (self.enable >> channel) & 1:
            self.dropped += 1
            return

        state = self.state[channel]
        config = self.config[channel]
        config.check_supported()
        state.dumps += 1
        self._deliver(channel, state.dumps)

        # clean start
        if dump.start:
            self._abandon(channel)
            state.valid = False
            self._event(channel, "start")
        if not state.valid:
            state.context = Context()
            state.valid = True
        context = state.context

        # verdict flags, reject first
        crc = self.crc[channel]
        confirm, reject = crc.confirm, crc.reject
        crc.confirm = crc.reject = False
        flush = bool(dump.start)
        if reject:
            flush = True
            if context.frame_state != SEARCH:
                context.frame_state = SEARCH
                self._abandon(channel)
            self._event(channel, "apply_reject")
        elif confirm and context.frame_state == CANDIDATE:
            context.frame_state = LOCKED
            self._event(channel, "apply_confirm")

        # symbol
        if config.pilot:
            symbol = self._pilot(channel, context, config, dump)
        else:
            symbol = self._pilotless(channel, context, config, dump)
        if symbol is not None:
            self._frame(channel, state, config, symbol)

        if flush:
            self._flush(channel, "lane")

    def finish(self):
        for channel in range(CHANNELS):
            self._deliver(channel, None)

    def _peak(self, name, value):
        self.peaks[name] = max(self.peaks[name], abs(value))

    def _event(self, channel, kind, value=None):
        self.events.append(Event(channel, self.state[channel].dumps, self.dump_index, kind, value))

    # ------------------------------------------------------------------------
    # Synchronization and accumulation
    # ------------------------------------------------------------------------

    def _pilot(self, channel, context, config, dump):
        length = config.sec_length
        x = cross_term(dump)

        # pilot sign into the circular buffer
        chip_count = context.chip_count
        sign = 1 if dump.pilot_i < 0 else 0
        context.sign_buf = (context.sign_buf & ~(1 << chip_count)) | sign << chip_count
        context.chip_count = (chip_count + 1) % length if length > 1 else 0
        context.sign_fill = min(context.sign_fill + 1, length)

        # code phase search
        if not context.sync_lock:
            if length <= 1:
                self._lock(channel, context, 0)
            elif context.sign_fill >= length:
                corr = code_correlations(context.sign_buf, config.sec_code, length)
                rotation = strongest(corr)
                if abs(corr[rotation]) >= config.sec_threshold:
                    self._lock(channel, context, rotation)
            return None

        # wipe the secondary code chip
        if length <= 1:
            phase, chip = 0, 0
        else:
            phase = (chip_count + context.sync_offset) % length
            chip = (config.sec_code >> phase) & 1
        term = -x if chip else x
        return self._accumulate(channel, context, config, term, phase == 0)

    def _pilotless(self, channel, context, config, dump):
        hist_idx = context.hist_idx
        prev_valid = context.prev_valid
        sign = 1 if dump.data_i < 0 else 0

        # bit-edge histogram
        if not context.sync_lock and prev_valid and sign != context.prev_sign:
            context.bins[hist_idx] = min(context.bins[hist_idx] + 1, HIST_MAX)
        context.hist_idx = (hist_idx + 1) % config.dumps_per_symbol
        context.prev_sign = sign
        context.prev_valid = 1

        if not context.sync_lock:
            edge = strongest(context.bins[:config.dumps_per_symbol])
            if context.bins[edge] >= config.hist_threshold and prev_valid:
                self._lock(channel, context, edge)
            return None
        return self._accumulate(channel, context, config, dump.data_i,
                                hist_idx == context.sync_offset)

    def _lock(self, channel, context, offset):
        context.sync_lock = 1
        context.sync_offset = offset
        self._event(channel, "sync", offset)

    def _accumulate(self, channel, context, config, term, boundary):
        assert fits_signed(term, TERM_BITS)
        if not context.sym_run:
            if not boundary:
                return None
            context.sym_run = 1
            self._event(channel, "run")
        context.sym_acc += term
        assert fits_signed(context.sym_acc, ACC_BITS)
        self._peak("term", term)
        self._peak("sym_acc", context.sym_acc)
        context.sym_idx += 1
        if context.sym_idx < config.dumps_per_symbol:
            return None
        symbol = quantize(context.sym_acc, config.soft_shift)
        context.sym_acc = 0
        context.sym_idx = 0
        return symbol

    # ------------------------------------------------------------------------
    # Preamble and frame sync
    # ------------------------------------------------------------------------

    def _frame(self, channel, state, config, symbol):
        context = state.context
        context.window = (context.window << 4 | (symbol & 0xF)) & ((1 << 64) - 1)
        context.sym_seen = min(context.sym_seen + 1, WINDOW_SYMBOLS)

        match, polarity = False, 0
        if context.sym_seen >= config.pre_length:
            corr = preamble_correlation(context.window, config.pre_pattern, config.pre_length)
            self._peak("pre_corr", corr)
            if config.pilot:
                match = corr >= config.pre_threshold
            else:
                match = abs(corr) >= config.pre_threshold
                polarity = int(corr < 0)

        if match and context.frame_state != SEARCH:
            self._event(channel, "match_ignored", (context.frame_state, context.page_ptr))

        if context.frame_state == SEARCH:
            if match:
                context.frame_state = CANDIDATE
                context.page_ptr = 0
                context.row = 0
                context.col = 0
                context.polarity = polarity
                self._event(channel, "candidate", polarity)
            return

        # candidate and locked run pages at every page period
        if context.page_ptr < config.page_symbols:
            value = saturate(-symbol) if context.polarity else symbol
            self._page_symbol(channel, state, config, value)
            context.col += 1
            if context.col == config.columns:
                context.col = 0
                context.row += 1
        context.page_ptr += 1
        if context.page_ptr == config.page_period:
            context.page_ptr = 0
            context.row = 0
            context.col = 0

    def _page_symbol(self, channel, state, config, value):
        context = state.context
        row, col = context.row, context.col
        if col % 2:
            self._write_byte(channel, state, config, row, col // 2,
                             (value & 0xF) << 4 | context.pending)
        elif col == config.columns - 1:
            self._write_byte(channel, state, config, row, col // 2, value & 0xF)
        else:
            context.pending = value & 0xF

    # ------------------------------------------------------------------------
    # Page writes and column read
    # ------------------------------------------------------------------------

    def _write_byte(self, channel, state, config, row, byte_index, value):
        rows, columns = config.rows, config.columns
        first = row == 0 and byte_index == 0
        last = row == rows - 1 and byte_index == (columns - 1) // 2

        if first:
            assert state.page is None
            if buffer_count(rows, columns) == 2:
                base = WORDS_PER_BUFFER * state.next_buffer
            else:
                base = 0
            state.page = PageWrite(base, rows, columns, self.dump_index)
            self._event(channel, "page_start", base)
        page = state.page
        assert page is not None
        assert (row, byte_index) not in page.written
        page.written.add((row, byte_index))
        self.deinterleaver.write_byte(channel, page.base, page.columns, row, byte_index, value)

        if last:
            assert len(page.written) == rows * ((columns + 1) // 2)
            self._complete(channel, state, config)

    def _complete(self, channel, state, config):
        page = state.page
        state.page = None
        if buffer_count(page.rows, page.columns) == 2:
            state.next_buffer ^= 1

        data = self.deinterleaver.read_page(channel, page.base, page.rows, page.columns)
        symbols = []
        for number, byte in enumerate(data):
            self.transfers.append((channel, int(number == 0), int(number == len(data) - 1), byte))
            symbols += [to_signed(byte, 4), to_signed(byte >> 4, 4)]

        self.crc[channel].page_completed()
        state.returns.append((state.dumps + self.verdict_delay, state.pages, symbols))
        self._event(channel, "page", (state.pages, page.start))
        state.pages += 1

    def _abandon(self, channel):
        state = self.state[channel]
        if state.page is not None:
            self._event(channel, "abandon")
            state.page = None

    # ------------------------------------------------------------------------
    # Decoder return and CRC
    # ------------------------------------------------------------------------

    def _deliver(self, channel, dumps):
        state = self.state[channel]
        while state.returns and (dumps is None or state.returns[0][0] <= dumps):
            _, number, symbols = state.returns.pop(0)
            bits = list(self.decoder(channel, number, symbols))
            for position, bit in enumerate(bits):
                self.returns.append((channel, int(position == len(bits) - 1), bit))

            crc = self.crc[channel]
            had_lock = crc.frame_lock
            verdict = crc.take_page(bits, self.config[channel])
            if verdict == "confirm":
                crc.frame_lock = True
                if not had_lock:
                    self.irq_status |= IRQ_CONFIRM
            elif verdict == "reject":
                crc.frame_lock = False
                self.irq_status |= IRQ_REJECT
            self._event(channel, "verdict", (number, verdict))

    def _flush(self, channel, source):
        self.crc[channel].flush()
        self._event(channel, "flush", source)

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    def channel_events(self, channel, kind=None):
        return [event for event in self.events
                if event.channel == channel and (kind is None or event.kind == kind)]


# ----------------------------------------------------------------------------
# Navigation pages
# ----------------------------------------------------------------------------


@dataclass
class NavFormat:
    rows:        int = 8
    columns:     int = 30
    pattern:     str = INAV_SYNC_PATTERN
    two_pages:   int = 1
    first_bits:  int = 114
    second_bits: int = 106
    mark_pos:    int = 0
    mark_value:  int = 0
    mark_check:  int = 1

    @property
    def bits(self):
        return self.rows * self.columns // 2

    @property
    def period(self):
        return self.rows * self.columns + len(self.pattern)

    def apply(self, config):
        config.pre_pattern = pattern_to_word(self.pattern)
        config.pre_length = len(self.pattern)
        config.rows = self.rows
        config.columns = self.columns
        config.two_pages = self.two_pages
        config.first_bits = self.first_bits
        config.second_bits = self.second_bits
        config.mark_pos = self.mark_pos
        config.mark_value = self.mark_value
        config.mark_check = self.mark_check
        return config


def random_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


def inav_pair(rng, page_type=0):
    even = [0, page_type] + random_bits(rng, 112) + [0] * TAIL_BITS
    odd = [1, page_type] + random_bits(rng, 104) + random_bits(rng, 8) + [0] * TAIL_BITS
    return even, inav_seal(even, odd)


def inav_seal(even, odd):
    return odd[:82] + crc24q_bits(even[:114] + odd[:82]) + odd[106:]


def single_page(rng, nav, last_data_bit=None):
    head = random_bits(rng, nav.first_bits - 24)
    if nav.mark_check:
        head[nav.mark_pos] = nav.mark_value
    page = head + crc24q_bits(head) + random_bits(rng, nav.bits - nav.first_bits - TAIL_BITS)
    if last_data_bit is not None:
        assert nav.bits - TAIL_BITS - 1 >= nav.first_bits
        page[-1] = last_data_bit
    return page + [0] * TAIL_BITS


# The transmitter writes the coded symbols row by row into a block of
# COLUMNS rows and ROWS columns and sends it column by column. That is the
# transpose of the receiver's page, so the receiver's row-wise write and
# column-wise read hand the decoder the coded symbols in encoder order.
def interleave(coded, rows, columns):
    return [coded[(t % columns) * rows + t // columns] for t in range(rows * columns)]


def deinterleave(received, rows, columns):
    return [received[(e % rows) * columns + e // rows] for e in range(rows * columns)]


def force_sent_symbols(bits, nav, targets, free):
    bits = list(bits)
    wanted = []
    for position, value in targets.items():
        coded_index = (position % nav.columns) * nav.rows + position // nav.columns
        wanted.append((coded_index // 2, coded_index, value))
    for bit_index, coded_index, value in sorted(wanted):
        assert bit_index in free, ("forced symbol outside the free bits", bit_index)
        if convolutional_encode(bits)[coded_index] != value:
            bits[bit_index] ^= 1
    sent = interleave(convolutional_encode(bits), nav.rows, nav.columns)
    assert all(sent[position] == value for position, value in targets.items())
    return bits


def frame_stream(pages, nav, corrupt=None):
    corrupt = corrupt or {}
    stream = []
    for number, bits in enumerate(pages):
        assert len(bits) == nav.bits
        pattern = [int(bit) for bit in nav.pattern]
        if number in corrupt:
            pattern[corrupt[number]] ^= 1
        stream += pattern + interleave(convolutional_encode(bits), nav.rows, nav.columns)
    return stream


# ----------------------------------------------------------------------------
# Correlator dumps
# ----------------------------------------------------------------------------


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def full_scale(value):
    return -32768 if value < 0 else 32767


@dataclass
class PilotSignal:
    symbols:          list
    first_dump:       int = 0
    dumps_per_symbol: int = 1
    chips:            list = field(default_factory=e1c_chips)
    code_phase:       int = 0
    data_amplitude:   float = 1920.0
    pilot_amplitude:  float = 4096.0
    carrier_phase:    float = 0.0
    carrier_rate:     float = 0.0
    noise:            float = 0.0
    seed:             int = 1
    saturated:        bool = False

    def dumps(self, count):
        rng = random.Random(self.seed)
        samples = []
        for k in range(count):
            position = self.first_dump + k
            symbol = self.symbols[position // self.dumps_per_symbol]
            length = len(self.chips)
            chip = self.chips[(position + self.code_phase) % length] if length else 0
            rotation = cmath.exp(1j * (self.carrier_phase + self.carrier_rate * k))
            data = (1 - 2 * symbol) * self.data_amplitude * rotation
            pilot = (1 - 2 * chip) * self.pilot_amplitude * rotation
            if self.noise:
                data += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
                pilot += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
            convert = full_scale if self.saturated else clamp16
            samples.append((convert(data.real), convert(data.imag),
                            convert(pilot.real), convert(pilot.imag)))
        return samples


@dataclass
class PilotlessSignal:
    symbols:          list
    first_dump:       int = 0
    dumps_per_symbol: int = 20
    amplitude:        float = 3000.0
    carrier_phase:    float = 0.0
    noise:            float = 0.0
    seed:             int = 1

    def dumps(self, count):
        rng = random.Random(self.seed)
        rotation = cmath.exp(1j * self.carrier_phase)
        samples = []
        for k in range(count):
            symbol = self.symbols[(self.first_dump + k) // self.dumps_per_symbol]
            data = (1 - 2 * symbol) * self.amplitude * rotation
            if self.noise:
                data += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
            samples.append((clamp16(data.real), clamp16(data.imag), 0, 0))
        return samples
