# ------------------------------------------------------------------------------
# engine.py    segment layout, record pieces and east bytes
# ------------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

import aes128
import gcm
import tls_record

SESSIONS        = 256
SEGMENT_MAX     = 16383
RECORD_MAX      = 16384
PACKETS_MAX     = 1023
COUNTER_MAX     = 65535
SEQUENCE_MODULO = 2 ** 64
BEAT_BYTES      = 8
RECORD_EXTRA    = tls_record.HEADER_BYTES + 1 + tls_record.TAG_BYTES

COUNTER_NAMES = ("ERR_DESC", "ERR_SESSION", "ERR_LENGTH", "ERR_USER", "SEQ_WRAPS")


class ModelError(Exception):
    pass

# ------------------------------------------------------------------------------
# Interface records
# ------------------------------------------------------------------------------

@dataclass
class Descriptor:
    session:        int
    segment_length: int
    record_length:  int
    packets:        int = 0
    reserved:       int = 0

    @classmethod
    def from_word(cls, word):
        return cls(session=word & 0xFF,
                   segment_length=(word >> 8) & 0x3FFF,
                   record_length=(word >> 22) & 0x7FFF,
                   packets=(word >> 37) & 0x3FF,
                   reserved=(word >> 47) & 0x1)

    def word(self):
        return (self.session
                | self.segment_length << 8
                | self.record_length << 22
                | self.packets << 37
                | self.reserved << 47)

    def format_ok(self):
        return (self.reserved == 0
                and 1 <= self.segment_length <= SEGMENT_MAX
                and 1 <= self.record_length <= RECORD_MAX)


@dataclass
class Beat:
    data: bytes
    keep: int
    last: bool
    user: int


@dataclass
class Portion:
    session:          int
    sequence:         object
    record_length:    int
    first:            int
    last:             int
    first_of_segment: bool = False
    last_of_segment:  bool = False
    drop:             bool = False

    @property
    def piece(self):
        low = max(self.first, tls_record.HEADER_BYTES)
        high = min(self.last, self.record_length + tls_record.HEADER_BYTES - 1)
        return max(0, high - low + 1)

    @property
    def piece_start(self):
        return max(self.first, tls_record.HEADER_BYTES) - tls_record.HEADER_BYTES

    @property
    def ends_plaintext(self):
        return self.first <= self.record_length + tls_record.HEADER_BYTES - 1 <= self.last


@dataclass
class Result:
    descriptor: Descriptor
    portions:   list
    segment:    object
    beats:      list = field(default_factory=list)
    verdict:    str = "sent"

# ------------------------------------------------------------------------------
# Beat helpers for both ports
# ------------------------------------------------------------------------------

def keep_mask(count):
    return (1 << count) - 1


def keep_count(keep):
    # Lanes from 0 up to the first clear enable
    count = 0
    while count < BEAT_BYTES and (keep >> count) & 1:
        count += 1
    return count


def make_packet(data, user, lane=0, ends_segment=False, type_inside=False, piece=None):
    """One record piece as the flow generator must send it.

    The piece's first byte takes east lane `lane`. A last beat that would reach
    past the open east beat into one without tag bytes is split at the east beat
    boundary: when the piece ends its segment (at its last plaintext byte or at
    the type byte), or when the portion holds the type byte and it falls on lane
    7. The split follows the piece's length `piece`, also when a faulty packet
    carries more or fewer bytes. The model marks the bytes of every beat in keep,
    which the engine reads only with pay_tlast.
    """
    piece = len(data) if piece is None else piece
    last_start = BEAT_BYTES * ((max(piece, 1) - 1) // BEAT_BYTES)
    reach = lane + piece - last_start
    split = None
    if reach > BEAT_BYTES and (ends_segment or (type_inside and reach == 2 * BEAT_BYTES - 1)):
        split = last_start + BEAT_BYTES - lane
    cuts = [0]
    while True:
        cut = cuts[-1]
        cut = split if split is not None and cut < split < cut + BEAT_BYTES else cut + BEAT_BYTES
        if cut >= len(data):
            break
        cuts.append(cut)
    beats = []
    for n, start in enumerate(cuts):
        end = cuts[n + 1] if n + 1 < len(cuts) else len(data)
        chunk = data[start:end]
        beats.append(Beat(bytes(chunk).ljust(BEAT_BYTES, b"\0"), keep_mask(len(chunk)), n == len(cuts) - 1, user))
    return beats


def packet_bytes(beats):
    data = bytearray()
    for beat in beats:
        data += beat.data[:keep_count(beat.keep)]
    return bytes(data)


def east_beats(session, data):
    beats = []
    for i in range(0, len(data), BEAT_BYTES):
        chunk = data[i:i + BEAT_BYTES]
        last = i + BEAT_BYTES >= len(data)
        user = session << 1 | (i == 0)
        beats.append(Beat(chunk.ljust(BEAT_BYTES, b"\0"), keep_mask(len(chunk)), last, user))
    return beats

# ------------------------------------------------------------------------------
# Segment layout rule
# ------------------------------------------------------------------------------

def lay_out(session, offset, length, sequence, descriptor, drop=False):
    """Portions of one segment and the session's offset, length and sequence after it."""
    portions = []
    wraps = 0
    remaining = descriptor.segment_length
    while remaining:
        if offset == 0:
            length = descriptor.record_length
        wire = length + RECORD_EXTRA
        take = min(remaining, wire - offset)
        portions.append(Portion(session, None if drop else sequence, length,
                                offset, offset + take - 1, drop=drop))
        offset += take
        remaining -= take
        if offset == wire:
            offset = 0
            if sequence == SEQUENCE_MODULO - 1:
                wraps += 1
            sequence = (sequence + 1) % SEQUENCE_MODULO
    portions[0].first_of_segment = True
    portions[-1].last_of_segment = True
    return portions, offset, length, sequence, wraps

# ------------------------------------------------------------------------------
# Record context, as the builder keeps it between segments
# ------------------------------------------------------------------------------

class RecordContext:
    def __init__(self, key, hash_key, static_iv, sequence, length):
        self.length = length
        self.nonce = tls_record.nonce(static_iv, sequence)
        self.header = tls_record.header(length)
        h = gcm.to_int(hash_key)
        ek_j0 = gcm.to_int(aes128.encrypt(key, gcm.counter_block(self.nonce, 1)))
        length_block = gcm.to_int(gcm.length_block(tls_record.HEADER_BYTES, length + 1))
        self.mask = ek_j0 ^ gcm.gf_mult(length_block, h)
        self.hash = gcm.gf_mult(gcm.to_int(gcm.pad16(self.header)), h)
        self.block = bytearray()
        self.stream = b""
        self.ciphertext = bytearray()
        self.tag = None

    def encrypt_byte(self, index, value, key, hash_key):
        # The keystream block is issued with the key of the segment that
        # processes its first byte, and kept with the unfinished block.
        if index % 16 == 0:
            self.stream = aes128.encrypt(key, gcm.counter_block(self.nonce, index // 16 + 2))
        byte = value ^ self.stream[index % 16]
        self.block.append(byte)
        self.ciphertext.append(byte)
        h = gcm.to_int(hash_key)
        if index == self.length:
            last = gcm.to_int(gcm.pad16(bytes(self.block)))
            self.tag = gcm.to_block(gcm.gf_mult(self.hash ^ last, gcm.gf_mult(h, h)) ^ self.mask)
        elif len(self.block) == 16:
            self.hash = gcm.gf_mult(self.hash ^ gcm.to_int(bytes(self.block)), h)
            self.block = bytearray()
        return byte

    def wire_byte(self, offset):
        if offset < tls_record.HEADER_BYTES:
            return self.header[offset]
        index = offset - tls_record.HEADER_BYTES
        if index <= self.length:
            return self.ciphertext[index]
        if self.tag is None:
            raise ModelError("tag byte requested before the record's last plaintext byte")
        return self.tag[index - self.length - 1]


@dataclass
class Session:
    valid:    bool = False
    handle:   int = 0
    iv:       bytes = bytes(12)
    sequence: int = 0
    offset:   int = 0
    length:   int = 0
    context:  object = None

    # Record offset and length as the flow generator keeps them. They follow the
    # session's own while it is valid and go on while it is not.
    flow_offset: int = 0
    flow_length: int = 0

# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class Engine:
    def __init__(self):
        self.keys = {}
        self.hash_keys = {}
        self.sessions = [Session() for _ in range(SESSIONS)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    # Commands

    def key_install(self, handle, key):
        self.keys[handle] = bytes(key)
        self.hash_keys[handle] = aes128.encrypt(key, bytes(16))

    def session_setup(self, session, handle, static_iv, sequence):
        self.sessions[session] = Session(True, handle, bytes(static_iv), sequence % SEQUENCE_MODULO)

    def session_close(self, session):
        self.sessions[session].valid = False

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def core_reset(self):
        """rst_n: every session becomes invalid and the counters clear, keys are kept.

        The flow generator discards the descriptors and packets it still owes, so the caller
        starts a new west stream. A key install that the reset cuts leaves the old key and
        hash subkey or the new pair, which the caller models by calling key_install or not.
        """
        for state in self.sessions:
            state.valid = False
            state.context = None
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def session_read(self, session):
        state = self.sessions[session]
        return {"valid": int(state.valid), "handle": state.handle, "sequence": state.sequence,
                "offset": state.offset, "length": state.length}

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    # Flow generator's view: the portions a descriptor will have, without side effects

    def preview(self, descriptor):
        if not descriptor.format_ok():
            return []
        state = self.sessions[descriptor.session]
        if not state.valid:
            return lay_out(descriptor.session, state.flow_offset, state.flow_length, 0, descriptor, drop=True)[0]
        return lay_out(descriptor.session, state.offset, state.length, state.sequence, descriptor)[0]

    def packet_count(self, descriptor):
        """The packet count the flow generator writes into the descriptor."""
        return sum(1 for portion in self.preview(descriptor) if portion.piece)

    # West packets

    def take_piece(self, west, portion):
        beats = []
        while True:
            if not west:
                raise ModelError("payload stream ended inside a record piece")
            beat = west.popleft()
            beats.append(beat)
            if beat.user != portion.session:
                self.count("ERR_USER")
            if beat.last:
                break
        data = packet_bytes(beats)
        if portion.drop:
            return None
        if len(data) != portion.piece:
            self.count("ERR_LENGTH")
        return data[:portion.piece].ljust(portion.piece, b"\0")

    # One descriptor

    def run(self, descriptor, west):
        """Processes one descriptor, taking its record pieces from west (a deque of beats)."""
        if not descriptor.format_ok():
            self.count("ERR_DESC")
            return Result(descriptor, [], None, verdict="format")

        state = self.sessions[descriptor.session]
        if not state.valid:
            # The engine cannot lay the segment out, so it drops exactly the
            # announced number of packets. The portions returned are the flow
            # generator's, for the case files.
            self.count("ERR_SESSION")
            portions, state.flow_offset, state.flow_length, _, _ = lay_out(
                descriptor.session, state.flow_offset, state.flow_length, 0, descriptor, drop=True)
            dropped = Portion(descriptor.session, None, RECORD_MAX, 0, RECORD_MAX + RECORD_EXTRA - 1, drop=True)
            for _ in range(descriptor.packets):
                self.take_piece(west, dropped)
            return Result(descriptor, portions, None, verdict="session")

        if state.handle not in self.keys:
            raise ModelError(f"session {descriptor.session} uses key handle {state.handle}, which has no key")
        key = self.keys[state.handle]
        hash_key = self.hash_keys[state.handle]
        portions, offset, length, sequence, wraps = lay_out(
            descriptor.session, state.offset, state.length, state.sequence, descriptor)

        segment = bytearray()
        for portion in portions:
            if portion.first == 0:
                state.context = RecordContext(key, hash_key, state.iv,
                                              portion.sequence, portion.record_length)
            context = state.context
            if portion.piece:
                plaintext = self.take_piece(west, portion)
                for i, value in enumerate(plaintext):
                    context.encrypt_byte(portion.piece_start + i, value, key, hash_key)
            if portion.ends_plaintext:
                context.encrypt_byte(portion.record_length, tls_record.APPLICATION_DATA, key, hash_key)
            for offset_in_record in range(portion.first, portion.last + 1):
                segment.append(context.wire_byte(offset_in_record))

        state.offset, state.length, state.sequence = offset, length, sequence
        state.flow_offset, state.flow_length = offset, length
        if wraps:
            self.count("SEQ_WRAPS", wraps)
        segment = bytes(segment)
        return Result(descriptor, portions, segment, east_beats(descriptor.session, segment))


def run_all(engine, descriptors, beats):
    """Convenience wrapper: a list of descriptors against one flat west beat stream."""
    west = deque(beats)
    results = [engine.run(descriptor, west) for descriptor in descriptors]
    if west:
        raise ModelError(f"{len(west)} payload beats left over")
    return results
