#!/usr/bin/env python3
"""Reference model of the Doris-IDO port behaviour (Doris-IDO interface manual)."""

import argparse
import random
import sys
from dataclasses import dataclass, field

FORWARD = "forward"
NO_CREDIT = "no_credit"
UNSUPPORTED = "unsupported"
MALFORMED = "malformed"
POISONED = "poisoned"
OUTCOME_CODE = {FORWARD: 0, NO_CREDIT: 1, UNSUPPORTED: 2, MALFORMED: 3, POISONED: 4}

FMT_3DW_DATA = 0b010
FMT_4DW_DATA = 0b011
TYPE_MEM = 0b00000

MAX_BEATS_SENT = 5
CASE_MAGIC = 0x49444F43
CASE_WORDS = 48


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


@dataclass
class Tlp:
    fmt: int = FMT_4DW_DATA
    type: int = TYPE_MEM
    tc: int = 0
    ido: int = 1
    ep: int = 0
    length: int = 16
    requester: int = 0
    tag: int = 0
    first_be: int = 0xF
    last_be: int = 0xF
    address: int = 0
    pasid_valid: int = 0
    pasid: int = 0
    payload: list = field(default_factory=list)
    beats: int = -1

    def length_dw(self):
        return self.length if self.length else 1024

    def beats_sent(self):
        if self.beats >= 0:
            return self.beats
        return max(1, -(-self.length_dw() // 16)) if self.has_data() else 1

    def has_data(self):
        return self.fmt not in (0b000, 0b001)

    def header(self):
        dw0 = (self.fmt << 29) | (self.type << 24) | (self.tc << 20) | (self.ido << 18)
        dw0 |= (self.ep << 14) | (self.length & 0x3FF)
        dw1 = (self.requester << 16) | (self.tag << 8) | (self.last_be << 4) | self.first_be
        if self.fmt & 1:
            dw2 = self.address >> 32
            dw3 = self.address & 0xFFFFFFFC
        else:
            dw2 = self.address & 0xFFFFFFFC
            dw3 = 0
        return dw0 | (dw1 << 32) | (dw2 << 64) | (dw3 << 96)

    @classmethod
    def from_header(cls, hdr, pasid_valid=0, pasid=0, payload=None, beats=-1):
        fmt = bits(hdr, 31, 29)
        if fmt & 1:
            address = (bits(hdr, 95, 64) << 32) | (bits(hdr, 127, 98) << 2)
        else:
            address = bits(hdr, 95, 66) << 2
        return cls(fmt=fmt, type=bits(hdr, 28, 24), tc=bits(hdr, 22, 20), ido=bits(hdr, 18, 18),
                   ep=bits(hdr, 14, 14), length=bits(hdr, 9, 0), requester=bits(hdr, 63, 48),
                   tag=bits(hdr, 47, 40), last_be=bits(hdr, 39, 36), first_be=bits(hdr, 35, 32),
                   address=address, pasid_valid=pasid_valid, pasid=pasid,
                   payload=list(payload or []), beats=beats)


# credits

def data_credits(tlp):
    if not tlp.has_data():
        return 0
    return -(-tlp.length_dw() // 4)


def holds_credit(tlp, header_credits, data_credits_held):
    return header_credits >= 1 and data_credits_held >= data_credits(tlp)


# outcome

def is_memory_write(tlp):
    return tlp.fmt in (FMT_3DW_DATA, FMT_4DW_DATA) and tlp.type == TYPE_MEM


def malformed(tlp):
    length = tlp.length_dw()
    if tlp.length == 0 or length > 64:
        return True
    if (tlp.address & 0xFFC) + 4 * length > 4096:
        return True
    if length == 1 and tlp.last_be != 0:
        return True
    if length > 1 and (tlp.first_be == 0 or tlp.last_be == 0):
        return True
    return tlp.beats_sent() != -(-length // 16)


def classify(tlp, credit=True):
    if not credit:
        return NO_CREDIT
    if not is_memory_write(tlp):
        return UNSUPPORTED
    if malformed(tlp):
        return MALFORMED
    if tlp.ep:
        return POISONED
    return FORWARD


# streams and slots

def stream_key(requester, pasid_valid, pasid):
    return (int(bool(pasid_valid)) << 36) | ((pasid if pasid_valid else 0) << 16) | requester


def hash6(key):
    h = (key >> 36) & 1
    for low in range(0, 36, 6):
        h ^= (key >> low) & 0x3F
    return h


def slot_set(key):
    return hash6(key) & 0x1F


def alias_way(key):
    return hash6(key) >> 5


class SlotMap:
    """Tags, slot use and alias flags, with every allocation and retirement in order."""

    def __init__(self):
        self.tags = [[None, None] for _ in range(32)]
        self.users = [0] * 64
        self.alias = [False] * 64

    def allocate(self, key):
        h = hash6(key)
        set_index = h & 0x1F
        for way in (0, 1):
            if self.tags[set_index][way] == key:
                slot = way * 32 + set_index
                self.users[slot] += 1
                return slot, False
        if not (self.alias[set_index] or self.alias[32 + set_index]):
            for way in (0, 1):
                slot = way * 32 + set_index
                if self.users[slot] == 0:
                    self.tags[set_index][way] = key
                    self.users[slot] += 1
                    return slot, False
        slot = (h >> 5) * 32 + set_index
        self.alias[slot] = True
        self.users[slot] += 1
        return slot, True

    def retire(self, slot):
        self.users[slot] -= 1
        if self.users[slot] == 0:
            self.alias[slot] = False

    def idle(self, slot):
        return self.users[slot] == 0


# axi write

@dataclass
class AxiWrite:
    awaddr: int
    awlen: int
    awsize: int
    awburst: int
    awcache: int
    awprot: int
    awqos: int
    awuser: int
    set_index: int
    data: list
    strb: list


def payload_dw(tlp, index):
    return tlp.payload[index] if index < len(tlp.payload) else 0


def dw_enable(tlp, index):
    length = tlp.length_dw()
    if index == 0:
        return tlp.first_be
    if index == length - 1:
        return tlp.last_be
    return 0xF


def axi_write(tlp):
    length = tlp.length_dw()
    offset = (tlp.address >> 2) & 0xF
    beats = (offset + length + 15) // 16
    data = [0] * beats
    strb = [0] * beats
    for index in range(length):
        position = offset + index
        beat, lane = divmod(position, 16)
        enable = dw_enable(tlp, index)
        word = 0
        for byte in range(4):
            if enable >> byte & 1:
                word |= payload_dw(tlp, index) & (0xFF << (8 * byte))
        data[beat] |= word << (32 * lane)
        strb[beat] |= enable << (4 * lane)
    key = stream_key(tlp.requester, tlp.pasid_valid, tlp.pasid)
    return AxiWrite(awaddr=tlp.address & ~3, awlen=beats - 1, awsize=6, awburst=1, awcache=0b0011,
                    awprot=0b010, awqos=tlp.tc, awuser=key, set_index=slot_set(key), data=data,
                    strb=strb)


def stream_writes(tlps, credits=None):
    """Expected AXI writes of each stream in arrival order; credits[i] False marks a TLP sent without credit."""
    writes = {}
    for index, tlp in enumerate(tlps):
        credit = True if credits is None else credits[index]
        if classify(tlp, credit) == FORWARD:
            key = stream_key(tlp.requester, tlp.pasid_valid, tlp.pasid)
            writes.setdefault(key, []).append(axi_write(tlp))
    return writes


def rx_beats(tlp):
    beats = [0] * tlp.beats_sent()
    for index in range(min(len(tlp.payload), 16 * len(beats))):
        beats[index // 16] |= tlp.payload[index] << (32 * (index % 16))
    return beats


# ordering

@dataclass
class Observed:
    requester: int
    pasid_valid: int
    key: int
    strict: bool
    awid: int = None
    aw: int = None
    b: int = None


def strict(tlp, force_ido=False):
    return not tlp.ido and not force_ido


def must_follow(older, younger):
    """True when the younger write may not become visible before the older one's response."""
    if older.key == younger.key or younger.strict:
        return True
    return older.requester == younger.requester and older.pasid_valid != younger.pasid_valid


def check_order(writes):
    """Writes in allocation order, with observed AW and B cycles; returns the violations."""
    errors = []
    for index, write in enumerate(writes):
        if write.aw is None:
            errors.append(f"write {index} never issued")
    for young_index, young in enumerate(writes):
        if young.aw is None:
            continue
        for old_index in range(young_index):
            old = writes[old_index]
            if old.aw is not None and old.awid == young.awid:
                if old.aw >= young.aw:
                    errors.append(f"write {young_index} left ID {young.awid} before older write {old_index}")
            elif must_follow(old, young):
                if old.b is None or old.b >= young.aw:
                    errors.append(f"write {young_index} on ID {young.awid} passed write {old_index} "
                                  f"before its response")
    return errors


# cases for the testbench

def random_payload(rng, length):
    return [rng.getrandbits(32) for _ in range(min(length, 80))]


def random_address(rng, length, offset=None, four_dw=True):
    if offset is None:
        offset = rng.randrange(16)
    room = 4096 - 4 * length
    line = rng.randrange(max(1, (room - 4 * offset) // 64 + 1)) if room >= 4 * offset else 0
    page = rng.getrandbits(20) << 12
    upper = (rng.getrandbits(26) | 1) << 32 if four_dw else 0
    return upper | page | (line * 64 + 4 * offset)


def make_case(rng, length, offset=None, first_be=0xF, last_be=0xF, four_dw=None, **fields):
    if four_dw is None:
        four_dw = rng.random() < 0.7
    length_dw = length if length else 1024
    pasid_valid = rng.random() < 0.5
    tlp = Tlp(fmt=FMT_4DW_DATA if four_dw else FMT_3DW_DATA, tc=rng.randrange(8), ido=rng.randrange(2),
              length=length, requester=rng.getrandbits(16), tag=rng.getrandbits(8),
              first_be=first_be, last_be=last_be,
              address=random_address(rng, min(length_dw, 64), offset, four_dw),
              pasid_valid=int(pasid_valid), pasid=rng.getrandbits(20) if pasid_valid else 0,
              payload=random_payload(rng, length_dw))
    for name, value in fields.items():
        setattr(tlp, name, value)
    return tlp


def case_list(seed=7):
    rng = random.Random(seed)
    cases = []

    # offsets, one line and four lines
    for offset in range(16):
        cases.append(make_case(rng, 16, offset))
    for offset in range(16):
        cases.append(make_case(rng, 64, offset))

    # short writes, every first byte enable
    for enable in range(16):
        cases.append(make_case(rng, 1, first_be=enable, last_be=0))
    for _ in range(6):
        cases.append(make_case(rng, 2, first_be=rng.randrange(1, 16), last_be=rng.randrange(1, 16)))
    for _ in range(12):
        cases.append(make_case(rng, rng.randrange(3, 64), first_be=rng.randrange(1, 16),
                               last_be=rng.randrange(1, 16)))

    # ends exactly on a 4 KB boundary
    for length in (8, 64):
        tlp = make_case(rng, length)
        tlp.address = (tlp.address & ~0xFFF) | (4096 - 4 * length)
        cases.append(tlp)

    # malformed
    crossing = make_case(rng, 16)
    crossing.address = (crossing.address & ~0xFFF) | (4096 - 60)
    cases.append(crossing)
    cases.append(make_case(rng, 0, beats=1))
    cases.append(make_case(rng, 65, offset=0))
    cases.append(make_case(rng, 1, first_be=0xF, last_be=0x1))
    cases.append(make_case(rng, 2, first_be=0x0, last_be=0xF))
    cases.append(make_case(rng, 3, first_be=0xF, last_be=0x0))
    cases.append(make_case(rng, 33, beats=2))
    cases.append(make_case(rng, 16, beats=2))
    cases.append(make_case(rng, 64, offset=0, beats=5))
    cases.append(make_case(rng, 16, first_be=0x0, last_be=0xF, ep=1))

    # unsupported
    cases.append(make_case(rng, 16, fmt=0b001, beats=1))
    cases.append(make_case(rng, 1, fmt=0b000, last_be=0, beats=1))
    cases.append(make_case(rng, 1, fmt=FMT_3DW_DATA, type=0b00010, last_be=0, four_dw=False))
    cases.append(make_case(rng, 1, fmt=FMT_3DW_DATA, type=0b00100, last_be=0, four_dw=False))
    cases.append(make_case(rng, 4, fmt=FMT_4DW_DATA, type=0b10000))
    cases.append(make_case(rng, 2, fmt=FMT_3DW_DATA, type=0b01100, four_dw=False))
    cases.append(make_case(rng, 0, fmt=FMT_4DW_DATA, type=0b00001, beats=1))

    # poisoned
    cases.append(make_case(rng, 16, ep=1))
    cases.append(make_case(rng, 48, offset=3, ep=1))
    return cases


def case_words(tlp):
    outcome = classify(tlp)
    words = [0] * CASE_WORDS
    words[0] = tlp.header()
    credits = data_credits(tlp)
    words[1] = tlp.pasid | (tlp.pasid_valid << 20) | (tlp.beats_sent() << 24)
    words[1] |= (OUTCOME_CODE[outcome] << 32) | (credits << 48)
    for beat, value in enumerate(rx_beats(tlp)[:MAX_BEATS_SENT]):
        for part in range(4):
            words[3 + 4 * beat + part] = bits(value, 128 * part + 127, 128 * part)
    key = stream_key(tlp.requester, tlp.pasid_valid, tlp.pasid)
    words[2] = key | (hash6(key) << 48)
    if outcome == FORWARD:
        write = axi_write(tlp)
        words[1] |= (write.awlen << 40) | (write.awaddr << 64)
        words[2] |= write.awqos << 40
        for beat in range(len(write.data)):
            for part in range(4):
                words[23 + 5 * beat + part] = bits(write.data[beat], 128 * part + 127, 128 * part)
            words[23 + 5 * beat + 4] = write.strb[beat]
    return words


def write_cases(path, seed=7):
    cases = case_list(seed)
    lines = [f"// generated by model/ido_model.py --cases {path} --seed {seed}; do not edit",
             f"{(CASE_MAGIC << 96) | (CASE_WORDS << 32) | len(cases):032x}"]
    for tlp in cases:
        lines.extend(f"{word:032x}" for word in case_words(tlp))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(cases)


# self-test

def expect(condition, message, failures):
    failures.append(None if condition else message)


def self_test():
    failures = []

    # header round trip
    rng = random.Random(1)
    for _ in range(200):
        tlp = make_case(rng, rng.randrange(1, 65))
        back = Tlp.from_header(tlp.header(), tlp.pasid_valid, tlp.pasid, tlp.payload)
        expect((back.address, back.length, back.requester, back.first_be, back.last_be, back.tc, back.ido)
               == (tlp.address & ~3, tlp.length, tlp.requester, tlp.first_be, tlp.last_be, tlp.tc, tlp.ido),
               "header round trip", failures)
    three = Tlp(fmt=FMT_3DW_DATA, address=0x12345678)
    expect(bits(three.header(), 95, 66) << 2 == 0x12345678, "3 DW address field", failures)
    four = Tlp(address=0xABCDEF01_23456788)
    expect(bits(four.header(), 95, 64) == 0xABCDEF01, "4 DW upper address", failures)
    expect(bits(four.header(), 127, 98) << 2 == 0x23456788, "4 DW lower address", failures)
    expect(bits(Tlp(ido=1).header(), 18, 18) == 1 and bits(Tlp(ep=1).header(), 14, 14) == 1,
           "IDO and EP bits", failures)

    # credits
    expect(data_credits(Tlp(length=16)) == 4 and data_credits(Tlp(length=64)) == 16, "data credits", failures)
    expect(data_credits(Tlp(length=1)) == 1 and data_credits(Tlp(length=0)) == 256, "data credits edge",
           failures)
    expect(data_credits(Tlp(fmt=0b001, type=0b10000, length=0)) == 0, "message without data", failures)
    expect(data_credits(Tlp(fmt=0b000, length=1)) == 0 and data_credits(Tlp(fmt=0b001, length=16)) == 0,
           "no data credit without data", failures)
    expect(holds_credit(Tlp(fmt=0b001, type=0b10000, length=0), 1, 0), "message on a header credit alone",
           failures)
    expect(not holds_credit(Tlp(fmt=0b001, type=0b10000, length=0), 0, 256), "message needs a header credit",
           failures)
    expect(not holds_credit(Tlp(length=0, type=0b00001), 1, 255), "length 0 with data needs 256", failures)

    # outcomes and their order
    good = Tlp(length=16, address=0x1000)
    expect(classify(good) == FORWARD, "forward", failures)
    expect(classify(good, credit=False) == NO_CREDIT, "no credit first", failures)
    expect(classify(Tlp(type=0b00100, length=0)) == UNSUPPORTED, "unsupported before malformed", failures)
    expect(classify(Tlp(length=0, beats=1)) == MALFORMED, "length 0", failures)
    expect(classify(Tlp(length=65)) == MALFORMED, "length 65", failures)
    expect(classify(Tlp(length=16, address=0x1FC4)) == MALFORMED, "4 KB crossing", failures)
    expect(classify(Tlp(length=16, address=0x1FC0)) == FORWARD, "ends on 4 KB", failures)
    expect(classify(Tlp(length=1, last_be=1)) == MALFORMED, "length 1 last enable", failures)
    expect(classify(Tlp(length=1, first_be=0, last_be=0)) == FORWARD, "zero-length write", failures)
    expect(classify(Tlp(length=2, first_be=0)) == MALFORMED, "first enable 0", failures)
    expect(classify(Tlp(length=17, beats=1)) == MALFORMED, "short eop", failures)
    expect(classify(Tlp(length=16, beats=2)) == MALFORMED, "long eop", failures)
    expect(classify(Tlp(length=16, ep=1, first_be=0)) == MALFORMED, "malformed before poisoned", failures)
    expect(classify(Tlp(length=16, ep=1)) == POISONED, "poisoned", failures)

    # hash
    expect(hash6(stream_key(0x0041, 0, 0)) == 0x01 ^ 0x01, "hash of requester", failures)
    expect(hash6(stream_key(0, 1, 0)) == 1, "hash of PASID valid", failures)
    key = stream_key(0xBEEF, 1, 0xABCDE)
    expected = 0
    for low in range(0, 36, 6):
        expected ^= (key >> low) & 0x3F
    expect(hash6(key) == expected ^ 1, "hash chunks", failures)
    expect(stream_key(5, 0, 0x1234) == 5, "PASID zero when not valid", failures)

    # axi mapping
    tlp = Tlp(length=16, address=0x1000 + 4 * 3, payload=list(range(1, 17)))
    write = axi_write(tlp)
    expect(write.awlen == 1 and write.awaddr == 0x100C, "offset write takes two beats", failures)
    expect(write.strb[0] == 0xFFFFFFFFFFFFF000 and write.strb[1] == 0xFFF, "offset strobes", failures)
    expect(bits(write.data[0], 127, 96) == 1 and bits(write.data[1], 95, 64) == 16, "rotation", failures)
    tlp = Tlp(length=64, address=0x2000, payload=list(range(64)))
    expect(axi_write(tlp).awlen == 3, "aligned 256-byte write keeps four beats", failures)
    tlp = Tlp(length=64, address=0x2004, payload=list(range(64)))
    expect(axi_write(tlp).awlen == 4, "offset 256-byte write takes five beats", failures)
    tlp = Tlp(length=1, first_be=0, last_be=0, address=0x3000)
    expect(axi_write(tlp).strb == [0] and axi_write(tlp).awlen == 0, "zero-length write", failures)
    tlp = Tlp(length=3, first_be=0x8, last_be=0x1, address=0x3000 + 4 * 15)
    write = axi_write(tlp)
    expect(write.strb == [0x8 << 60, 0x1F], "first and last enables across lines", failures)
    expect(write.awqos == 0 and write.awcache == 3 and write.awprot == 2 and write.awsize == 6,
           "fixed AW fields", failures)
    expect(axi_write(Tlp(tc=5, requester=7, pasid_valid=1, pasid=9)).awuser == (1 << 36) | (9 << 16) | 7,
           "awuser", failures)

    # writes of each stream
    plain = Tlp(requester=3, length=16, address=0x1000, payload=[1] * 16)
    other = Tlp(requester=4, length=16, address=0x2000, payload=[2] * 16)
    dropped = Tlp(requester=3, length=16, address=0x3000, ep=1)
    late = Tlp(requester=3, length=1, last_be=0, address=0x4000, payload=[3])
    grouped = stream_writes([plain, other, dropped, late], [True, True, True, True])
    expect([w.awaddr for w in grouped[stream_key(3, 0, 0)]] == [0x1000, 0x4000], "stream order", failures)
    expect(len(grouped[stream_key(4, 0, 0)]) == 1 and len(grouped) == 2, "streams apart", failures)
    grouped = stream_writes([plain, other], [False, True])
    expect(list(grouped) == [stream_key(4, 0, 0)], "no write without credit", failures)

    # slot map, back-to-back new stream (R1) and three streams on one set (R2)
    slots = SlotMap()
    key_b = stream_key(5, 0, 0)
    first, _ = slots.allocate(key_b)
    second, _ = slots.allocate(key_b)
    expect(first == second == 5, "second write of a new stream hits the claim", failures)
    slots = SlotMap()
    set_keys = [key for key in (stream_key(r, 0, 0) for r in range(4096)) if slot_set(key) == 7][:3]
    key_a, key_b, key_c = set_keys
    slot_a, _ = slots.allocate(key_a)
    slot_b, _ = slots.allocate(key_b)
    slot_c1, alias_c1 = slots.allocate(key_c)
    expect((slot_a, slot_b) == (7, 39), "ways claimed in order", failures)
    expect(alias_c1 and slot_c1 == alias_way(key_c) * 32 + 7, "third stream aliases", failures)
    other = slot_b if slot_c1 == slot_a else slot_a
    slots.retire(other)
    slot_c2, alias_c2 = slots.allocate(key_c)
    expect(alias_c2 and slot_c2 == slot_c1, "flagged set keeps the alias", failures)
    slots.retire(slot_c1)
    slots.retire(slot_c2)
    slots.retire(slot_b if slot_c1 == slot_b else slot_a)
    expect(all(slots.idle(s) for s in range(64)) and not any(slots.alias), "all idle", failures)
    slot_c3, alias_c3 = slots.allocate(key_c)
    expect(not alias_c3 and slot_c3 == 7, "claim after the flag clears", failures)
    slot_a2, alias_a2 = slots.allocate(key_a)
    expect(not alias_a2 and slot_a2 == 39, "an overwritten tag misses", failures)

    # ordering checker
    def trace(rows):
        return [Observed(requester=r, pasid_valid=pv, key=stream_key(r, pv, 5 if pv else 0), strict=s,
                         awid=i, aw=a, b=b) for (r, pv, s, i, a, b) in rows]
    expect(not check_order(trace([(1, 0, False, 3, 10, 200), (1, 0, False, 3, 11, 201)])),
           "same stream on one ID back to back", failures)
    expect(check_order(trace([(1, 0, False, 3, 10, 200), (1, 0, False, 4, 11, 201)])),
           "same stream on two IDs before the response (R1)", failures)
    expect(not check_order(trace([(1, 0, False, 3, 10, 200), (2, 0, False, 9, 11, 60)])),
           "IDO writes of two streams pass", failures)
    expect(check_order(trace([(1, 0, False, 3, 10, 200), (2, 0, True, 9, 11, 60)])),
           "IDO-clear write passes an older write (R3)", failures)
    expect(not check_order(trace([(1, 0, False, 3, 10, 200), (2, 0, True, 9, 205, 260)])),
           "IDO-clear write after the older response", failures)
    expect(check_order(trace([(1, 0, False, 3, 10, 200), (1, 1, False, 9, 12, 60)])),
           "PASID and no-PASID writes of one requester (R4)", failures)
    expect(not check_order(trace([(1, 0, True, 3, 10, 200), (1, 0, True, 3, 11, 201)])),
           "IDO-clear writes of one stream back to back (S1)", failures)
    expect(check_order(trace([(1, 0, False, 3, 12, 200), (2, 0, False, 3, 11, 201)])),
           "one ID out of allocation order", failures)
    expect(check_order(trace([(1, 0, False, 3, None, None)])), "never issued", failures)

    # cases
    for tlp in case_list():
        words = case_words(tlp)
        expect(len(words) == CASE_WORDS, "case size", failures)
        if classify(tlp) == FORWARD:
            write = axi_write(tlp)
            expect(write.awlen < MAX_BEATS_SENT, "case beats", failures)
    outcomes = {classify(tlp) for tlp in case_list()}
    expect(outcomes == {FORWARD, UNSUPPORTED, MALFORMED, POISONED}, "case outcomes", failures)

    failed = [message for message in failures if message]
    for message in failed:
        print(f"model self-test: FAIL {message}")
    print(f"model self-test: {len(failures) - len(failed)} passed, {len(failed)} failed")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", metavar="PATH")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    if args.cases:
        count = write_cases(args.cases, args.seed)
        print(f"{count} cases written to {args.cases}")
    if args.self_test or not args.cases:
        return 0 if self_test() else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
