"""Reference model of the accumulate engine, bit-exact at the ports and registers."""

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK16 = 0xFFFF
CHUNK_MASK = (1 << 43) - 1

# opcodes
OP_ADD = 0x0
OP_SMIN = 0x1
OP_SMAX = 0x2
OP_UMIN = 0x3
OP_UMAX = 0x4
OP_AND = 0x5
OP_OR = 0x6
OP_XOR = 0x7
OP_REPLACE = 0x8
OP_FADD = 0x9
OP_FADD32 = 0xA
OP_MUL = 0xB
OP_FMUL = 0xC
OP_FMUL32 = 0xD
OP_COMPLETE = 0xE
OP_RESERVED = 0xF

HARDWARE_OPS = range(OP_ADD, OP_FADD + 1)
FIRMWARE_OPS = (OP_FADD32, OP_MUL, OP_FMUL, OP_FMUL32)

# event kinds
EVT_DONE = 0
EVT_RETRY = 1
EVT_STALE = 2
EVT_CLOSED = 3
EVT_FIRMWARE = 4
EVT_WAIT_DONE = 5
EVT_BAD_OP = 6
EVT_COMPLETE_ACK = 7

# window entry
WIN_EPOCH_LSB = 0
WIN_GROUP_LSB = 16
WIN_REMAINING_LSB = 32
WIN_STATE_LSB = 48
WIN_UNPOSTED = 0
WIN_OPEN = 1
WIN_CLOSED = 2

# sizes
WINDOWS = 256
FENCE_ENTRIES = 16
FIRMWARE_ENTRIES = 4
ACTIVE_WINDOWS = 16

# registers
REG_ID = 0x000
REG_STATUS = 0x004
REG_ERRORS = 0x008
REG_WIN_INDEX = 0x010
REG_WIN_LO = 0x014
REG_WIN_HI = 0x018
REG_FW_DONE = 0x020
REG_FW_SELECT = 0x024
REG_FW_DATA = 0x028
REG_FW_INFO = 0x02C
REG_FW_ADDR_LO = 0x030
REG_FW_ADDR_HI = 0x034
REG_FW_KEEP = 0x038
REG_FW_ORIGIN = 0x03C
REG_FENCE_CLEAR = 0x040
REG_FENCE_STATUS = 0x044

ID_VALUE = 0x52414501
ERROR_FRAME = 1 << 0
ERROR_FENCE_OVERFLOW = 1 << 1

CANONICAL_NAN = 0x7FF8000000000000


# binary64 sum

def _fp_fields(bits):
    return bits >> 63, (bits >> 52) & 0x7FF, bits & ((1 << 52) - 1)


def _fp_round_pack(sign, magnitude):
    """Round magnitude * 2^-1074 to binary64; return the bits and how it rounded."""
    shift = max(magnitude.bit_length() - 53, 0)
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = (1 << shift) >> 1

    if rest == 0:
        rounding = "exact"
    elif rest < half:
        rounding = "down"
    elif rest > half:
        rounding = "up"
    elif kept & 1:
        rounding = "tie-up"
    else:
        rounding = "tie-down"
    if rounding in ("up", "tie-up"):
        kept += 1
        if kept == 1 << 53:
            kept >>= 1
            shift += 1

    # only an exact result can be subnormal, so shift is 0 there
    if kept < 1 << 52:
        return (sign << 63) | kept, rounding
    exponent = shift + 1
    if exponent >= 0x7FF:
        return (sign << 63) | (0x7FF << 52), rounding
    return (sign << 63) | (exponent << 52) | (kept - (1 << 52)), rounding


def fadd64_detail(a, b):
    """FADD result and rounding class ("special", "exact", "down", "up", "tie-down", "tie-up")."""
    sign_a, exp_a, frac_a = _fp_fields(a)
    sign_b, exp_b, frac_b = _fp_fields(b)

    # NaN and infinity
    if (exp_a == 0x7FF and frac_a) or (exp_b == 0x7FF and frac_b):
        return CANONICAL_NAN, "special"
    if exp_a == 0x7FF and exp_b == 0x7FF:
        if sign_a != sign_b:
            return CANONICAL_NAN, "special"
        return a, "special"
    if exp_a == 0x7FF:
        return a, "special"
    if exp_b == 0x7FF:
        return b, "special"

    # exact sum in units of 2^-1074
    def scaled(sign, exponent, fraction):
        if exponent == 0:
            value = fraction
        else:
            value = (fraction | (1 << 52)) << (exponent - 1)
        return -value if sign else value

    total = scaled(sign_a, exp_a, frac_a) + scaled(sign_b, exp_b, frac_b)
    if total == 0:
        return (sign_a & sign_b) << 63, "exact"
    return _fp_round_pack(int(total < 0), abs(total))


def fadd64(a, b):
    return fadd64_detail(a, b)[0]


# element operations

def to_signed(value):
    return value - (1 << 64) if value >> 63 else value


def apply_op(op, memory, payload):
    """New element value for a hardware opcode."""
    if op == OP_ADD:
        return (memory + payload) & MASK64
    if op == OP_SMIN:
        return memory if to_signed(memory) <= to_signed(payload) else payload
    if op == OP_SMAX:
        return memory if to_signed(memory) >= to_signed(payload) else payload
    if op == OP_UMIN:
        return min(memory, payload)
    if op == OP_UMAX:
        return max(memory, payload)
    if op == OP_AND:
        return memory & payload
    if op == OP_OR:
        return memory | payload
    if op == OP_XOR:
        return memory ^ payload
    if op == OP_REPLACE:
        return payload
    if op == OP_FADD:
        return fadd64(memory, payload)
    raise ValueError(f"opcode {op:#x} is not applied in hardware")


# header and event encoding

@dataclass
class Message:
    op: int
    window: int
    origin: int
    epoch: int
    tag: int
    addr: int
    data: list = field(default_factory=lambda: [[0, 0, 0, 0]])
    keep: list = field(default_factory=lambda: [0xF])
    clean: int = 0

    @property
    def beats(self):
        return len(self.data)

    def chunks(self):
        return [(self.addr + beat) & CHUNK_MASK for beat in range(self.beats)]

    def lines(self):
        return {chunk >> 1 for chunk in self.chunks()}

    def header(self):
        return (self.op
                | (self.clean << 4)
                | ((self.beats - 1) << 5)
                | (self.window << 8)
                | (self.origin << 16)
                | (self.epoch << 32)
                | (self.tag << 48)
                | (self.addr << 64))

    @classmethod
    def from_header(cls, header, data, keep):
        message = cls(op=header & 0xF,
                      window=(header >> 8) & 0xFF,
                      origin=(header >> 16) & MASK16,
                      epoch=(header >> 32) & MASK16,
                      tag=(header >> 48) & MASK16,
                      addr=(header >> 64) & CHUNK_MASK,
                      data=[list(beat) for beat in data],
                      keep=list(keep),
                      clean=(header >> 4) & 1)
        if message.beats != ((header >> 5) & 7) + 1:
            raise ValueError("beat count does not match the header")
        return message


@dataclass(frozen=True)
class Event:
    kind: int
    window: int
    origin: int = 0
    tag: int = 0
    epoch: int = 0
    fw_slot: int = 0

    def encode(self):
        return (self.kind
                | (self.fw_slot << 4)
                | (self.window << 8)
                | (self.origin << 16)
                | (self.tag << 32)
                | (self.epoch << 48))

    @classmethod
    def decode(cls, word):
        return cls(kind=word & 0xF,
                   fw_slot=(word >> 4) & 3,
                   window=(word >> 8) & 0xFF,
                   origin=(word >> 16) & MASK16,
                   tag=(word >> 32) & MASK16,
                   epoch=(word >> 48) & MASK16)


def message_event(kind, message, fw_slot=0):
    return Event(kind, message.window, message.origin, message.tag, message.epoch, fw_slot)


# window entry fields

def entry_epoch(entry):
    return (entry >> WIN_EPOCH_LSB) & MASK16


def entry_remaining(entry):
    return (entry >> WIN_REMAINING_LSB) & MASK16


def entry_state(entry):
    """State as the engine treats it (3 counts as CLOSED)."""
    state = (entry >> WIN_STATE_LSB) & 3
    return WIN_CLOSED if state == 3 else state


def make_entry(epoch, group, remaining, state, upper=0):
    return ((epoch << WIN_EPOCH_LSB)
            | (group << WIN_GROUP_LSB)
            | (remaining << WIN_REMAINING_LSB)
            | (state << WIN_STATE_LSB)
            | (upper << (WIN_STATE_LSB + 2)))


def epoch_distance(message_epoch, window_epoch):
    return (message_epoch - window_epoch) & MASK16


def epoch_is_later(message_epoch, window_epoch):
    return 1 <= epoch_distance(message_epoch, window_epoch) <= 0x7FFF


def epoch_is_earlier(message_epoch, window_epoch):
    return epoch_distance(message_epoch, window_epoch) >= 0x8000


# memory effect

def apply_message(memory, message):
    """Apply one hardware operation to memory, a dict of chunk -> four elements."""
    for beat, chunk in enumerate(message.chunks()):
        elements = memory.setdefault(chunk, [0, 0, 0, 0])
        for element in range(4):
            if (message.keep[beat] >> element) & 1:
                elements[element] = apply_op(message.op, elements[element],
                                             message.data[beat][element])


def apply_messages(memory, messages):
    """Memory after accepted operations in arrival order (firmware ones leave it alone)."""
    for message in messages:
        if message.op in HARDWARE_OPS:
            apply_message(memory, message)
    return memory


# engine

@dataclass
class Operation:
    message: object
    lines: set
    fw_slot: int = -1
    holding: bool = False


@dataclass
class FenceEntry:
    window: int
    origin: int
    tag: int


class Engine:
    """Message-level model: decisions, retire order, events, memory and registers.

    decide() takes one message as the decision stage sees it and returns its
    immediate events, or None when the decision stage would stall (nothing
    changes then). Accepted operations stay in flight until retire() or
    fw_done(), so a test can choose when lines retire.
    """

    def __init__(self, memory=None):
        self.memory = {} if memory is None else memory
        self.windows = [0] * WINDOWS
        self.fence = [None] * FENCE_ENTRIES
        self.overflow = set()
        self.errors = 0
        self.active = {}
        self.closing = {}
        self.pending = []
        self.firmware = [None] * FIRMWARE_ENTRIES
        self.events = []
        self.win_index = 0
        self.win_staged = 0
        self.win_kept = 0
        self.fw_select = 0

    def _emit(self, events, event):
        events.append(event)
        self.events.append(event)

    # window table

    def write_entry(self, window, entry):
        """A WIN_HI write; False (ERROR response) while the window has operations in flight."""
        if window in self.active:
            return False
        self.windows[window] = entry & MASK64
        return True

    def post(self, window, epoch, remaining, group=None, state=WIN_OPEN):
        group = remaining if group is None else group
        return self.write_entry(window, make_entry(epoch, group, remaining, state))

    # fence

    def _fence_find(self, window, origin):
        for index, entry in enumerate(self.fence):
            if entry and entry.window == window and entry.origin == origin:
                return index
        return None

    def fence_clear(self, window, origin=0, every_origin=False):
        for index, entry in enumerate(self.fence):
            if entry and entry.window == window and (every_origin or entry.origin == origin):
                self.fence[index] = None
        if every_origin:
            self.overflow.discard(window)

    def fence_in_use(self):
        return sum(entry is not None for entry in self.fence)

    # decision stage

    def _outcome(self, message):
        """(outcome, consumed, fenced) of the checks.

        consumed is set when the message's tag matched its fence entry, and
        fenced when the fence itself retried the message, which then takes
        no fence entry.
        """
        if message.op == OP_RESERVED:
            return EVT_BAD_OP, False, False

        consumed = False
        index = self._fence_find(message.window, message.origin)
        if index is not None:
            if self.fence[index].tag != message.tag:
                return EVT_RETRY, False, True
            consumed = True
        if message.window in self.overflow and not message.clean:
            return EVT_RETRY, consumed, True

        entry = self.windows[message.window]
        state = entry_state(entry)
        if state == WIN_UNPOSTED:
            return EVT_RETRY, consumed, False
        if epoch_is_earlier(message.epoch, entry_epoch(entry)):
            return EVT_STALE, consumed, False
        if epoch_is_later(message.epoch, entry_epoch(entry)):
            return EVT_RETRY, consumed, False
        if state == WIN_CLOSED:
            return EVT_CLOSED, consumed, False
        if message.op == OP_COMPLETE:
            if entry_remaining(entry) == 0:
                return EVT_CLOSED, consumed, False
            return EVT_COMPLETE_ACK, consumed, False
        if message.op in FIRMWARE_OPS:
            return EVT_FIRMWARE, consumed, False
        return EVT_DONE, consumed, False

    def stalls(self, message):
        outcome = self._outcome(message)[0]
        if outcome not in (EVT_DONE, EVT_FIRMWARE):
            return False
        if outcome == EVT_FIRMWARE and None not in self.firmware:
            return True
        return message.window not in self.active and len(self.active) == ACTIVE_WINDOWS

    def decide(self, message):
        if self.stalls(message):
            return None
        outcome, consumed, fenced = self._outcome(message)
        events = []

        if consumed:
            self.fence[self._fence_find(message.window, message.origin)] = None

        if outcome == EVT_RETRY:
            if not fenced and self._fence_find(message.window, message.origin) is None:
                if None in self.fence:
                    self.fence[self.fence.index(None)] = FenceEntry(message.window, message.origin,
                                                                    message.tag)
                else:
                    self.overflow.add(message.window)
                    self.errors |= ERROR_FENCE_OVERFLOW
            self._emit(events, message_event(EVT_RETRY, message))

        elif outcome == EVT_COMPLETE_ACK:
            entry = self.windows[message.window]
            remaining = entry_remaining(entry) - 1
            entry = (entry & ~(MASK16 << WIN_REMAINING_LSB)) | (remaining << WIN_REMAINING_LSB)
            if remaining == 0:
                entry = (entry & ~(3 << WIN_STATE_LSB)) | (WIN_CLOSED << WIN_STATE_LSB)
            self.windows[message.window] = entry
            self._emit(events, message_event(EVT_COMPLETE_ACK, message))
            if remaining == 0:
                self.closing[message.window] = entry_epoch(entry)
                self._wait_done(events, message.window)

        elif outcome in (EVT_DONE, EVT_FIRMWARE):
            operation = Operation(message, message.lines())
            if outcome == EVT_FIRMWARE:
                operation.fw_slot = self.firmware.index(None)
                self.firmware[operation.fw_slot] = operation
            self.active[message.window] = self.active.get(message.window, 0) + 1
            self.pending.append(operation)

        else:
            self._emit(events, message_event(outcome, message))
        return events

    # retire

    def _wait_done(self, events, window):
        if window in self.closing and window not in self.active:
            epoch = self.closing.pop(window)
            self._emit(events, Event(EVT_WAIT_DONE, window, epoch=epoch))

    def _release(self, events, operation):
        self.pending.remove(operation)
        window = operation.message.window
        self.active[window] -= 1
        if self.active[window] == 0:
            del self.active[window]
        self._wait_done(events, window)

    def retire(self, limit=None):
        """Retire ready operations in arrival order, at most limit of them.

        An operation is ready when no earlier operation still in flight shares
        a line with it. A ready firmware operation posts FIRMWARE and keeps
        its lines until fw_done().
        """
        events = []
        blocked = set()
        count = 0
        for operation in list(self.pending):
            if limit is not None and count == limit:
                break
            message = operation.message
            if operation.lines & blocked:
                blocked |= operation.lines
                continue
            if operation.fw_slot >= 0:
                if not operation.holding:
                    operation.holding = True
                    count += 1
                    self._emit(events, message_event(EVT_FIRMWARE, message, operation.fw_slot))
                blocked |= operation.lines
                continue
            apply_message(self.memory, message)
            self._emit(events, message_event(EVT_DONE, message))
            self._release(events, operation)
            count += 1
        return events

    def fw_done(self, slot, tag):
        """An FW_DONE write: (accepted, events); not accepted means an ERROR response."""
        events = []
        operation = self.firmware[slot]
        if operation is None or not operation.holding or operation.message.tag != tag:
            return False, events
        self.firmware[slot] = None
        self._release(events, operation)
        return True, events

    def send(self, message):
        """Decide one message and retire everything that can retire."""
        events = self.decide(message)
        if events is None:
            return None
        return events + self.retire()

    # control registers

    def read_register(self, offset):
        """(okay, value) of a 32-bit read."""
        if offset == REG_ID:
            return True, ID_VALUE
        if offset == REG_STATUS:
            firmware_bits = sum(1 << slot for slot, operation in enumerate(self.firmware) if operation)
            return True, 1 | (firmware_bits << 1) | (len(self.active) << 5)
        if offset == REG_ERRORS:
            return True, self.errors
        if offset == REG_WIN_INDEX:
            return True, self.win_index
        if offset == REG_WIN_LO:
            entry = self.windows[self.win_index]
            self.win_kept = entry >> 32
            return True, entry & 0xFFFFFFFF
        if offset == REG_WIN_HI:
            return True, self.win_kept
        if offset == REG_FW_SELECT:
            return True, self.fw_select
        if offset == REG_FENCE_STATUS:
            return True, self.fence_in_use() | (int(bool(self.overflow)) << 5)
        if offset in (REG_FW_DATA, REG_FW_INFO, REG_FW_ADDR_LO, REG_FW_ADDR_HI,
                      REG_FW_KEEP, REG_FW_ORIGIN):
            return True, self._read_firmware(offset)
        if offset in (REG_FW_DONE, REG_FENCE_CLEAR):
            return True, 0
        return False, 0

    def _read_firmware(self, offset):
        operation = self.firmware[self.fw_select & 3]
        if operation is None:
            return 0
        message = operation.message
        if offset == REG_FW_DATA:
            beat = (self.fw_select >> 2) & 7
            element = (self.fw_select >> 5) & 3
            if beat >= message.beats:
                return 0
            return (message.data[beat][element] >> (32 * ((self.fw_select >> 7) & 1))) & 0xFFFFFFFF
        if offset == REG_FW_INFO:
            return 1 | (message.op << 1) | ((message.beats - 1) << 5) | (message.window << 8) \
                | (message.tag << 16)
        if offset == REG_FW_ADDR_LO:
            return (message.addr << 5) & 0xFFFFFFFF
        if offset == REG_FW_ADDR_HI:
            return (message.addr << 5) >> 32
        if offset == REG_FW_KEEP:
            return sum(keep << (4 * beat) for beat, keep in enumerate(message.keep))
        return message.origin | (message.epoch << 16)

    def write_register(self, offset, value):
        """okay of a 32-bit write; events it posts go to self.events."""
        value &= 0xFFFFFFFF
        if offset == REG_ERRORS:
            self.errors &= ~value
        elif offset == REG_WIN_INDEX:
            self.win_index = value & 0xFF
        elif offset == REG_WIN_LO:
            self.win_staged = value
        elif offset == REG_WIN_HI:
            return self.write_entry(self.win_index, (value << 32) | self.win_staged)
        elif offset == REG_FW_DONE:
            return self.fw_done((value >> 16) & 3, value & MASK16)[0]
        elif offset == REG_FW_SELECT:
            self.fw_select = value & 0xFF
        elif offset == REG_FENCE_CLEAR:
            self.fence_clear(value & 0xFF, (value >> 8) & MASK16, bool(value >> 31))
        elif offset not in (REG_ID, REG_STATUS, REG_FW_DATA, REG_FW_INFO, REG_FW_ADDR_LO,
                            REG_FW_ADDR_HI, REG_FW_KEEP, REG_FW_ORIGIN, REG_FENCE_STATUS):
            return False
        return True


# ingress framing

class Framer:
    """Cuts ingress beats into messages by the header's beat count."""

    def __init__(self):
        self.header = None
        self.data = []
        self.keep = []
        self.frame_error = False

    def beat(self, sop, eop, header, data, keep):
        """One accepted beat; returns the message on its last beat, else None."""
        if self.header is None:
            if not sop:
                return None
            self.header = header
        self.data.append(list(data))
        self.keep.append(keep)
        last = len(self.data) == ((self.header >> 5) & 7) + 1
        if bool(eop) != last:
            self.frame_error = True
        if not last:
            return None
        message = Message.from_header(self.header, self.data, self.keep)
        self.header = None
        self.data = []
        self.keep = []
        return message
