#!/usr/bin/env python3
"""Transaction-level reference model of the attack fingerprint generator."""

import argparse
import sys

DEPTH = 7
SLOTS = 64
FIELDS = 4
BINS = 32
PORTS = 8
COUNT_MAX = 0xFFFF
TOTAL_MAX = 0xFFFFFFFF

EPOCH_LEN_MIN = 16384
EPOCH_LEN_MAX = 125000
EPOCH_LEN_RESET = 100000

SIGNATURE_TAG = 0x51
STATUS_TAG = 0x53


def fold(value):
    return (value & 0x1F) ^ ((value >> 5) & 0x1F) ^ ((value >> 10) & 0x1F) ^ ((value >> 15) & 1)


def length_bin(length):
    if length < 64:
        return 0
    if length >= 1024:
        return 31
    return 1 + (length - 64) // 32


def make_descriptor(length=64, source=0, destination=0, ttl=64, flags=0, slot=0, l4=True, tcp=True):
    return ((length & 0xFFFF)
            | (source & 0xFFFF) << 16
            | (destination & 0xFFFF) << 32
            | (ttl & 0xFF) << 48
            | (flags & 0xFF) << 56
            | (slot & 0x3F) << 64
            | int(l4) << 70
            | int(tcp) << 71)


def field_values(descriptor):
    """Value of each field, or None where the field is not entered."""
    length = descriptor & 0xFFFF
    source = (descriptor >> 16) & 0xFFFF
    destination = (descriptor >> 32) & 0xFFFF
    ttl = (descriptor >> 48) & 0xFF
    flags = (descriptor >> 56) & 0xFF
    l4 = (descriptor >> 70) & 1
    tcp = (descriptor >> 71) & 1
    ttl_flags = (ttl << 8) | (flags if tcp else 0)
    return [length, source if l4 else None, destination if l4 else None, ttl_flags]


def field_bin(field, value):
    return length_bin(value) if field == 0 else fold(value)


class TopK:
    """One slot's table for one field: entries of [value, count], count 0 is empty."""

    def __init__(self, depth=DEPTH):
        self.entries = [[0, 0] for _ in range(depth)]

    def update(self, value, bin_count):
        # rule 1: a non-empty entry holds the value
        for entry in self.entries:
            if entry[1] != 0 and entry[0] == value:
                entry[1] = min(entry[1] + 1, COUNT_MAX)
                return

        # rule 2: lowest empty entry
        for entry in self.entries:
            if entry[1] == 0:
                entry[0] = value
                entry[1] = 1
                return

        # rule 3: replace the lowest-numbered minimum if the bin outranks it
        smallest = min(entry[1] for entry in self.entries)
        if bin_count > smallest:
            for entry in self.entries:
                if entry[1] == smallest:
                    entry[0] = value
                    entry[1] = smallest + 1
                    return

    def listed(self):
        return [(value, count) for value, count in self.entries if count != 0]


class Port:
    """One partition: histograms and top-k tables for every slot and field."""

    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.clear()

    def clear(self):
        self.histogram = [[[0] * BINS for _ in range(FIELDS)] for _ in range(SLOTS)]
        self.tables = [[TopK(self.depth) for _ in range(FIELDS)] for _ in range(SLOTS)]

    def accept(self, descriptor):
        slot = (descriptor >> 64) & 0x3F
        for field, value in enumerate(field_values(descriptor)):
            if value is None:
                continue
            bins = self.histogram[slot][field]
            index = field_bin(field, value)
            bins[index] = min(bins[index] + 1, COUNT_MAX)
            self.tables[slot][field].update(value, bins[index])

    def export(self, slot):
        """Read and clear one slot: (total, four lists in table order)."""
        total = sum(self.histogram[slot][0])
        tables = [[tuple(entry) for entry in table.entries] for table in self.tables[slot]]
        self.histogram[slot] = [[0] * BINS for _ in range(FIELDS)]
        self.tables[slot] = [TopK(self.depth) for _ in range(FIELDS)]
        return total, tables

    def response(self, slot, field, total, tables):
        """Export bus beats for one field of a slot record."""
        beats = [(total & 0xFFFFFFFF) | slot << 32 | field << 38]
        entries = list(tables[field]) + [(0, 0)] * (8 - len(tables[field]))
        for pair in range(4):
            words = []
            for value, count in entries[2 * pair:2 * pair + 2]:
                words.append((value << 16 | count) if count else 0)
            beats.append(words[0] | words[1] << 32)
        return beats[:1 + (self.depth + 1) // 2]


def merge(lists):
    """Sum counts of equal values over the ports' lists, in order of first appearance."""
    candidates = []
    position = {}
    for table in lists:
        for value, count in table:
            if count == 0:
                continue
            if value in position:
                candidates[position[value]][1] += count
            else:
                position[value] = len(candidates)
                candidates.append([value, count])
    return [tuple(candidate) for candidate in candidates]


def reported(count, total, limit):
    return limit != 0 and 256 * count >= limit * total


class Config:
    def __init__(self):
        self.limit = [[0] * FIELDS for _ in range(16)]
        self.slot_profile = [0] * SLOTS
        self.epoch_len = EPOCH_LEN_RESET
        self.malformed = 0
        self.partial = False
        self.broken = False

    def beat(self, data, keep=0xFF, last=True):
        """One accepted configuration beat; returns True when a packet ends."""
        if self.partial or not last or keep != 0xFF:
            self.broken = True
        self.partial = not last
        if not last:
            return False
        if self.broken:
            self.broken = False
            self.malformed = min(self.malformed + 1, TOTAL_MAX)
            return True
        opcode = (data >> 56) & 0xFF
        index = (data >> 48) & 0xFF
        value = data & 0xFFFFFFFF
        if opcode == 0x01:
            self.limit[(index >> 2) & 0xF][index & 3] = value & 0xFF
        elif opcode == 0x02:
            self.slot_profile[index & 0x3F] = value & 0xF
        elif opcode == 0x03:
            self.epoch_len = min(max(value & 0x1FFFF, EPOCH_LEN_MIN), EPOCH_LEN_MAX)
        else:
            self.malformed = min(self.malformed + 1, TOTAL_MAX)
        return True

    def host_reset(self):
        self.partial = False
        self.broken = False


def config_word(opcode, index, value):
    return (opcode & 0xFF) << 56 | (index & 0xFF) << 48 | (value & 0xFFFFFFFF)


def signature(epoch, field, slot, value, total, count):
    first = SIGNATURE_TAG << 56 | (epoch & 0xFFFF) << 40 | field << 38 | slot << 32 | (value & 0xFFFF) << 16
    second = (total & 0xFFFFFFFF) << 32 | (count & 0xFFFFFFFF)
    return first, second


def status(epoch, epoch_len, dropped, malformed):
    first = STATUS_TAG << 56 | (epoch & 0xFFFF) << 40 | (epoch_len & 0xFFFFFFFF)
    second = (dropped & 0xFFFFFFFF) << 32 | (malformed & 0xFFFFFFFF)
    return first, second


class Top:
    """Eight ports, the merge, the share test and the status record, one epoch at a time."""

    def __init__(self, depth=DEPTH):
        self.ports = [Port(depth) for _ in range(PORTS)]
        self.config = Config()
        self.epoch = 0
        self.dropped = 0
        self.running_len = self.config.epoch_len

    def accept(self, port, descriptor):
        self.ports[port].accept(descriptor)

    def slot_records(self, slot, records):
        profile = self.config.slot_profile[slot]
        exported = [port.export(slot) for port in self.ports]
        total = sum(entry[0] for entry in exported)
        for field in range(FIELDS):
            limit = self.config.limit[profile][field]
            for value, count in merge([entry[1][field] for entry in exported]):
                if reported(count, total, limit):
                    records.append(signature(self.epoch, field, slot, value, total, count))

    def end_epoch(self):
        """Records of the epoch that ends now; the new epoch takes the current EPOCH_LEN."""
        self.running_len = self.config.epoch_len
        records = []
        for slot in range(SLOTS):
            self.slot_records(slot, records)
        records.append(status(self.epoch, self.running_len, self.dropped, self.config.malformed))
        self.epoch = (self.epoch + 1) & 0xFFFF
        return records

    def power_cycle(self):
        """Partitions lose their counts; the epoch in progress is dropped."""
        for port in self.ports:
            port.clear()


def decode(record):
    first, second = record
    tag = first >> 56
    if tag == SIGNATURE_TAG:
        return ("signature", (first >> 40) & 0xFFFF, (first >> 38) & 3, (first >> 32) & 0x3F,
                (first >> 16) & 0xFFFF, second >> 32, second & 0xFFFFFFFF)
    return ("status", (first >> 40) & 0xFFFF, first & 0xFFFFFFFF, second >> 32, second & 0xFFFFFFFF)


def signatures_of(records, field=None, slot=None):
    found = []
    for record in records:
        item = decode(record)
        if item[0] != "signature":
            continue
        if field is not None and item[2] != field:
            continue
        if slot is not None and item[3] != slot:
            continue
        found.append(item)
    return found


# self-tests

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def test_rare_value_in_busy_bin():
    target = 18
    check(fold(80) == target and fold(18) == target, "80 and 18 share a bin")

    top = Top()
    top.config.limit[0][2] = 1
    for _ in range(600):
        top.accept(0, make_descriptor(destination=80, slot=5))
    top.accept(0, make_descriptor(destination=18, slot=5))
    table = top.ports[0].tables[5][2].listed()
    check(table == [(80, 600), (18, 1)], f"rare value enters with 1, got {table}")
    found = [(item[4], item[6]) for item in signatures_of(top.end_epoch(), field=2, slot=5)]
    check(found == [(80, 600)], f"only port 80 reported, got {found}")

    # full table: the rare value replaces the smallest entry and carries its count plus one
    top = Top()
    for _ in range(600):
        top.accept(0, make_descriptor(destination=80, slot=5))
    for other in range(DEPTH - 1):
        for _ in range(5):
            top.accept(0, make_descriptor(destination=1000 + 33 * other, slot=5))
    top.accept(0, make_descriptor(destination=18, slot=5))
    table = top.ports[0].tables[5][2].listed()
    check((18, 6) in table and (18, 601) not in table, f"rare value takes m + 1, got {table}")
    check(table[1] == (18, 6), f"lowest-numbered minimum replaced, got {table}")


def test_idle_slot_and_value_zero():
    top = Top()
    for field in range(FIELDS):
        top.config.limit[0][field] = 1
    for port in range(PORTS):
        for count in range(10):
            top.accept(port, make_descriptor(length=64 + 8 * count + port, source=100 + count % 4, slot=7))
    top.accept(3, make_descriptor(length=67, source=0, slot=7))
    records = top.end_epoch()
    check(signatures_of(records, slot=8) == [], "idle slot reports nothing")
    for slot in range(SLOTS):
        if slot != 7:
            check(signatures_of(records, slot=slot) == [], f"slot {slot} reports nothing")
    zero = [item for item in signatures_of(records, field=1, slot=7) if item[4] == 0]
    check(len(zero) == 1 and zero[0][6] == 1, f"source port 0 has count 1, got {zero}")
    check(zero[0][5] == 81, "slot total")
    status_record = decode(records[-1])
    check(status_record[0] == "status" and status_record[1] == 0, "status closes the epoch")


def test_twenty_values_at_five_percent():
    top = Top()
    top.config.limit[0][2] = 10
    for value_index in range(20):
        value = 5000 + 97 * value_index
        for port in (value_index % PORTS, (value_index + 3) % PORTS):
            for _ in range(6):
                top.accept(port, make_descriptor(length=64 + port, destination=value, slot=12))
    records = top.end_epoch()
    found = signatures_of(records, field=2, slot=12)
    check(len(found) == 20, f"all twenty reported, got {len(found)}")
    check(all(item[6] == 12 and item[5] == 240 for item in found), "merged counts and total")


def test_merge():
    top = Top()
    top.config.limit[0][1] = 1
    for port in range(PORTS):
        for count in range(port + 1):
            top.accept(port, make_descriptor(source=4242, slot=0))
    records = top.end_epoch()
    found = signatures_of(records, field=1, slot=0)
    check([(item[4], item[6]) for item in found] == [(4242, 36)], f"one value in all lists, got {found}")

    top = Top()
    top.config.limit[0][3] = 1
    for port in range(PORTS):
        for entry in range(DEPTH):
            for _ in range(2):
                top.accept(port, make_descriptor(ttl=8 * port + entry, flags=0x12, slot=33))
    records = top.end_epoch()
    found = signatures_of(records, field=3, slot=33)
    expected = [((8 * port + entry) << 8 | 0x12) for port in range(PORTS) for entry in range(DEPTH)]
    check([item[4] for item in found] == expected, "8 x DEPTH different values in candidate order")
    check(all(item[6] == 2 and item[5] == 2 * PORTS * DEPTH for item in found), "counts and total")


def test_configuration():
    config = Config()
    config.beat(config_word(0x01, 0xC7, 0x1234), last=True)
    check(config.limit[1][3] == 0x34, "index and value bits above the field are ignored")
    config.beat(config_word(0x03, 0, 5))
    check(config.epoch_len == EPOCH_LEN_MIN, "lower clamp")
    config.beat(config_word(0x03, 0, 0x1FFFF))
    check(config.epoch_len == EPOCH_LEN_MAX, "upper clamp")
    config.beat(config_word(0x03, 0, 0x20000 | 20000))
    check(config.epoch_len == 20000, "EPOCH_LEN takes 17 bits")
    config.beat(config_word(0x02, 3, 9), last=False)
    config.beat(config_word(0x02, 3, 9), last=True)
    config.beat(config_word(0x02, 3, 9), keep=0x0F)
    config.beat(config_word(0x07, 3, 9))
    check(config.slot_profile[3] == 0 and config.malformed == 3, "malformed packets are counted, not applied")


def test_length_bins():
    check([length_bin(n) for n in (0, 63, 64, 95, 96, 1023, 1024, 65535)] == [0, 0, 1, 1, 2, 30, 31, 31],
          "length range table")
    check(fold(0x8000) == 1 and fold(0xFFFF) == 0x1E, "fold")


def test_saturation():
    table = TopK()
    table.entries[0] = [7, COUNT_MAX]
    table.update(7, COUNT_MAX)
    check(table.entries[0] == [7, COUNT_MAX], "top-k count saturates")
    port = Port()
    port.histogram[0][1][fold(7)] = COUNT_MAX
    port.accept(make_descriptor(source=7, slot=0))
    check(port.histogram[0][1][fold(7)] == COUNT_MAX, "bin saturates")


def selftest():
    tests = [test_length_bins, test_rare_value_in_busy_bin, test_idle_slot_and_value_zero,
             test_twenty_values_at_five_percent, test_merge, test_configuration, test_saturation]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print("selftest PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
