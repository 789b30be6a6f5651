import zlib

from aes import Aes256
from ghash import blocks_of, ghash

ID_VALUE = 0x1DE70001

ADDR_ID = 0x00
ADDR_STREAM_CTRL = 0x04
ADDR_FIXED = 0x08
ADDR_KEY = 0x10
ADDR_KEY_CMD = 0x18
ADDR_KEY_STATUS = 0x19
ADDR_KEY_VALID = 0x1A
ADDR_COUNT_VALID = 0x1B
ADDR_DROP_TAG = 0x1C
ADDR_DROP_STATE = 0x1D
ADDR_DROP_POWER = 0x1E
ADDR_POWER = 0x1F
ADDR_COUNT_SEL = 0x20
ADDR_COUNT_LO = 0x21
ADDR_COUNT_HI = 0x22

STREAMS = 4
SUBSTREAMS = 3
SLOTS = 24
COUNT_LIMIT = (1 << 64) - 1
SHORT_LIMIT = 8

CAUSE_WINDOW_OPEN = 1
CAUSE_NO_COUNT = 2
CAUSE_ENGINE_OFF = 3
CAUSE_BUSY = 4
CAUSE_RANGE = 5

MASK32 = 0xFFFFFFFF


def slot_of(stream, substream, key_set):
    return (stream * SUBSTREAMS + substream) * 2 + key_set


def header_length(dw0):
    return 4 if (dw0 >> 29) & 1 else 3


def payload_length(dw0):
    if not (dw0 >> 30) & 1:
        return 0
    length = dw0 & 0x3FF
    return 1024 if length == 0 else length


def dw_bytes(dws):
    return b"".join(dw.to_bytes(4, "big") for dw in dws)


def pcrc_word(crc):
    return int.from_bytes(crc.to_bytes(4, "little"), "big")


def prefix_word(close, key_set, substream, stream_id):
    return ((0x92 << 24) | (close << 23) | (key_set << 22) | (close << 20)
            | (substream << 16) | (stream_id << 8))


class Keystream:
    def __init__(self, cipher, iv):
        self.cipher = cipher
        self.iv = iv
        self.block_index = 0
        self.words = []

    def next_word(self):
        if not self.words:
            counter = (self.iv << 32) | (self.block_index + 2)
            block = self.cipher.encrypt(counter.to_bytes(16, "big"))
            self.words = [int.from_bytes(block[4 * j:4 * j + 4], "big") for j in range(4)]
            self.block_index += 1
        return self.words.pop(0)


class Slot:
    def __init__(self):
        self.key = None
        self.key_valid = False
        self.counter = 0
        self.count_valid = False
        self.fixed = 0


class Window:
    def __init__(self, slot_index, stream, substream, key_set, iv, cipher):
        self.slot_index = slot_index
        self.stream = stream
        self.substream = substream
        self.key_set = key_set
        self.iv = iv
        self.cipher = cipher
        self.keystream = Keystream(cipher, iv)
        self.tlp_count = 0
        self.crc = 0
        self.blocks = []
        self.a_bits = 0
        self.c_bits = 0

    def mac(self):
        lengths = (self.a_bits << 64) | self.c_bits
        h = int.from_bytes(self.cipher.encrypt(bytes(16)), "big")
        j0 = (self.iv << 32) | 1
        ekj0 = int.from_bytes(self.cipher.encrypt(j0.to_bytes(16, "big")), "big")
        tag = ghash(h, self.blocks + [lengths]) ^ ekj0
        return [(tag >> 96) & MASK32, (tag >> 64) & MASK32, (tag >> 32) & MASK32]


class Tlp:
    def __init__(self, dws, stream, substream, ide, visible_next=False):
        self.dws = [dw & MASK32 for dw in dws]
        self.stream = stream
        self.substream = substream
        self.ide = ide
        self.visible_next = visible_next
        self.header_dws = header_length(self.dws[0])
        self.payload = self.dws[self.header_dws:]
        if ide and len(self.payload) != payload_length(self.dws[0]):
            raise ValueError("TLP extent does not match Fmt and Length")
        self.short = len(self.dws) <= SHORT_LIMIT


class Egress:
    def __init__(self, dws, ide, abort=False, stream=None, substream=None):
        self.dws = dws
        self.ide = ide
        self.abort = abort
        self.stream = stream
        self.substream = substream

    def __repr__(self):
        flags = ("ide " if self.ide else "") + ("abort " if self.abort else "")
        return "Egress(%s%s)" % (flags, " ".join("%08x" % dw for dw in self.dws))


class IdeTx:
    def __init__(self):
        self.egress = []
        self.engine_on = True
        self.isolation = False
        self.reset_tx()

    # resets

    def reset_tx(self):
        self.stream_ctrl = [0] * STREAMS
        self.fixed = [0] * STREAMS
        self.key_stage = [0] * 8
        self.count_sel = 0
        self.drop_tag = 0
        self.drop_state = 0
        self.drop_power = 0
        self.cut_sticky = False
        self.key_status = 0
        self.slots = [Slot() for _ in range(SLOTS)]
        self.window = None
        self.pending = None
        self.last_record = None
        self.engine_on = not self.isolation

    def reset_reg(self):
        pass

    # register port

    def write(self, address, value):
        value &= MASK32
        self.last_record = None
        if ADDR_STREAM_CTRL <= address < ADDR_STREAM_CTRL + STREAMS:
            self.stream_ctrl[address - ADDR_STREAM_CTRL] = value & 0xFF7F
        elif ADDR_FIXED <= address < ADDR_FIXED + STREAMS:
            self.fixed[address - ADDR_FIXED] = value
        elif ADDR_KEY <= address < ADDR_KEY + 8:
            self.key_stage[address - ADDR_KEY] = value
        elif address == ADDR_KEY_CMD:
            self.key_command(value & 0x1F, (value >> 8) & 1)
        elif address == ADDR_POWER:
            if value & 4:
                self.cut_sticky = False
        elif address == ADDR_COUNT_SEL:
            self.count_sel = value & 0x1F

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if ADDR_STREAM_CTRL <= address < ADDR_STREAM_CTRL + STREAMS:
            return self.stream_ctrl[address - ADDR_STREAM_CTRL]
        if ADDR_FIXED <= address < ADDR_FIXED + STREAMS:
            return self.fixed[address - ADDR_FIXED]
        if address == ADDR_KEY_STATUS:
            return self.key_status
        if address == ADDR_KEY_VALID:
            return sum(1 << i for i, slot in enumerate(self.slots) if slot.key_valid)
        if address == ADDR_COUNT_VALID:
            return sum(1 << i for i, slot in enumerate(self.slots) if slot.count_valid)
        if address == ADDR_DROP_TAG:
            return self.drop_tag
        if address == ADDR_DROP_STATE:
            return self.drop_state
        if address == ADDR_DROP_POWER:
            return self.drop_power
        if address == ADDR_POWER:
            return int(self.engine_on) | (int(self.isolation) << 1) | (int(self.cut_sticky) << 2)
        if address == ADDR_COUNT_SEL:
            return self.count_sel
        if address in (ADDR_COUNT_LO, ADDR_COUNT_HI):
            counter = self.slots[self.count_sel].counter if self.count_sel < SLOTS else 0
            return counter & MASK32 if address == ADDR_COUNT_LO else counter >> 32
        return 0

    def key_command(self, slot_index, continuing):
        cause = 0
        if slot_index >= SLOTS:
            cause = CAUSE_RANGE
        elif not self.engine_on or self.isolation:
            cause = CAUSE_ENGINE_OFF
        elif self.window is not None and self.window.slot_index == slot_index:
            cause = CAUSE_WINDOW_OPEN
        elif continuing and not self.slots[slot_index].count_valid:
            cause = CAUSE_NO_COUNT
        if cause:
            self.key_status = 2 | (cause << 4)
            return
        slot = self.slots[slot_index]
        slot.fixed = self.fixed[slot_index // 6]
        if not continuing:
            slot.counter = 1
            slot.count_valid = True
        key = b"".join(word.to_bytes(4, "big") for word in self.key_stage)
        slot.key = Aes256(key)
        slot.key_valid = True
        self.key_status = 4

    # power

    def isolate(self, cut_dw=None):
        # a visible successor had already kept the window open, so the window is cut
        if self.pending is not None:
            tlp = self.pending
            self.pending = None
            self.build(tlp, False)
        record = self.last_record
        if cut_dw is not None and record is not None and cut_dw < len(record.dws):
            self.cut_record(record, cut_dw)
        if self.window is not None:
            self.cut_window(self.window)
            self.window = None
        self.isolation = True
        self.engine_on = False
        for slot in self.slots:
            slot.key_valid = False
        self.last_record = None

    def release(self):
        self.isolation = False

    def power_up(self):
        self.isolation = False
        self.engine_on = True

    def cut_record(self, record, cut_dw):
        info = record.positions
        for index in range(cut_dw, len(record.dws)):
            if info[index] != "header":
                record.dws[index] = 0
        record.abort = True
        if record.closing_slot is not None:
            self.cut_slot(record.closing_slot)

    def cut_window(self, window):
        self.cut_slot(window.slot_index)

    def cut_slot(self, slot_index):
        self.slots[slot_index].count_valid = False
        self.cut_sticky = True

    # traffic

    def stream_enabled(self, stream):
        return self.stream_ctrl[stream] & 1

    def window_limit(self, stream):
        return ((self.stream_ctrl[stream] >> 1) & 7) + 1

    def active_set(self, stream, substream):
        return (self.stream_ctrl[stream] >> (4 + substream)) & 1

    def stream_id(self, stream):
        return (self.stream_ctrl[stream] >> 8) & 0xFF

    def drop_reason(self, tlp, joining=False):
        if tlp.substream == 3:
            return "tag"
        if not self.engine_on or self.isolation:
            return "power"
        if not self.stream_enabled(tlp.stream):
            return "state"
        slot = self.slots[slot_of(tlp.stream, tlp.substream, self.active_set(tlp.stream, tlp.substream))]
        if not slot.key_valid:
            return "state"
        if not joining and (not slot.count_valid or slot.counter == COUNT_LIMIT):
            return "state"
        return None

    def count_drop(self, reason):
        if reason == "tag":
            self.drop_tag = min(self.drop_tag + 1, 0xFFFF)
        elif reason == "state":
            self.drop_state = min(self.drop_state + 1, 0xFFFF)
        else:
            self.drop_power = min(self.drop_power + 1, 0xFFFF)

    def joins(self, window, tlp):
        return (tlp is not None and tlp.ide and tlp.stream == window.stream
                and tlp.substream == window.substream
                and self.active_set(tlp.stream, tlp.substream) == window.key_set
                and self.drop_reason(tlp, True) is None)

    def tlp(self, dws, stream=0, substream=0, ide=True, visible_next=False):
        self.send(Tlp(dws, stream, substream, ide, visible_next))

    def send(self, tlp):
        if self.pending is not None:
            self.resolve(tlp)
        self.last_record = None
        if not tlp.ide:
            self.emit(Egress(list(tlp.dws), False))
            return
        if self.window is None:
            reason = self.drop_reason(tlp)
            if reason is not None:
                self.count_drop(reason)
                return
            self.open_window(tlp)
        window = self.window
        window.tlp_count += 1
        if window.tlp_count >= self.window_limit(window.stream) or not tlp.short or not tlp.visible_next:
            self.build(tlp, True)
        else:
            self.pending = tlp

    def resolve(self, successor):
        tlp = self.pending
        self.pending = None
        self.build(tlp, not self.joins(self.window, successor))

    def open_window(self, tlp):
        key_set = self.active_set(tlp.stream, tlp.substream)
        slot_index = slot_of(tlp.stream, tlp.substream, key_set)
        slot = self.slots[slot_index]
        iv = (slot.fixed << 64) | slot.counter
        slot.counter += 1
        self.window = Window(slot_index, tlp.stream, tlp.substream, key_set, iv, slot.key)

    def build(self, tlp, close):
        window = self.window
        prefix = prefix_word(int(close), window.key_set, window.substream, self.stream_id(window.stream))
        header = tlp.dws[:tlp.header_dws]
        ciphertext = [dw ^ window.keystream.next_word() for dw in tlp.payload]
        window.crc = zlib.crc32(dw_bytes(tlp.payload), window.crc)
        a_segment = [prefix] + header
        c_segment = list(ciphertext)
        out = a_segment + ciphertext
        positions = ["header"] * len(a_segment) + ["payload"] * len(ciphertext)
        if close:
            pcrc = pcrc_word(window.crc) ^ window.keystream.next_word()
            c_segment.append(pcrc)
        window.blocks += blocks_of(a_segment) + blocks_of(c_segment)
        window.a_bits += 32 * len(a_segment)
        window.c_bits += 32 * len(c_segment)
        record = Egress(out, True, False, tlp.stream, tlp.substream)
        record.closing_slot = None
        if close:
            out += [c_segment[-1]] + window.mac()
            positions += ["pcrc", "mac", "mac", "mac"]
            record.closing_slot = window.slot_index
            self.window = None
        record.positions = positions
        self.emit(record)

    def emit(self, record):
        self.egress.append(record)
        self.last_record = record

    def flush(self):
        if self.pending is not None:
            self.resolve(None)

    def drain(self):
        self.flush()
        records = self.egress
        self.egress = []
        return records
