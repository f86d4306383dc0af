from dataclasses import dataclass, field, fields, replace

SEQ_MOD = 4096
HALF_SPACE = SEQ_MOD // 2
PAIR_WINDOW = 8
LINKS = 4
EPOCH_MOD = 4

CELL = 0
HDR = 1
INIT = 2
TAIL = 3

CRC32_POLY = 0x04C11DB7
CRC32_PRESET = 0xFFFFFFFF
CRC16_POLY = 0x1021
CRC16_PRESET = 0xFFFF


def seq_distance(later, earlier):
    return (later - earlier) % SEQ_MOD


def bits(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


# crc, one message bit per step, most significant first

def crc_update(crc, value, width, poly, size):
    top = 1 << (size - 1)
    mask = (1 << size) - 1
    for position in reversed(range(width)):
        feedback = ((value >> position) & 1) ^ (1 if crc & top else 0)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc32_message(header_fixed, cell):
    crc = crc_update(CRC32_PRESET, header_fixed, 42, CRC32_POLY, 32)
    for beat in cell_beats(cell):
        crc = crc_update(crc, beat, 128, CRC32_POLY, 32)
    return crc


def crc16_message(header_fixed, piggyback):
    crc = crc_update(CRC16_PRESET, header_fixed, 42, CRC16_POLY, 16)
    return crc_update(crc, piggyback, 31, CRC16_POLY, 16)


# header beat layout

FIELDS = {
    "kind": (127, 124),
    "epoch": (123, 122),
    "link_seq": (121, 110),
    "tr": (121, 121),
    "ack": (120, 120),
    "epoch_valid": (119, 119),
    "pair": (109, 106),
    "pair_seq": (105, 94),
    "first": (93, 93),
    "last": (92, 92),
    "bytes": (91, 86),
    "crc32": (85, 54),
    "ack_valid": (53, 53),
    "nak": (52, 52),
    "ack_seq": (51, 40),
    "head_valid": (39, 39),
    "head_pair": (38, 35),
    "head_value": (34, 23),
}

CRC16_FIELD = (22, 7)
FIXED_FIELD = (127, 86)
PIGGYBACK_FIELD = (53, 23)

COMMON = {"kind", "epoch", "ack_valid", "nak", "ack_seq", "head_valid", "head_pair", "head_value"}
CARRIED = {
    CELL: COMMON | {"link_seq", "pair", "pair_seq", "first", "last", "bytes", "crc32"},
    HDR: COMMON,
    INIT: COMMON | {"tr", "ack", "epoch_valid"},
    TAIL: COMMON | {"pair", "pair_seq"},
}


@dataclass
class Header:
    kind: int = CELL
    epoch: int = 0
    link_seq: int = 0
    tr: int = 0
    ack: int = 0
    epoch_valid: int = 0
    pair: int = 0
    pair_seq: int = 0
    first: int = 0
    last: int = 0
    bytes: int = 0
    crc32: int = 0
    ack_valid: int = 0
    nak: int = 0
    ack_seq: int = 0
    head_valid: int = 0
    head_pair: int = 0
    head_value: int = 0


def encode_header(header):
    if header.kind not in CARRIED:
        raise ValueError(f"unknown beat type {header.kind}")
    beat = 0
    for item in fields(header):
        value = getattr(header, item.name)
        msb, lsb = FIELDS[item.name]
        if value >> (msb - lsb + 1):
            raise ValueError(f"{item.name} = {value} does not fit [{msb}:{lsb}]")
        if value and item.name not in CARRIED[header.kind]:
            raise ValueError(f"type {header.kind} does not carry {item.name}")
        beat |= value << lsb
    crc = crc16_message(bits(beat, *FIXED_FIELD), bits(beat, *PIGGYBACK_FIELD))
    return beat | crc << CRC16_FIELD[1]


def decode_header(beat):
    """Return the header and whether its CRC-16 passes."""
    kind = bits(beat, *FIELDS["kind"])
    values = {}
    for name, (msb, lsb) in FIELDS.items():
        if name in CARRIED.get(kind, COMMON):
            values[name] = bits(beat, msb, lsb)
    crc = crc16_message(bits(beat, *FIXED_FIELD), bits(beat, *PIGGYBACK_FIELD))
    return Header(**values), crc == bits(beat, *CRC16_FIELD)


# cells

def cell_beats(cell):
    return [bits(cell, 128 * index + 127, 128 * index) for index in range(4)]


def cell_from_beats(beats):
    return sum(beat << (128 * index) for index, beat in enumerate(beats))


def encode_cell(header, cell):
    if header.kind != CELL:
        raise ValueError("encode_cell needs a CELL header")
    fixed = bits(encode_header(replace(header, crc32=0)), *FIXED_FIELD)
    header = replace(header, crc32=crc32_message(fixed, cell))
    return [encode_header(header)] + cell_beats(cell)


def decode_cell(beats):
    """Return header, cell, CRC-32 pass and CRC-16 pass of a five-beat unit."""
    header, crc16_ok = decode_header(beats[0])
    cell = cell_from_beats(beats[1:5])
    crc32_ok = crc32_message(bits(beats[0], *FIXED_FIELD), cell) == header.crc32
    return header, cell, crc32_ok, crc16_ok


def replay_copy(beat):
    return beat & ~(((1 << 47) - 1) << 7)


def refill(beat, ack_valid=0, nak=0, ack_seq=0, head_valid=0, head_pair=0, head_value=0):
    piggyback = (ack_valid << 30 | nak << 29 | ack_seq << 17
                 | head_valid << 16 | head_pair << 12 | head_value)
    beat = replay_copy(beat) | piggyback << PIGGYBACK_FIELD[1]
    crc = crc16_message(bits(beat, *FIXED_FIELD), piggyback)
    return beat | crc << CRC16_FIELD[1]


# link sequence, receive side

def classify_link_seq(seq, expected):
    distance = seq_distance(seq, expected)
    if distance == 0:
        return "expected"
    if distance < HALF_SPACE:
        return "ahead"
    return "duplicate"


@dataclass
class LinkReceiver:
    expected: int = 0
    nak_sent: bool = False

    @property
    def last_accepted(self):
        return (self.expected - 1) % SEQ_MOD

    def receive(self, seq, crc32_ok):
        """Return (accepted, reply) for one CELL; reply is "ACK", "NAK" or None."""
        position = classify_link_seq(seq, self.expected) if crc32_ok else "corrupt"
        if position == "expected":
            self.expected = (self.expected + 1) % SEQ_MOD
            self.nak_sent = False
            return True, "ACK"
        if position == "duplicate":
            return False, "ACK"
        if self.nak_sent:
            return False, None
        self.nak_sent = True
        return False, "NAK"


def ack_release(oldest, next_seq, ack_seq):
    """Return the new oldest unacknowledged link sequence after a cumulative ACK or NAK."""
    if seq_distance(ack_seq, oldest) < seq_distance(next_seq, oldest):
        return (ack_seq + 1) % SEQ_MOD
    return oldest


# pair credit, send side

@dataclass
class PairCredit:
    next_seq: int = 0
    peer_head: int = 0

    def outstanding(self):
        return seq_distance(self.next_seq, self.peer_head)

    def has_credit(self):
        return self.outstanding() < PAIR_WINDOW

    def send(self):
        if not self.has_credit():
            raise ValueError("pair has no credit")
        seq = self.next_seq
        self.next_seq = (seq + 1) % SEQ_MOD
        return seq

    def apply_head(self, head):
        """Apply a received head and return the number of credit pulses."""
        advance = seq_distance(head, self.peer_head)
        if 0 < advance <= self.outstanding():
            self.peer_head = head
            return advance
        return 0

    def discard(self):
        pulses = self.outstanding()
        self.next_seq = 0
        self.peer_head = 0
        return pulses


# reorder buffer, one pair

def slot_index(pair, seq):
    return pair * PAIR_WINDOW + seq % PAIR_WINDOW


@dataclass
class ReorderPair:
    head: int = 0
    slots: list = field(default_factory=lambda: [None] * PAIR_WINDOW)
    tail: int | None = None
    waited: int = 0
    lost_pending: bool = False

    def write(self, seq, data, epoch_ok=True, good=True):
        slot = seq % PAIR_WINDOW
        if not (epoch_ok and good) or seq_distance(seq, self.head) >= PAIR_WINDOW:
            return False
        if self.slots[slot] is not None:
            return False
        self.slots[slot] = data
        return True

    def release(self):
        """Return (seq, data, lost) of the cell at the head, or None."""
        slot = self.head % PAIR_WINDOW
        if self.slots[slot] is None:
            return None
        data = self.slots[slot]
        self.slots[slot] = None
        seq = self.head
        lost = self.lost_pending
        self.lost_pending = False
        self._move_head((self.head + 1) % SEQ_MOD)
        return seq, data, lost

    def apply_tail(self, tail):
        if not 0 < seq_distance(tail, self.head) < HALF_SPACE:
            return False
        if self.tail is not None and not 0 < seq_distance(tail, self.tail) < HALF_SPACE:
            return False
        self.tail = tail
        return True

    def oldest_present(self):
        for distance in range(1, PAIR_WINDOW):
            if self.slots[(self.head + distance) % PAIR_WINDOW] is not None:
                return distance
        return None

    def gap_target(self):
        """Distance to skip to while the head waits at a gap, else None."""
        if self.slots[self.head % PAIR_WINDOW] is not None:
            return None
        distance = self.oldest_present()
        if distance is None and self.tail is not None:
            distance = seq_distance(self.tail, self.head)
        return distance

    def tick(self, timeout):
        """Advance one core cycle; return the number of sequences skipped."""
        distance = self.gap_target()
        if distance is None:
            self.waited = 0
            return 0
        self.waited += 1
        if self.waited < timeout:
            return 0
        self.waited = 0
        self.lost_pending = True
        self._move_head((self.head + distance) % SEQ_MOD)
        return distance

    def discard(self):
        self.__init__()

    def _move_head(self, head):
        # a tail that the head reaches or passes is spent, so it cannot reappear as ahead after a wrap
        self.head = head
        if self.tail is not None and not 0 < seq_distance(self.tail, head) < HALF_SPACE:
            self.tail = None


# tunnel epoch of one engine

@dataclass
class EpochState:
    epoch: int = 0
    valid: bool = False
    echo: list = field(default_factory=lambda: [False] * LINKS)
    tunnel_resets: int = 0

    def core_reset(self):
        self.epoch = 0
        self.valid = False
        self.echo = [False] * LINKS

    def init_fields(self):
        """(tr, epoch_valid, epoch) of the INIT beats this engine sends."""
        return int(not self.valid), int(self.valid), self.epoch

    def observe(self, link, epoch, epoch_valid=1):
        if self.valid and epoch_valid and epoch == self.epoch:
            self.echo[link] = True

    def accepts(self, epoch):
        return self.valid and epoch == self.epoch

    def receive_init(self, link, tr, epoch_valid, epoch):
        """Apply one received INIT; return "adopt", "advance", "discard", "offer" or None.

        "discard" means the pair credits, queued cells and reorder contents are cleared.
        """
        action = None
        if not self.valid and not tr and epoch_valid:
            self._set(epoch)
            action = "adopt"
        elif not self.valid and tr:
            self._set((self.epoch + 1) % EPOCH_MOD)
            self.tunnel_resets += 1
            action = "advance"
        elif self.valid and tr and self.echo[link]:
            self._set((self.epoch + 1) % EPOCH_MOD)
            self.tunnel_resets += 1
            action = "discard"
        elif self.valid and tr:
            action = "offer"
        self.observe(link, epoch, epoch_valid)
        return action

    def _set(self, epoch):
        self.epoch = epoch
        self.valid = True
        self.echo = [False] * LINKS
