"""Reference model of the tagged-placement engine, at its ports and registers."""

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# Error codes
ERR_CRC = 1
ERR_FRAMING = 2
ERR_SPLIT_FULL = 3
ERR_OVERSIZE = 4
ERR_STAG = 5
ERR_KEY = 6
ERR_PD = 7
ERR_ACCESS = 8
ERR_BOUNDS = 9
ERR_CONTEXT = 10

# Command kinds
KIND_TAGGED = 0
KIND_UNTAGGED = 1
KIND_DISCARD = 2

# Payload verdicts
PAY_GOOD = 0
PAY_CRC_BAD = 1
PAY_HOST = 2

# RDMAP opcodes
OP_WRITE = 0
OP_READ_REQ = 1
OP_READ_RSP = 2
OP_SEND = 3
OP_SEND_INV = 4
OP_SEND_SE = 5
OP_SEND_SEI = 6
OP_TERMINATE = 7
UNTAGGED_OPCODES = (1, 3, 4, 5, 6, 7)

MAX_DDP_PAYLOAD = 4096
SPLIT_ENTRIES = 8
TAGGED_HEADER = 14
UNTAGGED_HEADER = 18

# Register addresses
REG_ID = 0x000
REG_STATUS = 0x004
REG_INVAL = 0x010
REG_WIN_CONN = 0x020
REG_WIN_CMD = 0x024
REG_WIN_DATA = 0x030
REG_IRQ_STATUS = 0x040
REG_IRQ_ENABLE = 0x044
REG_ERR_LOG0 = 0x050
REG_ERR_LOG1 = 0x054
REG_ERR_POP = 0x058
REG_CTR_SEGMENTS = 0x100
REG_CTR_DDP = 0x104
REG_CTR_CRC_ERR = 0x108
REG_CTR_DISCARD = 0x10C
REG_CTR_RC_HIT = 0x110
REG_CTR_RC_MISS = 0x114
REG_CTR_PL_HIT = 0x118
REG_CTR_PL_MISS = 0x11C
REG_CTR_CTX_DROP = 0x120
REG_CTR_HOST = 0x124
REG_CTR_ERR_LOST = 0x128
ID_VALUE = 0x54504531

COUNTERS = ("segments", "ddp", "crc_err", "discard", "rc_hit", "rc_miss", "rc_total",
            "pl_hit", "pl_miss", "pl_total", "host")


# CRC32c, reflected, polynomial 0x1EDC6F41 (0x82F63B78 reflected)
def _crc_table():
    table = []
    for n in range(256):
        c = n
        for _ in range(8):
            c = (c >> 1) ^ 0x82F63B78 if c & 1 else c >> 1
        table.append(c)
    return table


_CRC_TABLE = _crc_table()


def crc32c_update(state, data):
    for b in data:
        state = (state >> 8) ^ _CRC_TABLE[(state ^ b) & 0xFF]
    return state


def crc32c(data):
    return crc32c_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def is_marker(seq, next_marker):
    return ((seq - next_marker) & MASK32) % 512 < 4


# Connection state row
@dataclass
class Row:
    next_marker: int = 0
    fpdu_left: int = 0
    crc: int = 0
    pd: int = 0
    pay_seg: int = 0
    enable: int = 0
    markers: int = 0
    host: int = 0
    pad: int = 0
    split: int = 0
    in_tail: int = 0
    reserved: int = 0

    def pack(self):
        return (self.next_marker & MASK32
                | (self.fpdu_left & 0xFFFF) << 32
                | (self.crc & MASK32) << 48
                | (self.pd & 0xFFFF) << 80
                | (self.pay_seg & 0xFFFF) << 96
                | (self.enable & 1) << 112
                | (self.markers & 1) << 113
                | (self.host & 1) << 114
                | (self.pad & 3) << 115
                | (self.split & 1) << 117
                | (self.in_tail & 1) << 118
                | (self.reserved & 0x1FF) << 119)

    @staticmethod
    def unpack(value):
        return Row(next_marker=value & MASK32,
                   fpdu_left=(value >> 32) & 0xFFFF,
                   crc=(value >> 48) & MASK32,
                   pd=(value >> 80) & 0xFFFF,
                   pay_seg=(value >> 96) & 0xFFFF,
                   enable=(value >> 112) & 1,
                   markers=(value >> 113) & 1,
                   host=(value >> 114) & 1,
                   pad=(value >> 115) & 3,
                   split=(value >> 117) & 1,
                   in_tail=(value >> 118) & 1,
                   reserved=(value >> 119) & 0x1FF)


# Row fields that a read-back can be held to
ROW_MASK_ALL = (1 << 128) - 1
ROW_MASK_HOST_FIELDS = (0xFFFF << 80) | (0x7 << 112) | (0x1FF << 119)
ROW_MASK_BOUNDARY = (ROW_MASK_HOST_FIELDS | 0x1FF | (0xFFFF << 32)
                     | (1 << 117) | (1 << 118))


# Region entry
@dataclass
class Region:
    base: int = 0
    length: int = 0
    key: int = 0
    pd: int = 0
    write_ok: int = 0
    read_rsp_ok: int = 0
    page_shift: int = 12
    valid: int = 1
    pl_first: int = 0
    reserved_high: int = 0

    def pack(self):
        return (self.base & MASK64
                | (self.length & ((1 << 40) - 1)) << 64
                | (self.key & 0xFF) << 104
                | (self.pd & 0xFFFF) << 112
                | (self.write_ok & 1) << 128
                | (self.read_rsp_ok & 1) << 129
                | (self.page_shift & 0x1F) << 132
                | (self.valid & 1) << 137
                | (self.pl_first & ((1 << 43) - 1)) << 138
                | (self.reserved_high & ((1 << 75) - 1)) << 181)

    @staticmethod
    def unpack(value):
        return Region(base=value & MASK64,
                      length=(value >> 64) & ((1 << 40) - 1),
                      key=(value >> 104) & 0xFF,
                      pd=(value >> 112) & 0xFFFF,
                      write_ok=(value >> 128) & 1,
                      read_rsp_ok=(value >> 129) & 1,
                      page_shift=(value >> 132) & 0x1F,
                      valid=(value >> 137) & 1,
                      pl_first=(value >> 138) & ((1 << 43) - 1),
                      reserved_high=(value >> 181) & ((1 << 75) - 1))

    def pages(self):
        size = 1 << self.page_shift
        first = self.base >> self.page_shift
        last = (self.base + max(self.length, 1) - 1) >> self.page_shift
        return last - first + 1 if size else 0

    def line_range(self):
        first = self.pl_first >> 1
        last = (self.pl_first + self.pages() - 1) >> 1
        return first, last


class ContextMemory:
    """Region entries by STag index and page-list lines by line number, each with an error flag."""

    def __init__(self):
        self.regions = {}
        self.lines = {}

    def set_region(self, index, value, error=False):
        self.regions[index] = (value, error)

    def set_line(self, line, value, error=False):
        self.lines[line] = (value, error)

    def region(self, index):
        return self.regions.get(index)

    def line(self, line):
        return self.lines.get(line)

    def invalidate(self, index):
        if index in self.regions:
            value, error = self.regions[index]
            self.regions[index] = (value & ~(1 << 137), error)


@dataclass
class Command:
    kind: int
    seg: int
    conn: int
    opcode: int
    last: int
    msg_end: int
    addr: int = 0
    qn: int = 0
    offset: int = 0
    length: int = 0
    error: int = 0


@dataclass
class Segment:
    """A payload segment: a DDP segment or a host segment."""
    index: int                  # order in the run, from 0
    number: int                 # pay_seg / plc_seg value
    conn: int
    host: bool = False
    tagged: bool = False
    last: int = 0
    opcode: int = 0
    stag: int = 0
    to: int = 0
    qn: int = 0
    msn: int = 0
    mo: int = 0
    length: int = 0             # DDP payload length
    fpdu_seq: int = 0
    start_tcp: int = 0          # TCP segment in which it starts
    due_tcp: int = -1           # TCP segment in which its header completes (command due)
    header_beat: int = -1       # beat of due_tcp that completes the header
    first: Command = None       # first command of a page-crossing segment
    final: Command = None
    first_optional: bool = False
    stream_error: tuple = None  # (code, info) of a CRC, FRAMING or SPLIT_FULL event
    lookup_error: int = 0
    may_park: bool = False
    certain_hit: bool = False
    latency_ok: bool = False
    pay_bytes: int = 0

    @property
    def event_info(self):
        """err_info of a lookup error: the STag of a tagged segment, the QN of an untagged one."""
        return self.stag if self.tagged else self.qn

    @property
    def discard_event(self):
        """A discard reports its own code only when the stream reported none for the segment,
        because a segment reports only the first applicable code of the table, and the stream's
        codes (1 to 3) come before every lookup code."""
        return self.stream_error is None


@dataclass
class PayItem:
    """One run of payload bytes on pay_, or the verdict of a payload segment."""
    kind: str                   # "data", "attach" or "separate"
    segment: int                # Segment.index
    tcp: int                    # TCP segment index the bytes or the verdict came from
    offset: int = 0             # first byte within that TCP segment
    length: int = 0
    status: int = 0


class _Counter:
    def __init__(self):
        self.value = 0
        self.exact = True

    def add(self, n=1, exact=True):
        self.value += n
        self.exact = self.exact and exact


@dataclass
class _ConnState:
    row: Row = field(default_factory=Row)
    phase: str = "boundary"     # boundary, header, payload, tail
    header: bytearray = field(default_factory=bytearray)
    crc: int = 0xFFFFFFFF
    ulen: int = 0
    pad: int = 0
    tail_left: int = 0
    payload_left: int = 0
    segment: Segment = None
    fpdu_start_tcp: int = 0
    fpdu_start_offset: int = 0
    fpdu_seq: int = 0
    last_payload_tcp: int = -1
    crc_bytes: bytearray = field(default_factory=bytearray)
    parked: bool = False        # an earlier segment of this phase may be parked


class Engine:
    """One engine. TCP segments go in by tcp_segment() in receive order; payload items collect
    in pay and payload segments in segments. Where an outcome depends on timing (a hit or a
    join of a fetch in flight), the model records what is certain and flags the rest."""

    def __init__(self):
        self.ctx = ContextMemory()
        self.segments = []
        self.pay = []
        self.tcp_count = 0
        self.reset_core()

    # Core reset: rows cleared, caches emptied, counters and numbering from 0
    def reset_core(self):
        self.conns = {}
        self.split_owners = set()
        self.next_number = 0
        self.counters = {name: _Counter() for name in COUNTERS}
        self.region_state = {}
        self.line_state = {}

    def _conn(self, conn):
        if conn not in self.conns:
            self.conns[conn] = _ConnState()
        return self.conns[conn]

    # Register window
    def window_write(self, conn, value):
        state = self._conn(conn)
        self.split_owners.discard(conn)
        state.row = Row.unpack(value)
        state.phase = "boundary"
        state.header = bytearray()
        state.segment = None
        state.parked = False

    def window_read(self, conn):
        """Row value and the mask of bits that the specification defines at this point."""
        state = self._conn(conn)
        row = Row.unpack(state.row.pack())
        if row.host:
            return row.pack(), ROW_MASK_HOST_FIELDS
        if state.phase == "boundary":
            row.fpdu_left = 0
            row.split = 0
            row.in_tail = 0
            return row.pack(), ROW_MASK_BOUNDARY
        return row.pack(), ROW_MASK_HOST_FIELDS

    # Phase boundary: every fetch has returned and been installed
    def drain(self):
        for table in (self.region_state, self.line_state):
            for key, value in table.items():
                if value == "pending":
                    table[key] = "cached"
        for state in self.conns.values():
            state.parked = False

    def invalidate(self, stag, deregister=True):
        """An INVAL write. With deregister, the host has cleared the entry's valid bit first."""
        index = (stag >> 8) & 0xFFFFFF
        at_hand = self.region_state.get(index) in ("cached", "pending")
        unknown = self.region_state.get(index) == "unknown"
        self.region_state.pop(index, None)
        entry = self.ctx.region(index)
        first, last = (0, -1)
        if entry is not None:
            first, last = Region.unpack(entry[0]).line_range()
        for line in list(self.line_state):
            if first <= line <= last:
                del self.line_state[line]
            elif unknown:
                self.line_state[line] = "unknown"
            elif not at_hand:
                del self.line_state[line]
        if deregister:
            self.ctx.invalidate(index)

    # Receive stream
    def tcp_segment(self, conn, seq, data):
        """Process one TCP segment. Returns its index; items go to self.pay, records to self.segments."""
        tcp = self.tcp_count
        self.tcp_count += 1
        self.counters["segments"].add()
        state = self._conn(conn)
        row = state.row
        if not row.enable or row.host:
            self._host_segment(conn, tcp, 0, data, seq)
            return tcp

        for offset, byte in enumerate(data):
            position = (seq + offset) & MASK32
            if row.markers and is_marker(position, row.next_marker):
                continue
            if state.phase == "boundary":
                self._start_fpdu(state, conn, tcp, offset, position)
            if state.phase == "header":
                state.header.append(byte)
                state.crc = crc32c_update(state.crc, bytes([byte]))
                if self._header_step(state, conn, tcp, offset, data, seq):
                    return tcp
                continue
            if state.phase == "payload":
                state.crc = crc32c_update(state.crc, bytes([byte]))
                self._payload_byte(state, tcp, offset)
                continue
            if state.phase == "tail":
                self._tail_byte(state, conn, tcp, byte)

        if state.phase == "header" and state.header:
            if conn not in self.split_owners:
                if len(self.split_owners) >= SPLIT_ENTRIES:
                    self._split_full(state, conn, tcp, data, seq)
                    return tcp
                self.split_owners.add(conn)
        return tcp

    def _start_fpdu(self, state, conn, tcp, offset, position):
        state.phase = "header"
        state.header = bytearray()
        state.crc = 0xFFFFFFFF
        state.fpdu_start_tcp = tcp
        state.fpdu_start_offset = offset
        state.fpdu_seq = position
        state.crc_bytes = bytearray()
        state.segment = self._new_segment(conn, tcp)
        state.segment.fpdu_seq = position

    def _new_segment(self, conn, tcp):
        segment = Segment(index=len(self.segments), number=self.next_number & 0xFFFF,
                          conn=conn, start_tcp=tcp)
        self.next_number += 1
        self.segments.append(segment)
        return segment

    def _header_step(self, state, conn, tcp, offset, data, seq):
        """Take one header byte. Returns True when the rest of the TCP segment went to the host."""
        header = state.header
        if len(header) < 3:
            return False
        tagged = header[2] >> 7 & 1
        header_len = TAGGED_HEADER if tagged else UNTAGGED_HEADER
        if len(header) < 2 + header_len:
            return False
        ulen = header[0] << 8 | header[1]
        ddp_version = header[2] & 3
        rdmap_version = header[3] >> 6 & 3
        if ulen < header_len or ddp_version != 1 or rdmap_version != 1:
            self._framing(state, conn, tcp, data, seq)
            return True
        self.split_owners.discard(conn)
        segment = state.segment
        segment.tagged = bool(tagged)
        segment.last = header[2] >> 6 & 1
        segment.opcode = header[3] & 0xF
        segment.length = ulen - header_len
        segment.due_tcp = tcp
        segment.header_beat = offset // 32
        body = header[4:]
        if tagged:
            segment.stag = int.from_bytes(body[0:4], "big")
            segment.to = int.from_bytes(body[4:12], "big")
        else:
            segment.qn = int.from_bytes(body[4:8], "big")
            segment.msn = int.from_bytes(body[8:12], "big")
            segment.mo = int.from_bytes(body[12:16], "big")
        self.counters["ddp"].add()
        state.ulen = ulen
        state.pad = (4 - (2 + ulen) % 4) % 4
        state.payload_left = segment.length
        self._lookup(state, segment)
        if state.payload_left == 0:
            state.phase = "tail"
            state.tail_left = state.pad + 4
        else:
            state.phase = "payload"
        return False

    def _payload_byte(self, state, tcp, offset):
        segment = state.segment
        last = self.pay[-1] if self.pay else None
        if (last is not None and last.kind == "data" and last.segment == segment.index
                and last.tcp == tcp and last.offset + last.length == offset):
            last.length += 1
        else:
            self.pay.append(PayItem("data", segment.index, tcp, offset, 1))
        segment.pay_bytes += 1
        state.payload_left -= 1
        state.last_payload_tcp = tcp
        if state.payload_left == 0:
            state.phase = "tail"
            state.tail_left = state.pad + 4

    def _tail_byte(self, state, conn, tcp, byte):
        if state.tail_left > 4:
            state.crc = crc32c_update(state.crc, bytes([byte]))
        else:
            state.crc_bytes.append(byte)
        state.tail_left -= 1
        if state.tail_left:
            return
        segment = state.segment
        expected = state.crc ^ 0xFFFFFFFF
        received = int.from_bytes(state.crc_bytes, "little")
        status = PAY_GOOD
        if expected != received:
            status = PAY_CRC_BAD
            self.counters["crc_err"].add()
            segment.stream_error = (ERR_CRC, segment.fpdu_seq)
        kind = "attach"
        if segment.length == 0 or state.last_payload_tcp != tcp:
            kind = "separate"
        self.pay.append(PayItem(kind, segment.index, tcp, status=status))
        state.phase = "boundary"
        state.segment = None

    def _to_host(self, state, conn, tcp, data, seq, code):
        """Hand the connection to the host from the start of the current FPDU."""
        segment = state.segment
        segment.host = True
        segment.stream_error = (code, state.fpdu_seq)
        start = state.fpdu_start_offset if state.fpdu_start_tcp == tcp else 0
        self.split_owners.discard(conn)
        state.row.host = 1
        state.phase = "boundary"
        state.segment = None
        self._emit_host(segment, tcp, start, len(data) - start)

    def _framing(self, state, conn, tcp, data, seq):
        self._to_host(state, conn, tcp, data, seq, ERR_FRAMING)

    def _split_full(self, state, conn, tcp, data, seq):
        self._to_host(state, conn, tcp, data, seq, ERR_SPLIT_FULL)

    def _host_segment(self, conn, tcp, start, data, seq):
        segment = self._new_segment(conn, tcp)
        segment.host = True
        segment.fpdu_seq = seq
        self._emit_host(segment, tcp, start, len(data) - start)

    def _emit_host(self, segment, tcp, start, length):
        self.counters["host"].add()
        if length:
            self.pay.append(PayItem("data", segment.index, tcp, start, length))
        segment.pay_bytes = length
        self.pay.append(PayItem("attach", segment.index, tcp, status=PAY_HOST))

    # Lookup path
    def _predict(self, table, key):
        """Cache prediction: 'hit', 'miss' or 'maybe'. A miss leaves the key pending."""
        state = table.get(key)
        if state == "cached":
            return "hit"
        table[key] = "pending"
        return "miss" if state is None else "maybe"

    def _count(self, prefix, result):
        self.counters[prefix + "_total"].add()
        if result == "hit":
            self.counters[prefix + "_hit"].add()
        elif result == "miss":
            self.counters[prefix + "_miss"].add()
        else:
            self.counters[prefix + "_hit"].add(0, exact=False)
            self.counters[prefix + "_miss"].add(0, exact=False)

    def _uncertain(self, prefix):
        for name in ("_hit", "_miss", "_total"):
            self.counters[prefix + name].add(0, exact=False)

    def _lookup(self, state, segment):
        conn = segment.conn
        row = state.row
        base_cmd = dict(seg=segment.number, conn=conn, opcode=segment.opcode)
        n = segment.length

        def discard(code, length=None):
            segment.lookup_error = code
            segment.final = Command(KIND_DISCARD, last=1, msg_end=segment.last,
                                    length=n if length is None else length, error=code,
                                    **base_cmd)
            self.counters["discard"].add()
            segment.may_park = True
            segment.latency_ok = False
            state.parked = True

        segment.may_park = False
        segment.certain_hit = False
        segment.latency_ok = False
        if n > MAX_DDP_PAYLOAD:
            discard(ERR_OVERSIZE, 0)
            if segment.tagged:
                index = (segment.stag >> 8) & 0xFFFFFF
                if self.region_state.get(index) != "cached":
                    self.region_state[index] = "unknown"
                self._uncertain("rc")
                self._uncertain("pl")
            return
        if not segment.tagged:
            if segment.opcode not in UNTAGGED_OPCODES:
                discard(ERR_ACCESS)
                return
            addr = (segment.msn & MASK32) << 32 | (segment.mo & MASK32)
            segment.final = Command(KIND_UNTAGGED, last=1, msg_end=segment.last,
                                    addr=addr, qn=segment.qn, offset=0, length=n, **base_cmd)
            segment.may_park = bool(segment.last and state.parked)
            if segment.may_park:
                state.parked = True
            return

        index = (segment.stag >> 8) & 0xFFFFFF
        region_result = self._predict(self.region_state, index)
        self._count("rc", region_result)
        entry = self.ctx.region(index)
        if entry is None or entry[1]:
            self.region_state.pop(index, None)
            discard(ERR_CONTEXT)
            self._uncertain("pl")
            return
        region = Region.unpack(entry[0])
        code = 0
        if not region.valid:
            code = ERR_STAG
        elif region.key != segment.stag & 0xFF:
            code = ERR_KEY
        elif region.pd != row.pd:
            code = ERR_PD
        elif not ((segment.opcode == OP_WRITE and region.write_ok)
                  or (segment.opcode == OP_READ_RSP and region.read_rsp_ok)):
            code = ERR_ACCESS
        elif segment.to < region.base or segment.to + n > region.base + region.length:
            code = ERR_BOUNDS
        elif not 12 <= region.page_shift <= 21:
            code = ERR_CONTEXT

        shift = region.page_shift
        size = 1 << shift
        page_offset = segment.to & (size - 1)
        page = (segment.to >> shift) - (region.base >> shift)
        entry_first = region.pl_first + page
        crossing = page_offset + n > size
        entries = [entry_first, entry_first + 1] if crossing else [entry_first]
        lines = sorted({e >> 1 for e in entries})

        if code:
            discard(code)
            if region_result != "hit" or not region.valid:
                self.region_state[index] = "unknown"
            self._uncertain("pl")
            # A lookup path may read or fetch these lines before it drops the segment.
            for line in lines:
                if line >= 0 and self.line_state.get(line) != "cached":
                    self.line_state[line] = "unknown"
            return

        results = [self._predict(self.line_state, line) for line in lines]
        if all(r == "hit" for r in results):
            self._count("pl", "hit")
        elif all(r == "miss" for r in results):
            self._count("pl", "miss")
        else:
            self._count("pl", "maybe")

        addresses = []
        errors = []
        for e in entries:
            line = self.ctx.line(e >> 1)
            if line is None or line[1]:
                errors.append(e)
                self.line_state.pop(e >> 1, None)
                addresses.append(None)
            else:
                addresses.append(line[0] >> (64 * (e & 1)) & MASK64)
        hit = region_result == "hit" and all(r == "hit" for r in results)

        def host_address(page_address, offset):
            return (page_address & ~(size - 1) & MASK64) | offset

        if errors:
            if crossing and entries[0] not in errors:
                segment.first = Command(KIND_TAGGED, last=0, msg_end=0,
                                        addr=host_address(addresses[0], page_offset),
                                        offset=0, length=size - page_offset, **base_cmd)
                segment.first_optional = True
            discard(ERR_CONTEXT)
            return

        if crossing:
            first_len = size - page_offset
            segment.first = Command(KIND_TAGGED, last=0, msg_end=0,
                                    addr=host_address(addresses[0], page_offset),
                                    offset=0, length=first_len, **base_cmd)
            segment.final = Command(KIND_TAGGED, last=1, msg_end=segment.last,
                                    addr=host_address(addresses[1], 0),
                                    offset=first_len, length=n - first_len, **base_cmd)
        else:
            segment.final = Command(KIND_TAGGED, last=1, msg_end=segment.last,
                                    addr=host_address(addresses[0], page_offset),
                                    offset=0, length=n, **base_cmd)
        segment.certain_hit = hit
        segment.latency_ok = hit and not state.parked
        segment.may_park = not hit or bool(segment.last and state.parked)
        if segment.may_park:
            state.parked = True

    def lookup_unknown(self):
        """The last segment may be ended by an invalidation before its lookup, so whether it
        counts as a hit or a miss is not known."""
        self._uncertain("rc")
        self._uncertain("pl")

    def counter_values(self):
        """Counter values and whether each is certain."""
        return {name: (c.value, c.exact) for name, c in self.counters.items()}
