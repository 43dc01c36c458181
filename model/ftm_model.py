"""Transaction-level model of the Aulla-FTM slice."""

from dataclasses import dataclass, replace

FLOWS = 512
GROUPS = 32
BUCKETS = 64
SWEEP_CYCLES = 256

SEQ_MASK = (1 << 24) - 1
TIME_MASK = (1 << 40) - 1
DELAY_LIMIT = 1 << 39
WORD_MASK = (1 << 32) - 1

ID_VALUE = 0x4654_4D02
CONTROL_RESET = 0x0000_000F
CONTROL_MASK = 0x0000_1F0F

ID_ADDRESS = 0x0000
STATUS_ADDRESS = 0x0004
CONTROL_ADDRESS = 0x0008
TIME_LO_ADDRESS = 0x0010
TIME_HI_ADDRESS = 0x0014
PORT_STRIDE = 0x8000
SEQUENCE_BASE = 0x1000
RECORD_BASE = 0x2000
BUCKET_BASE = 0x4000


def bucket_index(delay, shift=0):
    """Delay bucket of a delay after the BUCKET_SHIFT right shift."""
    x = (delay & TIME_MASK) >> shift
    if x < 4:
        return x
    top = x.bit_length() - 1
    mantissa = (x >> (top - 2)) & 3
    return min(4 * (top - 1) + mantissa, BUCKETS - 1)


def make_tag(sequence, departure):
    """Egress tag; a real tag is never all zero."""
    departure &= TIME_MASK
    sequence &= SEQ_MASK
    if sequence == 0 and departure == 0:
        departure = 1
    return (sequence << 40) | departure


def split_tag(tag):
    return (tag >> 40) & SEQ_MASK, tag & TIME_MASK


def delay_of(arrival, departure):
    return (arrival - departure) & TIME_MASK


@dataclass(frozen=True)
class Record:
    expected: int = 0
    valid: int = 0
    reorders: int = 0
    losses: int = 0
    packets: int = 0
    delay_sum: int = 0

    def pack(self):
        return (self.expected
                | self.valid << 24
                | self.reorders << 25
                | self.losses << 40
                | self.packets << 56
                | self.delay_sum << 80)

    @classmethod
    def unpack(cls, value):
        return cls(expected=value & SEQ_MASK,
                   valid=(value >> 24) & 1,
                   reorders=(value >> 25) & 0x7FFF,
                   losses=(value >> 40) & 0xFFFF,
                   packets=(value >> 56) & SEQ_MASK,
                   delay_sum=(value >> 80) & ((1 << 48) - 1))

    def word(self, index):
        return (self.pack() >> (32 * index)) & WORD_MASK


def update_record(record, sequence, delay):
    """Record after one counted packet with tag sequence and delay."""
    gap = (sequence - record.expected) & SEQ_MASK
    if not record.valid:
        record = replace(record, expected=(sequence + 1) & SEQ_MASK, valid=1)
    elif gap == 0:
        record = replace(record, expected=(sequence + 1) & SEQ_MASK)
    elif gap < (1 << 23):
        record = replace(record,
                         expected=(sequence + 1) & SEQ_MASK,
                         losses=(record.losses + gap) & 0xFFFF)
    else:
        record = replace(record, reorders=(record.reorders + 1) & 0x7FFF)
    return replace(record,
                   packets=(record.packets + 1) & SEQ_MASK,
                   delay_sum=(record.delay_sum + delay) & ((1 << 48) - 1))


class Port:
    def __init__(self):
        self.sequence = [0] * FLOWS
        self.records = [Record() for _ in range(FLOWS)]
        self.buckets = [[0] * BUCKETS for _ in range(GROUPS)]


class BusError(Exception):
    """The access ends with an AHB ERROR response."""


class Slice:
    """Both ports, CONTROL and the register map of one slice."""

    def __init__(self):
        self.ports = [Port(), Port()]
        self.control = CONTROL_RESET
        self.core_reset = False
        self.sweeping = False
        self.time = 0
        self.time_hi = 0
        self.capture = None

    # resets

    def reset_core(self):
        self.__init__()
        self.sweeping = True

    def finish_sweep(self):
        self.sweeping = False

    # egress and ingress

    def tag_enabled(self, port):
        return (self.control >> port) & 1

    def update_enabled(self, port):
        return (self.control >> (2 + port)) & 1

    def bucket_shift(self):
        return (self.control >> 8) & 0x1F

    def egress(self, port, flow, departure):
        """Tag written into the shim of a tagged packet (0 means no tag)."""
        if self.sweeping or self.core_reset or not self.tag_enabled(port):
            return 0
        state = self.ports[port]
        sequence = state.sequence[flow]
        state.sequence[flow] = (sequence + 1) & SEQ_MASK
        return make_tag(sequence, departure)

    def ingress(self, port, flow, tag, arrival, bad=False, shim_inside=True):
        """Count one packet; returns whether it was counted."""
        if self.sweeping or self.core_reset or not self.update_enabled(port):
            return False
        if bad or not shim_inside or tag == 0:
            return False
        sequence, departure = split_tag(tag)
        delay = delay_of(arrival, departure)
        if delay >= DELAY_LIMIT:
            return False
        state = self.ports[port]
        state.records[flow] = update_record(state.records[flow], sequence, delay)
        group = flow >> 4
        bucket = bucket_index(delay, self.bucket_shift())
        state.buckets[group][bucket] = (state.buckets[group][bucket] + 1) & WORD_MASK
        return True

    # register map

    def decode(self, address):
        """(kind, port, index, word) of an address, or None when unmapped."""
        if address & 3:
            return None
        if address in (ID_ADDRESS, STATUS_ADDRESS, CONTROL_ADDRESS,
                       TIME_LO_ADDRESS, TIME_HI_ADDRESS):
            return ("register", 0, address, 0)
        port, offset = divmod(address, PORT_STRIDE)
        if SEQUENCE_BASE <= offset < SEQUENCE_BASE + 4 * FLOWS:
            return ("sequence", port, (offset - SEQUENCE_BASE) // 4, 0)
        if RECORD_BASE <= offset < RECORD_BASE + 16 * FLOWS:
            flow, byte = divmod(offset - RECORD_BASE, 16)
            return ("record", port, flow, byte // 4)
        if BUCKET_BASE <= offset < BUCKET_BASE + 256 * GROUPS:
            group, byte = divmod(offset - BUCKET_BASE, 256)
            return ("bucket", port, group, byte // 4)
        return None

    def status(self):
        return int(self.core_reset) | int(not self.core_reset and not self.sweeping) << 1

    def read(self, address, size=2):
        decoded = self.decode(address)
        if decoded is None or size != 2:
            raise BusError(hex(address))
        kind, port, index, word = decoded
        if kind == "register":
            return self._read_register(index)
        if self.core_reset or self.sweeping:
            raise BusError(hex(address))
        state = self.ports[port]
        if kind == "sequence":
            return state.sequence[index]
        if kind == "bucket":
            return state.buckets[index][word]
        if word == 0 or self.capture is None or self.capture[:2] != (port, index):
            self.capture = (port, index, state.records[index])
        return self.capture[2].word(word)

    def _read_register(self, address):
        if address == ID_ADDRESS:
            return ID_VALUE
        if address == STATUS_ADDRESS:
            return self.status()
        if self.core_reset:
            raise BusError(hex(address))
        if address == CONTROL_ADDRESS:
            return self.control
        if address == TIME_LO_ADDRESS:
            self.time_hi = (self.time >> 32) & WORD_MASK
            return self.time & WORD_MASK
        return self.time_hi

    def write(self, address, data, size=2):
        decoded = self.decode(address)
        if decoded is None or size != 2:
            raise BusError(hex(address))
        kind, port, index, word = decoded
        data &= WORD_MASK
        if kind == "register":
            if address in (ID_ADDRESS, STATUS_ADDRESS):
                return
            if self.core_reset:
                raise BusError(hex(address))
            if address == CONTROL_ADDRESS:
                self.control = data & CONTROL_MASK
            return
        if self.core_reset or self.sweeping:
            raise BusError(hex(address))
        state = self.ports[port]
        if kind == "sequence":
            state.sequence[index] = data & SEQ_MASK
        elif kind == "bucket":
            state.buckets[index][word] = data
        else:
            value = state.records[index].pack()
            value &= ~(WORD_MASK << (32 * word))
            value |= data << (32 * word)
            state.records[index] = Record.unpack(value)
            self.capture = None


def sequence_address(port, flow):
    return port * PORT_STRIDE + SEQUENCE_BASE + 4 * flow


def record_address(port, flow, word):
    return port * PORT_STRIDE + RECORD_BASE + 16 * flow + 4 * word


def bucket_address(port, group, bucket):
    return port * PORT_STRIDE + BUCKET_BASE + 256 * group + 4 * bucket
