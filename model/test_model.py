"""Self-checks of the reference model and of the generated cases."""

import pathlib
import random
import re
import unittest

import gen_cases
from pdp_model import (
    BUS_ERROR, DROPPED, ETHERNET, FORWARDED, INVALID_EDIT, IPV4, LONE_END, MAY_DROP,
    NO_END, NO_FAULT, STANDARD_TABLE, TCP, UDP, VECTOR_LOST, ZERO_COUNT_END, Returned, Vector,
    checksum_update, expect, ingress_errors, ipv4_checksum, known_bytes, parse, put_word,
    next_due, rebuild, table_entry, vector_spacing, word,
)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "pdp_pkg.sv"


# hand-built frames

def ethernet(tags=(), ethertype=0x0800):
    header = bytes.fromhex("0a0b0c0d0e0f" "021122334455")
    for tpid, tci in tags:
        header += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def ipv4(protocol=6, ihl=5, fragment=0x4000):
    header = bytearray(bytes.fromhex("4500005c1c4640004006000ac0a80001c0a800c7"))
    header[0] = 0x40 | ihl
    header[9] = protocol
    put_word(header, 6, fragment)
    header += bytes(range(1, 1 + max(0, 4 * ihl - 20)))
    put_word(header, 10, ipv4_checksum(header))
    return bytes(header)


def ipv6(next_header=17):
    return bytes.fromhex("6abcdef0" "0020" f"{next_header:02x}" "40") + bytes(range(32))


def tcp(data_offset=5):
    header = bytearray(bytes.fromhex("04d20050" "00000001" "00000000" "5018ffff" "00000000"))
    header[12] = data_offset << 4 | 0x01
    return bytes(header) + bytes(max(0, 4 * data_offset - 20))


def udp():
    return bytes.fromhex("d43100350018abcd")


def padded(frame, length=60):
    return frame + bytes(max(0, length - len(frame)))


class ChecksumTest(unittest.TestCase):
    def test_known_header(self):
        header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
        self.assertEqual(ipv4_checksum(header), 0xB861)

    def test_rfc1624_example(self):
        # RFC 1624 section 4: eqn. 3 gives 0x0000 where eqn. 2 gives 0xFFFF
        self.assertEqual(checksum_update(0xDD2F, 0x5555, 0x3285, 0x1234, 0x1234), 0x0000)

    def test_incremental_equals_full(self):
        rng = random.Random(11)
        for _ in range(20000):
            ihl = rng.randrange(5, 16)
            header = bytearray(rng.getrandbits(8) for _ in range(4 * ihl))
            header[0] = 0x40 | ihl
            put_word(header, 10, ipv4_checksum(header))
            tags = [(rng.choice((0x8100, 0x88A8)), rng.getrandbits(16))
                    for _ in range(rng.randrange(3))]
            frame = padded(ethernet(tags) + header + tcp())
            vector = parse(frame)
            returned = Returned(dst_mac=vector.dst_mac, src_mac=vector.src_mac,
                                l3_class=rng.getrandbits(8), l3_hops=rng.getrandbits(8),
                                pop=rng.randrange(len(tags) + 1))
            outcome, output = rebuild(frame, vector, returned)
            self.assertEqual(outcome, FORWARDED)
            offset = vector.l3_offset - 4 * returned.pop
            new_header = output[offset:offset + 4 * ihl]
            self.assertEqual(word(new_header, 10), ipv4_checksum(new_header), frame.hex())
            self.assertEqual((new_header[1], new_header[8]), (returned.l3_class, returned.l3_hops))

    def test_stored_checksum_ffff(self):
        # an unchanged header with checksum 0xFFFF comes out with 0x0000
        self.assertEqual(checksum_update(0xFFFF, 0x4500, 0x4500, 0x4006, 0x4006), 0x0000)


class ParseTest(unittest.TestCase):
    def check(self, frame, **fields):
        vector = parse(frame)
        for name, value in fields.items():
            self.assertEqual(getattr(vector, name), value, name)
        return vector

    def test_ipv4_tcp(self):
        vector = self.check(padded(ethernet() + ipv4() + tcp()), ethernet=1, ipv4=1, tcp=1,
                            l3_offset=14, l4_offset=34, end_offset=54, end_protocol=0,
                            parse_error=0, ethertype=0x0800, ipv4_ihl=5, ipv4_length=0x5C,
                            ipv4_fragment=0x4000, l3_hops=0x40, l3_next=6, src_port=1234,
                            dst_port=80, l4_extra=0x5118, ipv4_src=0xC0A80001,
                            ipv4_dst=0xC0A800C7, dst_mac=0x0A0B0C0D0E0F,
                            src_mac=0x021122334455)
        self.assertEqual(vector.pack() & 0xFF, 0b00101001)

    def test_longest_headers(self):
        tags = ((0x88A8, 0x0123), (0x8100, 0x0456))
        frame = ethernet(tags) + ipv4(6, 15) + tcp(15)
        self.check(frame, vlan_count=2, vlan_tpid=0b01, outer_tci=0x0123, inner_tci=0x0456,
                   l3_offset=22, l4_offset=82, end_offset=142, parse_error=0, ipv4_ihl=15,
                   l4_extra=0xF118)

    def test_ipv6_udp(self):
        frame = padded(ethernet(((0x8100, 0x0FFF),), 0x86DD) + ipv6() + udp())
        self.check(frame, vlan_count=1, vlan_tpid=0, outer_tci=0x0FFF, inner_tci=0, ipv6=1,
                   udp=1, l3_offset=18, l4_offset=58, end_offset=66, l3_class=0xAB,
                   l3_next=17, l3_hops=0x40, ipv6_src=int.from_bytes(bytes(range(16)), "big"),
                   ipv6_dst=int.from_bytes(bytes(range(16, 32)), "big"), l4_extra=0x18,
                   ipv4_ihl=0)

    def test_table_misses(self):
        self.check(padded(ethernet((), 0x0806)), ethernet=1, end_protocol=0, end_offset=14,
                   l3_offset=0, parse_error=0)
        self.check(padded(ethernet() + ipv4(47)), ipv4=1, end_protocol=9, end_offset=34,
                   l4_offset=0)
        self.check(padded(ethernet() + ipv4(1, 7)), ipv4=1, end_protocol=0, end_offset=42)

    def test_three_tags(self):
        tags = ((0x8100, 1), (0x8100, 2), (0x8100, 3))
        self.check(padded(ethernet(tags) + ipv4() + tcp()), vlan_count=2, ethertype=0x8100,
                   end_protocol=0, end_offset=22, ipv4=0)

    def test_error_marks(self):
        self.check(padded(ethernet() + ipv4(6, 4) + tcp()), parse_error=1, ipv4=0,
                   l3_offset=0, end_protocol=IPV4, end_offset=14, l3_hops=0, ipv4_ihl=0)
        self.check(padded(ethernet() + ipv4() + tcp(4)), parse_error=1, ipv4=1, tcp=0,
                   l4_offset=0, end_protocol=TCP, end_offset=34, src_port=0)
        self.check((ethernet() + ipv4(6, 15) + tcp())[:70], parse_error=1, ipv4=1,
                   end_protocol=TCP, end_offset=74)
        self.check((ethernet((), 0x86DD) + ipv6() + udp())[:61], parse_error=1, ipv6=1,
                   end_protocol=UDP, end_offset=54)
        self.check(ethernet(((0x8100, 1),))[:16], parse_error=1, ethernet=0, vlan_count=0,
                   end_protocol=ETHERNET, end_offset=0, src_mac=0)

    def test_options_past_the_end(self):
        self.check((ethernet() + ipv4() + tcp(15))[:60], parse_error=0, tcp=1, end_offset=94)

    def test_later_fragments(self):
        # offset 185 (1,480 bytes) of a UDP datagram: no UDP header, end as on a miss
        vector = self.check(padded(ethernet() + ipv4(17, 5, 0x00B9) + udp()), ipv4=1, udp=0,
                            later_fragment=1, end_protocol=0, end_offset=34, l4_offset=0,
                            src_port=0, l4_extra=0, ipv4_fragment=0x00B9, l3_next=17)
        self.assertEqual(vector.pack() >> 14 & 1, 1)

        # a last TCP fragment whose 20 bytes would pass the frame's end gets no error mark
        tags = ((0x8100, 5), (0x88A8, 6))
        self.check((ethernet(tags) + ipv4(6, 15, 0x1FFF) + tcp())[:90], parse_error=0,
                   later_fragment=1, tcp=0, end_protocol=0, end_offset=82, ipv4_ihl=15)

        # GRE would be protocol 9 after IPv4, but a later fragment ends with 0
        self.check(padded(ethernet() + ipv4(47, 6, 0x2001)), later_fragment=1, end_protocol=0,
                   end_offset=38)

    def test_first_fragments(self):
        for field in (0x2000, 0x4000, 0x0000, 0x8000, 0xE000):
            self.check(padded(ethernet() + ipv4(6, 5, field) + tcp()), later_fragment=0, tcp=1,
                       end_offset=54, ipv4_fragment=field)
        self.check((ethernet() + ipv4(6, 10, 0x2000) + tcp())[:60], later_fragment=0, tcp=0,
                   parse_error=1, end_protocol=TCP, end_offset=54)

    def test_fragment_field_needs_ipv4(self):
        self.check(padded(ethernet() + ipv4(6, 4, 0x0001) + tcp()), later_fragment=0,
                   parse_error=1, ipv4=0)
        frame = bytearray(padded(ethernet((), 0x86DD) + ipv6(6) + tcp()))
        self.check(bytes(frame), later_fragment=0, tcp=1)

    def test_write_back_of_later_fragments(self):
        frame = padded(ethernet(((0x8100, 1),)) + ipv4(6, 5, 0x0010) + tcp(), 80)
        vector = parse(frame)
        returned = Returned(dst_mac=1, src_mac=2, l3_class=0x2E, l3_hops=9, pop=1)
        outcome, output = rebuild(frame, vector, returned)
        header = output[14:34]
        self.assertEqual((header[1], header[8]), (0x2E, 9))
        self.assertEqual(word(header, 10), ipv4_checksum(header))

    def test_table_order(self):
        table = [table_entry(ETHERNET, 0x0800, UDP, valid=0), table_entry(ETHERNET, 0x0800, TCP),
                 table_entry(ETHERNET, 0x0800, IPV4)] + [0] * 13
        vector = parse(padded(ethernet() + ipv4() + tcp()), table)
        self.assertEqual((vector.ipv4, vector.end_protocol, vector.end_offset), (0, TCP, 14))

    def test_package_positions(self):
        # field positions must agree with pdp_pkg
        names = {"ETH_VALID": "ethernet", "VLAN_COUNT": "vlan_count", "IPV4_VALID": "ipv4",
                 "IPV6_VALID": "ipv6", "TCP_VALID": "tcp", "UDP_VALID": "udp",
                 "PARSE_ERROR": "parse_error", "END_PROTOCOL": "end_protocol",
                 "VLAN_TPID": "vlan_tpid", "LATER_FRAGMENT": "later_fragment",
                 "L3_OFFSET": "l3_offset", "L4_OFFSET": "l4_offset",
                 "END_OFFSET": "end_offset", "DST_MAC": "dst_mac", "SRC_MAC": "src_mac",
                 "ETHERTYPE": "ethertype", "TCI0": "outer_tci", "TCI1": "inner_tci",
                 "SRC_PORT": "src_port", "DST_PORT": "dst_port", "L4_EXTRA": "l4_extra",
                 "L3_CLASS": "l3_class", "L3_HOPS": "l3_hops", "L3_NEXT": "l3_next",
                 "IPV4_IHL": "ipv4_ihl", "IPV4_LENGTH": "ipv4_length",
                 "IPV4_FRAGMENT": "ipv4_fragment", "IPV4_SRC": "ipv4_src",
                 "IPV4_DST": "ipv4_dst", "IPV6_SRC": "ipv6_src", "IPV6_DST": "ipv6_dst",
                 "DROP": "drop", "POP": "pop", "PUSH": "push", "PUSH_TPID": "push_tpid"}
        text = PACKAGE.read_text()
        found = re.findall(r"localparam int (VEC|RET)_(\w+) = (\d+);", text)
        self.assertGreater(len(found), 40)
        for group, name, lsb in found:
            if name.startswith("EDIT_") or name == "BITS":
                continue
            record = Vector if group == "VEC" else Returned
            self.assertEqual(record.FIELDS[names[name]][0], int(lsb), f"{group}_{name}")
        self.assertIn("localparam int RET_BITS = 151;", text)


class EditTest(unittest.TestCase):
    def returned(self, frame, **fields):
        vector = parse(frame)
        values = dict(dst_mac=vector.dst_mac, src_mac=vector.src_mac, l3_class=vector.l3_class,
                      l3_hops=vector.l3_hops, outer_tci=vector.outer_tci,
                      inner_tci=vector.inner_tci)
        values.update(fields)
        return vector, Returned(**values)

    def test_pop_pads(self):
        frame = padded(ethernet(((0x8100, 7),), 0x0806))
        vector, returned = self.returned(frame, pop=1)
        self.assertEqual(rebuild(frame, vector, returned),
                         (FORWARDED, frame[:12] + frame[16:] + bytes(4)))

    def test_push_two_onto_longest(self):
        frame = ethernet() + ipv4() + tcp()
        frame += bytes(9212 - len(frame))
        vector, returned = self.returned(frame, push=2, push_tpid=0b01, outer_tci=0xA001,
                                         inner_tci=0xB002)
        outcome, output = rebuild(frame, vector, returned)
        self.assertEqual(len(output), 9220)
        self.assertEqual(output[12:20].hex(), "88a8a0018100b002")
        self.assertEqual(output[20:], frame[12:])

    def test_single_push_tpids(self):
        # a pushed tag goes outside the kept one, and bit 150 means nothing with one push
        frame = padded(ethernet(((0x88A8, 0x0123),), 0x0806), 80)
        for push_tpid, tpid in ((0b00, "8100"), (0b01, "88a8"), (0b10, "8100")):
            vector, returned = self.returned(frame, push=1, push_tpid=push_tpid,
                                             outer_tci=0x0A0A, inner_tci=0x0B0B)
            outcome, output = rebuild(frame, vector, returned)
            self.assertEqual(output[12:20].hex(), tpid + "0a0a" "88a8" "0b0b")
            self.assertEqual(output[20:], frame[16:])

    def test_mixed_pushes_after_pop(self):
        frame = padded(ethernet(((0x8100, 1), (0x8100, 2)), 0x0806), 80)
        for push_tpid, tags in ((0b01, "88a8" "0001" "8100" "0002"),
                                (0b10, "8100" "0001" "88a8" "0002")):
            vector, returned = self.returned(frame, pop=2, push=2, push_tpid=push_tpid,
                                             outer_tci=1, inner_tci=2)
            outcome, output = rebuild(frame, vector, returned)
            self.assertEqual(output[12:20].hex(), tags)
            self.assertEqual(output[20:], frame[20:])

    def test_swap_outer_tag(self):
        frame = padded(ethernet(((0x8100, 1), (0x88A8, 2)), 0x0806), 80)
        vector, returned = self.returned(frame, pop=1, push=1, push_tpid=0b11,
                                         outer_tci=0x0333, inner_tci=0x0444)
        outcome, output = rebuild(frame, vector, returned)
        self.assertEqual(output[12:20].hex(), "88a8033388a80444")
        self.assertEqual(output[20:], frame[20:])

    def test_validity(self):
        frame = padded(ethernet(((0x8100, 1), (0x8100, 2)), 0x0806))
        for tags in range(3):
            for pop in range(4):
                for push in range(4):
                    vector = parse(frame)
                    vector.vlan_count = tags
                    returned = Returned(pop=pop, push=push)
                    valid = pop <= tags and tags - pop + push <= 2
                    outcome, output = rebuild(frame, vector, returned)
                    self.assertEqual(outcome, FORWARDED if valid else INVALID_EDIT)
                    returned.drop = 1
                    self.assertEqual(rebuild(frame, vector, returned), (DROPPED, None))

    def test_ipv6_write_back(self):
        frame = padded(ethernet((), 0x86DD) + ipv6() + udp(), 80)
        vector, returned = self.returned(frame, l3_class=0x12, l3_hops=0x34)
        outcome, output = rebuild(frame, vector, returned)
        self.assertEqual(output[14:22].hex(), "612cdef0" "00201134")
        self.assertEqual(output[22:], frame[22:])

    def test_no_write_without_ipv4(self):
        frame = padded(ethernet() + ipv4(6, 4) + tcp())
        vector, returned = self.returned(frame, l3_class=0x12, l3_hops=0x34)
        self.assertEqual(rebuild(frame, vector, returned), (FORWARDED, frame))


class PacingTest(unittest.TestCase):
    def test_spacing(self):
        rows = [(1, 0, 2), (56, 0, 2), (56, 1, 2), (57, 0, 2), (60, 0, 2), (60, 1, 2),
                (120, 0, 2), (120, 1, 3), (121, 0, 3), (188, 0, 4), (188, 1, 4), (225, 0, 4),
                (225, 1, 5), (1500, 0, 24), (1500, 1, 24), (9212, 0, 145), (9212, 1, 145)]
        for length, region, cycles in rows:
            self.assertEqual(vector_spacing(length, region), cycles, (length, region))

    def test_shared_word(self):
        # a region-1 start in the word of a clean end counts as a region-0 start
        for length, cycles in ((225, 4), (100, 2), (290, 5), (360, 6), (60, 2), (1017, 17)):
            self.assertEqual(vector_spacing(length, 1, shared=True), cycles, length)
            self.assertEqual(vector_spacing(length, 1, shared=True), vector_spacing(length, 0))

    def test_keeps_up_with_line_rate(self):
        # from 188 bytes on, P is at most the frame's own words on the bus or its time at line
        # rate, whichever is larger
        for length in range(188, 9213):
            line_rate = (length + 24) / 50
            for region in (0, 1):
                words = -(-(length + 32 * region) // 64)
                self.assertLessEqual(vector_spacing(length, region), max(words, line_rate),
                                     (length, region))
            words = -(-(length + 32) // 64) - 1
            self.assertLessEqual(vector_spacing(length, 1, shared=True), max(words, line_rate),
                                 length)

    def test_due_edge(self):
        # the first take after reset and a take up to 4 edges late keep the credit
        self.assertEqual(next_due(None, 100, 5), 101)
        for take, due in ((96, 105), (100, 105), (104, 105), (105, 106), (110, 111)):
            self.assertEqual(next_due(100, take, 5), due, take)


class BusErrorTest(unittest.TestCase):
    def test_outcomes(self):
        rows = [(60, NO_FAULT, False, 0), (59, NO_FAULT, True, 1), (9212, NO_FAULT, False, 0),
                (9213, NO_FAULT, True, 1), (100, ZERO_COUNT_END, True, 1),
                (40, ZERO_COUNT_END, True, 1), (128, NO_END, True, 1), (32, NO_END, True, 1),
                (100, LONE_END, False, 1), (20, LONE_END, True, 2)]
        for length, fault, discarded, errors in rows:
            self.assertEqual(ingress_errors(length, fault), (discarded, errors), (length, fault))

    def test_known_bytes(self):
        self.assertEqual(known_bytes(100, ZERO_COUNT_END), 96)
        self.assertEqual(known_bytes(128, ZERO_COUNT_END), 96)
        self.assertEqual(known_bytes(9300, NO_FAULT), 9212)

    def test_discarded_frame(self):
        frame = padded(ethernet() + ipv4() + tcp(), 100)
        expected = expect(frame, Returned(), fault=ZERO_COUNT_END)
        self.assertEqual((expected.outcome, expected.output, expected.errors), (BUS_ERROR, None, 1))


# case files as a testbench reads them

def read_hex(path, width):
    lines = path.read_text().splitlines()
    if lines[0] != gen_cases.HEADER:
        raise ValueError(f"{path}: first line is not the generated-file comment")
    values = []
    for line in lines[1:]:
        if len(line) != width or not re.fullmatch(r"[0-9a-f]+", line):
            raise ValueError(f"{path}: bad line {line!r}")
        values.append(int(line, 16))
    return values


def read_case(name):
    directory = gen_cases.CASES_DIRECTORY
    records = read_hex(directory / f"{name}.frames.hex", 256)
    if records.pop() != (1 << 1024) - 1 or (1 << 1024) - 1 in records:
        raise ValueError(f"{name}: the end mark is not the last record")
    return (bytes(read_hex(directory / f"{name}.in.hex", 2)),
            bytes(read_hex(directory / f"{name}.out.hex", 2)),
            [gen_cases.FrameRecord.unpack(record) for record in records],
            read_hex(directory / f"{name}.table.hex", 7),
            records)


def region_end(start, record):
    gap_words = record.gap_words * bin(record.gaps).count("1")
    return start - 1 - (-record.input_length // 32) + 2 * gap_words


def region_starts(records):
    last, starts = -1, []
    for record in records:
        end_word, end_region = divmod(last, 2)
        if record.idle_words == 0 and record.start_region == 1 and end_region == 0:
            start = 2 * end_word + 1
        else:
            start = 2 * (end_word + 1 + record.idle_words) + record.start_region
        starts.append(start)
        last = region_end(start, record)
    return starts


def last_fixed_byte(record):
    return gen_cases.header_end_byte(record.vector, record.input_length)


CASE_NAMES = ["basic", "ipv4_options", "vlan_edits", "checksum", "bus_errors",
              "back_to_back_188", "short_64", "drop_bit", "jumbo", "fast_return", "held_64",
              "hold_full", "oversize", "return_burst", "idle_headers", "lost_188",
              "paced_1500", "end_protocols"] + [f"workload_port{port}" for port in range(8)]
LINE_RATE_NAMES = {f"line_rate_{length or 'mix'}": (length, frame_times)
                   for length, frame_times in gen_cases.LINE_RATE_PHASES}
CASE_NAMES += list(LINE_RATE_NAMES)
REGION_1_NAMES = {f"region1_{length}": length for length in gen_cases.REGION_1_LENGTHS}
CASE_NAMES += list(REGION_1_NAMES)
CASE_NAMES += ["late_discard", "due_edges", "backlog_1017", "unread_wrap", "unread_wrap_511",
               "unread_wrap_errors"]

# cases whose every frame must be admitted with vec_tx_ready high
PACED_CASES = ["basic", "ipv4_options", "vlan_edits", "checksum", "bus_errors",
               "back_to_back_188", "drop_bit", "jumbo", "fast_return", "oversize",
               "idle_headers", "lost_188", "end_protocols"]
PACED_CASES += [f"workload_port{port}" for port in range(8)]


class CaseFileTest(unittest.TestCase):
    def test_reproduced(self):
        for name, text in gen_cases.generate().items():
            path = gen_cases.CASES_DIRECTORY / name
            self.assertTrue(path.exists(), f"{path} is missing")
            self.assertEqual(path.read_text(), text, f"{path} differs from the generator")

    def test_records_follow_model(self):
        for name in CASE_NAMES:
            data_in, data_out, records, table, packed = read_case(name)
            self.assertEqual(len(table), 16, name)
            input_offset = output_offset = 0
            sources = set()
            for index, (record, raw) in enumerate(zip(records, packed)):
                where = f"{name} frame {index}"
                self.assertEqual(raw >> 784, 0, where)
                self.assertEqual(raw >> 721 & 7, 0, where)
                self.assertEqual(raw >> 663 & 1, 0, where)
                self.assertEqual(record.input_offset, input_offset, where)
                frame = data_in[input_offset:input_offset + record.input_length]
                input_offset += record.input_length

                # unique source address, found in the returned one too
                source = int.from_bytes(frame[6:12], "big")
                self.assertNotIn(source, sources, where)
                sources.add(source)
                returned = Returned.unpack(record.returned)
                self.assertEqual(returned.src_mac & 0xFF00FFFFFFFF, source & 0xFF00FFFFFFFF)

                expected = expect(frame, returned, table, record.fault)
                self.assertEqual(Vector.unpack(record.vector), expected.vector, where)
                self.assertEqual(record.errors, expected.errors, where)
                if record.outcome in (MAY_DROP, VECTOR_LOST):
                    self.assertEqual(expected.outcome, FORWARDED, where)
                else:
                    self.assertEqual(record.outcome, expected.outcome, where)
                if record.outcome == VECTOR_LOST:
                    self.assertEqual(record.output_length, 0, where)
                elif expected.output is not None:
                    self.assertEqual(record.output_offset, output_offset, where)
                    self.assertEqual(record.output_length, len(expected.output), where)
                    output = data_out[output_offset:output_offset + len(expected.output)]
                    self.assertEqual(output, expected.output, where)
                    output_offset += len(expected.output)
            self.assertEqual((input_offset, output_offset), (len(data_in), len(data_out)), name)

    def test_bus_placement(self):
        for name in CASE_NAMES:
            records = read_case(name)[2]
            starts = region_starts(records)
            for index in range(1, len(records)):
                # two starts in one word only behind a runt of one region
                if starts[index] // 2 == starts[index - 1] // 2:
                    self.assertLessEqual(records[index - 1].input_length, 32, name)
                if records[index - 1].fault == NO_END:
                    self.assertEqual(starts[index], starts[index - 1] +
                                     records[index - 1].input_length // 32, name)
            if name == "back_to_back_188":
                due = [start // 2 + (start % 2 * 32 + last_fixed_byte(record)) // 64
                       for start, record in zip(starts, records)]
                together = [index for index in range(1, len(due)) if due[index] == due[index - 1]]
                self.assertEqual(len(together), 8)
            if name in PACED_CASES:
                backlog = gen_cases.vector_backlog(records, starts)
                self.assertLessEqual(max(waiting for waiting, _ in backlog),
                                     gen_cases.ADMISSION_MARGIN, name)
                if name != "oversize":
                    self.assertLessEqual(max(total for _, total in backlog),
                                         gen_cases.BACKLOG_MARGIN, name)
            if name == "backlog_1017":
                # back to back from region 0, 16 words against P = 17
                train = [(record, start) for record, start in zip(records, starts)
                         if record.input_length == 1017]
                self.assertEqual(len(train), 40)
                for (record, start), (_, following) in zip(train, train[1:]):
                    self.assertEqual((following - start, start % 2), (32, 0), name)
                self.assertEqual(vector_spacing(1017, 0), 17)
            if name == "due_edges":
                # region-1 starts in the word of the end before, with P equal to their words
                shared = [record for index, record in enumerate(records[1:], 1)
                          if records[index - 1].fault == NO_FAULT and
                          records[index - 1].outcome == MAY_DROP and
                          starts[index] == region_end(starts[index - 1], records[index - 1]) + 1
                          and starts[index] % 2 == 1]
                self.assertGreaterEqual(len(shared), 60, name)
                for record in shared:
                    words = -(-(record.input_length + 32) // 64) - 1
                    self.assertEqual(vector_spacing(record.input_length, 1, shared=True), words)
                    self.assertEqual(vector_spacing(record.input_length, 1), words + 1)
            if name in ("lost_188", "back_to_back_188"):
                # never more than 4 regions ahead of line rate, at 25 bytes a region
                line_bytes = 0
                for start, record in zip(starts, records):
                    self.assertGreaterEqual(25 * (start - starts[0]), line_bytes - 100, name)
                    line_bytes += record.input_length + 24
            if name in LINE_RATE_NAMES:
                # each start in the first region at or after the frame's arrival on the wire,
                # or one later where a record cannot give that region
                length, frame_times = LINE_RATE_NAMES[name]
                self.assertEqual(len(records), frame_times + 1, name)
                wire_bytes, last = 0, -1
                for start, record in zip(starts, records):
                    arrival = max(-(-wire_bytes // 25), last + 1)
                    if last % 2 == 0 and arrival == last + 3:
                        arrival += 1
                    self.assertEqual(start, arrival, name)
                    if length:
                        self.assertEqual(record.input_length + 4, length, name)
                    self.assertGreaterEqual(record.input_length + 4, 192, name)
                    self.assertEqual(record.outcome, FORWARDED, name)
                    wire_bytes += record.input_length + 24
                    last = start - 1 - (-record.input_length // 32)
            if name.startswith("workload"):
                spacing = (starts[-1] - starts[0]) / 2 / (len(starts) - 1)
                self.assertAlmostEqual(spacing, 4.24, delta=0.005)
                self.assertGreaterEqual(starts[-1] // 2, 2400)
                self.assertEqual({record.input_length for record in records}, {188})
                self.assertEqual({record.outcome for record in records}, {FORWARDED})

    def test_region_1_cases(self):
        for name, length in REGION_1_NAMES.items():
            records = read_case(name)[2]
            self.assertEqual(len(records), gen_cases.REGION_1_FRAMES, name)
            for record in records:
                self.assertEqual((record.input_length, record.start_region, record.idle_words),
                                 (length, 1, 0), name)
                self.assertEqual(record.outcome, FORWARDED, name)

    def test_record_layout(self):
        layout = {"vector": "511:0", "returned": "662:512", "input_offset": "687:664",
                  "input_length": "703:688", "idle_words": "719:704", "start_region": "720:720",
                  "outcome": "727:724", "output_offset": "751:728", "output_length": "767:752",
                  "fault": "771:768", "errors": "775:772", "gaps": "779:776",
                  "gap_words": "783:780"}
        for name, (lsb, width) in gen_cases.FrameRecord.FIELDS.items():
            self.assertEqual(f"{lsb + width - 1}:{lsb}", layout[name], name)
        self.assertEqual(len(layout), len(gen_cases.FrameRecord.FIELDS))

    def test_standard_table(self):
        self.assertEqual(read_case("basic")[3], STANDARD_TABLE)
        self.assertEqual([f"{entry:07x}" for entry in STANDARD_TABLE[:7]],
                         ["1108002", "1186dd3", "1200064", "1200115", "1300064", "1300115",
                          "12002f9"])


if __name__ == "__main__":
    unittest.main()
