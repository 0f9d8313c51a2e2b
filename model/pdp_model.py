"""Reference model of the pdp_slice frame path."""

# frame bus
REGION_BYTES = 32
MIN_FRAME_BYTES = 60
MAX_FRAME_BYTES = 9212

# protocol codes
NONE = 0
ETHERNET = 1
IPV4 = 2
IPV6 = 3
TCP = 4
UDP = 5

VLAN_TPIDS = (0x8100, 0x88A8)

# expected outcomes in a frame record
FORWARDED = 0
DROPPED = 1
BUS_ERROR = 2
INVALID_EDIT = 3
MAY_DROP = 4
VECTOR_LOST = 5

# bus faults injected by a testbench
NO_FAULT = 0
ZERO_COUNT_END = 1
NO_END = 2
LONE_END = 3


# match table

def table_entry(current, key, next_protocol, valid=1):
    return valid << 24 | current << 20 | key << 4 | next_protocol


STANDARD_TABLE = [
    table_entry(ETHERNET, 0x0800, IPV4),
    table_entry(ETHERNET, 0x86DD, IPV6),
    table_entry(IPV4, 6, TCP),
    table_entry(IPV4, 17, UDP),
    table_entry(IPV6, 6, TCP),
    table_entry(IPV6, 17, UDP),
    table_entry(IPV4, 47, 9),
] + [0] * 9


def lookup(table, current, key):
    for entry in table:
        valid = entry >> 24 & 1
        if valid and entry >> 20 & 0xF == current and entry >> 4 & 0xFFFF == key:
            return entry & 0xF
    return NONE


# packed records

class Record:
    """A set of named fields packed into one integer by (lsb, width)."""

    FIELDS = {}

    def __init__(self, **values):
        for name in self.FIELDS:
            setattr(self, name, 0)
        for name, value in values.items():
            if name not in self.FIELDS:
                raise KeyError(name)
            setattr(self, name, value)

    def pack(self):
        packed = 0
        for name, (lsb, width) in self.FIELDS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
            packed |= value << lsb
        return packed

    @classmethod
    def unpack(cls, packed):
        record = cls()
        for name, (lsb, width) in cls.FIELDS.items():
            setattr(record, name, packed >> lsb & ((1 << width) - 1))
        return record

    def __eq__(self, other):
        return type(self) is type(other) and self.pack() == other.pack()

    def __repr__(self):
        shown = ", ".join(f"{name}={getattr(self, name):#x}" for name in self.FIELDS
                          if getattr(self, name))
        return f"{type(self).__name__}({shown})"


class Vector(Record):
    # IPv6 addresses overlay the IPv4 fields, and the unused set stays zero
    FIELDS = {
        "ethernet": (0, 1),
        "vlan_count": (1, 2),
        "ipv4": (3, 1),
        "ipv6": (4, 1),
        "tcp": (5, 1),
        "udp": (6, 1),
        "parse_error": (7, 1),
        "end_protocol": (8, 4),
        "vlan_tpid": (12, 2),
        "later_fragment": (14, 1),
        "l3_offset": (16, 8),
        "l4_offset": (24, 8),
        "end_offset": (32, 8),
        "dst_mac": (40, 48),
        "src_mac": (88, 48),
        "ethertype": (136, 16),
        "outer_tci": (152, 16),
        "inner_tci": (168, 16),
        "src_port": (184, 16),
        "dst_port": (200, 16),
        "l4_extra": (216, 16),
        "l3_class": (232, 8),
        "l3_hops": (240, 8),
        "l3_next": (248, 8),
        "ipv4_ihl": (256, 4),
        "ipv4_length": (260, 16),
        "ipv4_fragment": (276, 16),
        "ipv4_src": (292, 32),
        "ipv4_dst": (324, 32),
        "ipv6_src": (256, 128),
        "ipv6_dst": (384, 128),
    }

    @classmethod
    def unpack(cls, packed):
        record = super().unpack(packed)
        if record.ipv6:
            for name in ("ipv4_ihl", "ipv4_length", "ipv4_fragment", "ipv4_src", "ipv4_dst"):
                setattr(record, name, 0)
        else:
            record.ipv6_src = 0
            record.ipv6_dst = 0
        return record


class Returned(Record):
    FIELDS = {
        "dst_mac": (0, 48),
        "src_mac": (48, 48),
        "outer_tci": (96, 16),
        "inner_tci": (112, 16),
        "l3_class": (128, 8),
        "l3_hops": (136, 8),
        "drop": (144, 1),
        "pop": (145, 2),
        "push": (147, 2),
        "push_tpid": (149, 2),
    }


# byte helpers

def word(data, offset):
    return data[offset] << 8 | data[offset + 1]


def number(data, offset, size):
    return int.from_bytes(data[offset:offset + size], "big")


def put_word(data, offset, value):
    data[offset] = value >> 8
    data[offset + 1] = value & 0xFF


# parser

def parse(frame, table=STANDARD_TABLE):
    """Header vector of a frame whose bytes are all known."""
    length = len(frame)
    vector = Vector()

    def stop(protocol, offset):
        vector.parse_error = 1
        vector.end_protocol = protocol
        vector.end_offset = offset
        return vector

    # Ethernet and tags
    tags = 0
    while tags < 2 and length >= 14 + 4 * tags and word(frame, 12 + 4 * tags) in VLAN_TPIDS:
        tags += 1
    offset = 14 + 4 * tags
    if length < offset:
        return stop(ETHERNET, 0)

    vector.ethernet = 1
    vector.vlan_count = tags
    vector.dst_mac = number(frame, 0, 6)
    vector.src_mac = number(frame, 6, 6)
    vector.ethertype = word(frame, offset - 2)
    if tags >= 1:
        vector.outer_tci = word(frame, 14)
        vector.vlan_tpid |= int(word(frame, 12) == 0x88A8)
    if tags == 2:
        vector.inner_tci = word(frame, 18)
        vector.vlan_tpid |= int(word(frame, 16) == 0x88A8) << 1

    protocol = lookup(table, ETHERNET, vector.ethertype)
    if protocol not in (IPV4, IPV6):
        vector.end_protocol = protocol
        vector.end_offset = offset
        return vector

    # IPv4 or IPv6
    if protocol == IPV4:
        if length < offset + 20:
            return stop(IPV4, offset)
        ihl = frame[offset] & 0xF
        if ihl < 5:
            return stop(IPV4, offset)
        vector.ipv4 = 1
        vector.l3_class = frame[offset + 1]
        vector.ipv4_length = word(frame, offset + 2)
        vector.ipv4_fragment = word(frame, offset + 6)
        vector.l3_hops = frame[offset + 8]
        vector.l3_next = frame[offset + 9]
        vector.ipv4_ihl = ihl
        vector.ipv4_src = number(frame, offset + 12, 4)
        vector.ipv4_dst = number(frame, offset + 16, 4)
        header_length = 4 * ihl
    else:
        if length < offset + 40:
            return stop(IPV6, offset)
        vector.ipv6 = 1
        vector.l3_class = (frame[offset] & 0xF) << 4 | frame[offset + 1] >> 4
        vector.l3_next = frame[offset + 6]
        vector.l3_hops = frame[offset + 7]
        vector.ipv6_src = number(frame, offset + 8, 16)
        vector.ipv6_dst = number(frame, offset + 24, 16)
        header_length = 40
    vector.l3_offset = offset

    # a later IPv4 fragment carries no transport header, so the parse ends as on a miss
    if vector.ipv4 and vector.ipv4_fragment & 0x1FFF:
        vector.later_fragment = 1
        vector.end_offset = offset + header_length
        return vector

    protocol = lookup(table, protocol, vector.l3_next)
    offset += header_length
    if protocol not in (TCP, UDP):
        vector.end_protocol = protocol
        vector.end_offset = offset
        return vector

    # TCP or UDP
    if protocol == TCP:
        if length < offset + 20:
            return stop(TCP, offset)
        data_offset = frame[offset + 12] >> 4
        if data_offset < 5:
            return stop(TCP, offset)
        vector.tcp = 1
        vector.l4_extra = word(frame, offset + 12)
        header_length = 4 * data_offset
    else:
        if length < offset + 8:
            return stop(UDP, offset)
        vector.udp = 1
        vector.l4_extra = word(frame, offset + 4)
        header_length = 8
    vector.src_port = word(frame, offset)
    vector.dst_port = word(frame, offset + 2)
    vector.l4_offset = offset
    vector.end_offset = offset + header_length
    return vector


# checksums

def fold(total):
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    """Full header checksum, with the checksum field taken as zero."""
    total = sum(word(header, offset) for offset in range(0, len(header), 2) if offset != 10)
    return ~fold(total) & 0xFFFF


def checksum_update(checksum, old_word0, new_word0, old_word4, new_word4):
    # RFC 1624 eqn. 3 on words 0 and 4 of the header
    total = (~checksum & 0xFFFF) + (~old_word0 & 0xFFFF) + new_word0
    total += (~old_word4 & 0xFFFF) + new_word4
    return ~fold(total) & 0xFFFF


# write-back and edits

def rebuild(frame, vector, returned):
    """Outcome and output bytes of a frame whose vector came back."""
    if returned.drop:
        return DROPPED, None
    tags = vector.vlan_count
    kept = tags - returned.pop
    if kept < 0 or kept + returned.push > 2:
        return INVALID_EDIT, None

    # tag stack, outermost first
    tpids = [0x88A8 if returned.push_tpid >> index & 1 else 0x8100
             for index in range(returned.push)]
    tpids += [word(frame, 12 + 4 * index) for index in range(returned.pop, tags)]
    tcis = (returned.outer_tci, returned.inner_tci)

    output = bytearray(returned.dst_mac.to_bytes(6, "big") + returned.src_mac.to_bytes(6, "big"))
    for index, tpid in enumerate(tpids):
        output += tpid.to_bytes(2, "big") + tcis[index].to_bytes(2, "big")
    output += frame[12 + 4 * tags:]
    l3_offset = vector.l3_offset + 4 * (len(tpids) - tags)

    # IPv4 class, TTL and checksum
    if vector.ipv4:
        old_word0 = word(output, l3_offset)
        old_word4 = word(output, l3_offset + 8)
        output[l3_offset + 1] = returned.l3_class
        output[l3_offset + 8] = returned.l3_hops
        checksum = checksum_update(word(output, l3_offset + 10),
                                   old_word0, word(output, l3_offset),
                                   old_word4, word(output, l3_offset + 8))
        put_word(output, l3_offset + 10, checksum)

    # IPv6 traffic class and hop limit
    if vector.ipv6:
        output[l3_offset] = output[l3_offset] & 0xF0 | returned.l3_class >> 4
        output[l3_offset + 1] = (returned.l3_class & 0xF) << 4 | output[l3_offset + 1] & 0x0F
        output[l3_offset + 7] = returned.l3_hops

    if len(output) < MIN_FRAME_BYTES:
        output += bytes(MIN_FRAME_BYTES - len(output))
    return FORWARDED, bytes(output)


# MAC bus errors

def known_bytes(driven, fault):
    """Bytes of a frame that belong to it, given the bytes driven for it."""
    if fault == ZERO_COUNT_END:
        regions = -(-driven // REGION_BYTES)
        return REGION_BYTES * (regions - 1)
    return min(driven, MAX_FRAME_BYTES)


def ingress_errors(driven, fault):
    """Whether ingress discards the frame, and the error events it causes there."""
    length = known_bytes(driven, fault)
    discarded = (fault in (ZERO_COUNT_END, NO_END) or length < MIN_FRAME_BYTES
                 or driven > MAX_FRAME_BYTES)
    errors = int(discarded) + int(fault == LONE_END)
    return discarded, errors


# vector pacing and admission

PACE_CREDIT = 4
BACKLOG_LIMIT = 15
VECTOR_QUEUE = 8


def vector_spacing(length, region=0, shared=False):
    """P of the vector pacing: the cycles that the deparser may need for a frame of length
    stored bytes that started in the given region. shared marks a region-1 start in the word
    where the admitted frame before it ended in region 0, stored whole and without a bus
    error, which counts as a region-0 start."""
    s = 0 if shared else region
    return max(2, -(-(length + 8 + 24 * s) // 64))


def next_due(due, take, spacing):
    """Due edge after a take at edge take of a vector with the given P. due is None before
    the first take after reset, when nothing holds a vector back."""
    if due is None:
        return take - PACE_CREDIT + spacing
    return max(take - PACE_CREDIT, due) + spacing


# whole frame

class Expected:
    def __init__(self, vector, outcome, output, errors):
        self.vector = vector
        self.outcome = outcome
        self.output = output
        self.errors = errors


def expect(frame, returned, table=STANDARD_TABLE, fault=NO_FAULT):
    """Vector, outcome, output bytes and ingress errors of one frame as driven on mac_*."""
    discarded, errors = ingress_errors(len(frame), fault)
    known = frame[:known_bytes(len(frame), fault)]
    vector = parse(known, table)
    if discarded:
        return Expected(vector, BUS_ERROR, None, errors)
    outcome, output = rebuild(frame, vector, returned)
    return Expected(vector, outcome, output, errors)
