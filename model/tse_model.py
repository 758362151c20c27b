#!/usr/bin/env python3
"""Lorcha-TSE reference model"""

import argparse
import os
import random
import sys

MASK64 = (1 << 64) - 1
ALL_ONES = MASK64
THETA_MAX = (1 << 63) - 1

GROUPS = 24
GROUPS_PER_SLICE = 3
SLICES = 8
REBUILD_COUNT = 960
KEEP = 512
PROBES = 8
FLIT_ITEMS = 4
PACKET_FLITS = 8

OP_UPDATE = 0
OP_UNION = 1
OP_INTERSECT = 2
OP_DUMP = 3
OP_CONFIG = 4

CMD_SEED = 0
CMD_ENABLE = 1
CMD_STATUS = 2
CMD_CLEAR = 3

KIND_DUMP = 0
KIND_INTERSECT = 1
KIND_STATUS = 2

# A reply lane holds an item with bit 63 clear or all ones, so the abort flit's lanes of 2^63 never
# appear in a reply
ABORT_ITEM = 1 << 63

MIX_1 = 0xFF51AFD7ED558CCD
MIX_2 = 0xC4CEB9FE1A85EC53

# Stimulus file records (see write_stimulus)
STIM_FLIT = 1
STIM_IDLE = 2
STIM_QUIET = 3
STIM_DISCARDS = 4
STIM_MARK = 5
STIM_END = 15

REPLY_HEAD = 1
REPLY_ITEM = 2
REPLY_END = 15


def mix_hash(key, seed):
    x = (key ^ seed) & MASK64
    x ^= x >> 33
    x = (x * MIX_1) & MASK64
    x ^= x >> 33
    x = (x * MIX_2) & MASK64
    x ^= x >> 33
    return x >> 1


def slice_of(group):
    return group // GROUPS_PER_SLICE


class Reply:
    def __init__(self, kind, group, items, complete=True):
        self.kind = kind
        self.group = group
        self.items = list(items)
        self.complete = complete

    def canonical(self):
        """Theta first, then the rest sorted, except status which has a fixed order."""
        if self.kind == KIND_STATUS:
            return list(self.items)
        return [self.items[0]] + sorted(self.items[1:])

    def __repr__(self):
        return f"Reply(kind={self.kind}, group={self.group}, items={len(self.items)})"


class Group:
    def __init__(self):
        self.seed = 0
        self.enable = 1
        self.rebuilds = 0
        self.union_rebuilds = 0
        self.clear()

    def clear(self):
        self.theta = THETA_MAX
        self.table = set()

    @property
    def retained(self):
        return sorted(h for h in self.table if h < self.theta)

    @property
    def count(self):
        return len(self.table)

    def insert(self, hash_value):
        if not self.enable:
            return
        if hash_value >= self.theta:
            return
        if hash_value in self.table:
            return
        self.table.add(hash_value)
        if self.count >= REBUILD_COUNT:
            self.rebuild()

    def rebuild(self, in_flight=()):
        """Rank the table without the hashes still in flight, which then meet the new theta."""
        waiting = set(in_flight)
        below = sorted(h for h in self.table - waiting if h < self.theta)
        if len(below) > KEEP:
            self.theta = below[KEEP]
            self.table = set(below[:KEEP])
        else:
            self.table = set(below)
        self.table |= {h for h in waiting if h < self.theta}
        self.rebuilds += 1

    def update(self, key):
        self.insert(mix_hash(key, self.seed))

    def lower_theta(self, source_theta):
        if not self.enable or source_theta >= self.theta:
            return
        self.theta = source_theta

        # Rebuild at once to drop the hashes above the new theta
        if self.table:
            self.table = set(self.retained)
            self.union_rebuilds += 1

    def lookup(self, item):
        if item >> 63:
            return False
        return item < self.theta and item in self.table

    def status_items(self):
        return [self.theta, (self.enable << 16) | self.count, self.seed >> 32, self.seed & 0xFFFFFFFF]

    def dump_items(self):
        return [self.theta] + self.retained


def rebuilt_theta_ok(theta, table, earliest=REBUILD_COUNT - PROBES):
    """Whether theta can follow a rebuild of table, the distinct hashes in the order they were
    admitted. The count reached 960 after `earliest` to 960 of them, and up to PROBES of those were
    still in flight, so exactly 512 of the rest lie below theta and theta is one of the rest."""
    late = list(table[:REBUILD_COUNT])
    early = late[:earliest]
    return (theta in late and sum(h < theta for h in late) >= KEEP
            and sum(h < theta for h in early) <= KEEP + PROBES)


class Engine:
    """Applies packets in order and returns the replies in request order."""

    def __init__(self):
        self.groups = [Group() for _ in range(GROUPS)]
        self.discards = 0
        self.replies = []
        self.in_packet = False
        self.discarding = False
        self.header = 0
        self.flits = []

    def receive(self, head, tail, data):
        if head:
            if self.in_packet and not self.discarding:
                self.apply(self.header, self.flits, cut=True)
            self.in_packet = False
            opcode = data & 7
            group = (data >> 8) & 31
            if tail or opcode > OP_CONFIG or group >= GROUPS:
                self.discards += 1
                self.in_packet = not tail
                self.discarding = True
                return
            self.in_packet = True
            self.discarding = False
            self.header = data
            self.flits = []
            return
        if not self.in_packet:
            return
        if not self.discarding:
            self.flits.append(data)
        if tail:
            self.in_packet = False
            if not self.discarding:
                self.apply(self.header, self.flits)

    def send_packet(self, flits):
        for head, tail, data in flits:
            self.receive(head, tail, data)

    def apply(self, header, flits, cut=False):
        """Apply a packet; a cut packet ends early, so every flit it has is full."""
        opcode = header & 7
        group_index = (header >> 8) & 31
        last_items = ((header >> 16) & 3) + 1
        group = self.groups[group_index]
        items = []
        for i, flit in enumerate(flits):
            lanes = last_items if i == len(flits) - 1 and not cut else FLIT_ITEMS
            items.append([(flit >> (64 * lane)) & MASK64 for lane in range(lanes)])

        if opcode == OP_UPDATE:
            for flit_items in items:
                for key in flit_items:
                    group.update(key)
        elif opcode == OP_UNION:
            flat = [item for flit_items in items for item in flit_items]
            if not flat:
                return
            group.lower_theta(flat[0])
            for item in flat[1:]:
                if not item >> 63:
                    group.insert(item)
        elif opcode == OP_INTERSECT:
            if not flits:
                return
            reply = [group.theta]
            for flit_items in items:
                reply += [item for item in flit_items if group.lookup(item)]
            self.replies.append(Reply(KIND_INTERSECT, group_index, reply))
        elif opcode == OP_DUMP:
            for _ in flits:
                self.replies.append(Reply(KIND_DUMP, group_index, group.dump_items()))
        elif opcode == OP_CONFIG:
            for flit in flits:
                command = flit & 3
                value = (flit >> 64) & MASK64
                if command == CMD_SEED:
                    group.seed = value
                elif command == CMD_ENABLE:
                    group.enable = value & 1
                elif command == CMD_STATUS:
                    self.replies.append(Reply(KIND_STATUS, group_index, group.status_items()))
                else:
                    group.clear()


# Packet building


def header(opcode, group, last_items=0, extra=0):
    return (opcode & 7) | ((group & 31) << 8) | ((last_items & 3) << 16) | extra


def pack(items, fill=ALL_ONES):
    word = 0
    for lane in range(FLIT_ITEMS):
        item = items[lane] if lane < len(items) else fill
        word |= (item & MASK64) << (64 * lane)
    return word


def item_packet(opcode, group, items, fill=ALL_ONES):
    """Header and data flits for update, union or intersect items."""
    if not items:
        raise ValueError("a packet needs at least one item")
    chunks = [items[i:i + FLIT_ITEMS] for i in range(0, len(items), FLIT_ITEMS)]
    flits = [(1, 0, header(opcode, group, len(chunks[-1]) - 1))]
    for i, chunk in enumerate(chunks):
        flits.append((0, int(i == len(chunks) - 1), pack(chunk, fill)))
    return flits


def update_packets(group, keys, flits_per_packet=PACKET_FLITS, fill=ALL_ONES):
    size = flits_per_packet * FLIT_ITEMS
    packets = []
    for i in range(0, len(keys), size):
        packets.append(item_packet(OP_UPDATE, group, keys[i:i + size], fill))
    return packets


def union_packet(group, theta, hashes, fill=ALL_ONES):
    return item_packet(OP_UNION, group, [theta] + list(hashes), fill)


def intersect_packet(group, hashes, fill=ALL_ONES):
    return item_packet(OP_INTERSECT, group, hashes, fill)


def dump_packet(group, requests=1, filler=0):
    flits = [(1, 0, header(OP_DUMP, group))]
    for i in range(requests):
        flits.append((0, int(i == requests - 1), filler))
    return flits


def config_packet(group, commands):
    """commands is a list of (command, value) pairs, one data flit each."""
    flits = [(1, 0, header(OP_CONFIG, group))]
    for i, (command, value) in enumerate(commands):
        flits.append((0, int(i == len(commands) - 1), pack([command, value, 0, 0])))
    return flits


# Reply framing on the egress link


def frame_reply(reply):
    """Egress flits (head, tail, data) of one reply, packets of up to eight data flits."""
    flits = []
    data_flits = []
    for i in range(0, len(reply.items), FLIT_ITEMS):
        data_flits.append(pack(reply.items[i:i + FLIT_ITEMS]))
    base = reply.kind | (reply.group << 8)
    for i in range(0, len(data_flits), PACKET_FLITS):
        chunk = data_flits[i:i + PACKET_FLITS]
        flits.append((1, 0, base | (int(i == 0) << 16)))
        for j, word in enumerate(chunk):
            flits.append((0, int(j == len(chunk) - 1), word))
    flits.append((1, 0, base | (1 << 17)))
    flits.append((0, 1, pack([len(reply.items)])))
    return flits


ABORT_FLIT = pack([ABORT_ITEM] * FLIT_ITEMS)
EMPTY_FLIT = pack([])


def aborted_end(kind, group):
    """The end packet that closes a reply cut by a core reset, with a count of all ones."""
    return [(1, 0, kind | (group << 8) | (1 << 17)), (0, 1, EMPTY_FLIT)]


def frame_cut_reply(reply, cut):
    """Egress flits of a reply whose first `cut` flits left before a core reset. An open packet
    is closed with the abort flit, and a reply without its end header gets an aborted end."""
    sent = frame_reply(reply)[:cut]
    if not sent:
        return []
    flits = list(sent)
    if not sent[-1][1]:
        flits.append((0, 1, ABORT_FLIT))
    if not any(head and (data >> 17) & 1 for head, tail, data in sent):
        flits += aborted_end(reply.kind, reply.group)
    return flits


def parse_replies(flits, reset_at=None):
    """Rebuild replies from egress flits of one slice and check their framing. The core side
    enters reset before flit `reset_at`, so a packet open then must end with the abort flit there.
    A reply closed by an aborted end or a cut end packet is returned as incomplete."""
    replies = []
    current = None
    packet = None
    for index, (head, tail, data) in enumerate(flits):
        cut = packet is not None and packet["cut"]
        if packet is not None and reset_at is not None and packet["start"] < reset_at <= index:
            cut = packet["cut"] = True
        if not head and tail and data == ABORT_FLIT:
            if not cut and packet is not None and packet["end"] and reset_at is not None and index >= reset_at:
                raise ValueError("aborted end closed by the abort flit instead of an all-ones count")
            if not cut:
                raise ValueError("abort flit outside a core reset")
            if packet["end"]:
                replies.append(Reply(current["kind"], current["group"], current["items"], complete=False))
                current = None
            else:
                current["aborted"] = True
            packet = None
            continue
        if cut:
            if not head and tail and data == EMPTY_FLIT:
                raise ValueError("all-ones flit where the abort flit was expected")
            raise ValueError("flit of a packet cut by a core reset")
        if head:
            if packet is not None:
                raise ValueError("header inside a packet")
            if tail:
                raise ValueError("header with tail")
            kind = data & 3
            group = (data >> 8) & 31
            first = (data >> 16) & 1
            end = (data >> 17) & 1
            if data & ~((3) | (31 << 8) | (3 << 16)):
                raise ValueError("reserved header bits set")
            if first:
                if current is not None:
                    raise ValueError("reply started before the previous one ended")
                current = {"kind": kind, "group": group, "items": [], "padded": False, "aborted": False}
            elif current is None or (current["kind"], current["group"]) != (kind, group):
                raise ValueError("continuation without an open reply")
            elif current["aborted"] and not end:
                raise ValueError("packet of a reply after its abort flit")
            packet = {"end": end, "flits": 0, "start": index, "cut": False}
            continue
        if packet is None:
            raise ValueError("data flit outside a packet")
        packet["flits"] += 1
        if packet["flits"] > PACKET_FLITS:
            raise ValueError("packet longer than eight data flits")
        lanes = [(data >> (64 * lane)) & MASK64 for lane in range(FLIT_ITEMS)]
        if packet["end"]:
            if not tail or packet["flits"] != 1:
                raise ValueError("end packet must hold one data flit")
            if any(lane != ALL_ONES for lane in lanes[1:]):
                raise ValueError("end packet lanes 1 to 3 must be all ones")
            if lanes[0] == ALL_ONES:
                if reset_at is None or index < reset_at:
                    raise ValueError("aborted end outside a core reset")
                replies.append(Reply(current["kind"], current["group"], current["items"], complete=False))
            elif current["aborted"]:
                raise ValueError("end packet after an abort flit has a count")
            elif lanes[0] != len(current["items"]):
                raise ValueError("reply item count mismatch")
            else:
                replies.append(Reply(current["kind"], current["group"], current["items"]))
            current = None
        else:
            if current["padded"]:
                raise ValueError("items after a padded flit")
            empty = False
            for lane in lanes:
                if lane == ALL_ONES:
                    empty = True
                    current["padded"] = True
                elif empty or lane >> 63:
                    raise ValueError("bad reply lane")
                else:
                    current["items"].append(lane)
        if tail:
            packet = None
    if packet is not None and reset_at is not None and packet["start"] < reset_at:
        raise ValueError("packet cut by a core reset was not closed by the abort flit")
    if current is not None or packet is not None:
        raise ValueError("reply left open")
    return replies


# Test case generation


class Case:
    """A stimulus stream and the replies that the model expects for it."""

    def __init__(self, name):
        self.name = name
        self.engine = Engine()
        self.records = []

    def send(self, packet):
        for head, tail, data in packet:
            self.records.append((STIM_FLIT, head, tail, data))
            self.engine.receive(head, tail, data)

    def send_all(self, packets):
        for packet in packets:
            self.send(packet)

    def idle(self, cycles):
        self.records.append((STIM_IDLE, 0, 0, cycles))

    def quiet(self):
        self.records.append((STIM_QUIET, 0, 0, 0))

    def check_discards(self):
        self.records.append((STIM_QUIET, 0, 0, 0))
        self.records.append((STIM_DISCARDS, 0, 0, self.engine.discards & 0xFF))

    def mark(self, number):
        self.records.append((STIM_MARK, 0, 0, number))

    def write(self, folder):
        origin = "model/tse_model.py --cases"
        stimulus = os.path.join(folder, f"{self.name}.stim.hex")
        with open(stimulus, "w") as out:
            out.write(f"// Generated by {origin}; do not edit. Case {self.name}, stimulus.\n")
            for op, head, tail, data in self.records + [(STIM_END, 0, 0, 0)]:
                word = (op << 260) | (head << 259) | (tail << 258) | data
                out.write(f"{word:066x}\n")
        expected = os.path.join(folder, f"{self.name}.reply.hex")
        with open(expected, "w") as out:
            out.write(f"// Generated by {origin}; do not edit. Case {self.name}, expected replies.\n")
            for reply in self.engine.replies:
                items = reply.canonical()
                word = reply.kind | (reply.group << 8) | (len(items) << 32)
                out.write(f"{(REPLY_HEAD << 64) | word:018x}\n")
                for item in items:
                    out.write(f"{(REPLY_ITEM << 64) | item:018x}\n")
            out.write(f"{REPLY_END << 64:018x}\n")
        return [stimulus, expected]


def distinct_keys(rng, count, used):
    keys = []
    while len(keys) < count:
        key = rng.getrandbits(64)
        if key not in used:
            used.add(key)
            keys.append(key)
    return keys


def status(group):
    return config_packet(group, [(CMD_STATUS, 0)])


def case_repeat():
    """Repeated keys: counts and sketches stay exact without a rebuild."""
    rng = random.Random(3)
    case = Case("repeat")
    used = set()
    small = distinct_keys(rng, 600, used)
    large = distinct_keys(rng, 940, used)

    # Repeat within a flit and across flits in flight
    case.send(item_packet(OP_UPDATE, 1, [small[0]] * 4 + [small[1], small[0], small[1], small[0]]))
    case.send(status(1))

    for round_number in range(5):
        order = small[:]
        rng.shuffle(order)
        small_packets = update_packets(1, order)
        order = large[:]
        rng.shuffle(order)
        large_packets = update_packets(5, order) if round_number < 3 else []
        for i in range(max(len(small_packets), len(large_packets))):
            if i < len(small_packets):
                case.send(small_packets[i])
            if i < len(large_packets):
                case.send(large_packets[i])
        case.send(status(1))
        if round_number < 3:
            case.send(status(5))

    # Back-to-back copies of one key to a second group of the slice
    case.send_all(update_packets(2, [large[7]] * 64))
    case.send(status(2))
    case.send(dump_packet(1))
    case.send(dump_packet(5))
    case.send(dump_packet(2))
    case.quiet()
    return case


def case_self_intersect():
    """Four slices intersect their own sketches, so every item matches."""
    rng = random.Random(7)
    case = Case("self_intersect")
    used = set()
    groups = [0, 4, 8, 11]
    keys = {group: distinct_keys(rng, 512, used) for group in groups}
    packets = {group: update_packets(group, keys[group]) for group in groups}
    for i in range(len(packets[groups[0]])):
        for group in groups:
            case.send(packets[group][i])
    case.quiet()

    hashes = {group: [mix_hash(key, 0) for key in keys[group]] for group in groups}
    for group in groups:
        rng.shuffle(hashes[group])
    case.mark(1)
    for i in range(0, 512, 32):
        for group in groups:
            case.send(intersect_packet(group, hashes[group][i:i + 32]))
    case.mark(2)
    case.quiet()

    # Repeated matches, dropped items and a short last flit
    group = groups[0]
    probe = hashes[group][:3] + [hashes[group][0], (1 << 63) | hashes[group][1], rng.getrandbits(63)]
    case.send(intersect_packet(group, probe))
    for group in groups:
        case.send(dump_packet(group))
    case.quiet()

    # Lookups of new hashes, each followed at once by an update that inserts it
    for group, size in ((1, 1), (1, 4), (5, 7), (5, 32), (0, 32), (4, 20)):
        fresh = distinct_keys(rng, size, used)
        case.send(intersect_packet(group, [mix_hash(key, 0) for key in fresh]))
        case.send(item_packet(OP_UPDATE, group, fresh))
    fresh = distinct_keys(rng, 8, used)
    case.send(intersect_packet(8, [mix_hash(key, 0) for key in fresh] * 2))
    case.send_all(update_packets(8, fresh[::-1] + fresh))
    for group in (0, 1, 4, 5, 8):
        case.send(status(group))
        case.send(dump_packet(group))
    case.quiet()
    return case


def case_malformed():
    """Malformed packets between good traffic."""
    rng = random.Random(11)
    case = Case("malformed")
    used = set()

    def good_traffic():
        for group in (2, 9, 20):
            case.send_all(update_packets(group, distinct_keys(rng, 40, used)))
            case.send(status(group))

    good_traffic()
    for opcode in (5, 6, 7):
        case.send([(1, 0, header(opcode, 3))] + [(0, 0, rng.getrandbits(256)), (0, 1, rng.getrandbits(256))])
        good_traffic()
    for group in (24, 27, 31):
        case.send([(1, 0, header(OP_UPDATE, group, 3)), (0, 1, rng.getrandbits(256))])
        case.send([(1, 0, header(OP_DUMP, group)), (0, 1, 0)])
        good_traffic()

    # Header with tail, then flits that belong to no packet
    case.send([(1, 1, header(OP_UPDATE, 2, 3))])
    case.send([(0, 0, pack(distinct_keys(rng, 4, used))), (0, 1, pack(distinct_keys(rng, 4, used)))])
    good_traffic()
    case.send([(1, 1, header(OP_DUMP, 9))])
    good_traffic()
    case.send([(0, 1, pack(distinct_keys(rng, 4, used)))])
    case.send([(0, 0, pack(distinct_keys(rng, 4, used)))])
    good_traffic()

    # A header inside an open packet cuts it, and the cut packet still takes effect
    keys = distinct_keys(rng, 20, used)
    case.send(item_packet(OP_UPDATE, 2, keys)[:-1])
    case.send(dump_packet(2))
    hashes = sorted(case.engine.groups[9].table)[:10] + [rng.getrandbits(63)]
    case.send(intersect_packet(9, hashes)[:-1])
    case.send(status(9))
    case.send(intersect_packet(20, hashes)[:1])
    case.send(item_packet(OP_UPDATE, 20, distinct_keys(rng, 12, used))[:-1])
    case.send([(1, 0, header(6, 20)), (0, 0, 0)])
    case.send(config_packet(20, [(CMD_SEED, 1234), (CMD_STATUS, 0), (CMD_STATUS, 0)])[:-1])
    case.send(status(20))
    good_traffic()

    # Undefined opcode on a good group with a config-like body
    case.send([(1, 0, header(7, 2)), (0, 1, pack([CMD_CLEAR, 0, 0, 0]))])
    case.send([(1, 0, header(5, 23)), (0, 1, pack([CMD_SEED, 99, 0, 0]))])
    good_traffic()
    case.check_discards()

    for group in (2, 3, 9, 20, 23):
        case.send(dump_packet(group))
        case.send(status(group))
    case.check_discards()
    return case


def case_config():
    """Seeds, enables, status reads, clears and unions mixed with updates."""
    rng = random.Random(13)
    case = Case("config")
    used = set()
    seeds = [0x5EED5EED5EED5EED, 0x0123456789ABCDEF, 0xFEDCBA9876543210]

    # Reset values
    for group in range(GROUPS):
        case.send(status(group))

    # Seeds and traffic in order with them
    case.send(config_packet(6, [(CMD_SEED, seeds[0]), (CMD_STATUS, 0)]))
    case.send(item_packet(OP_UPDATE, 6, [1]))
    case.send_all(update_packets(7, distinct_keys(rng, 100, used)))
    case.send_all(update_packets(6, distinct_keys(rng, 100, used)))
    case.send(config_packet(6, [(CMD_SEED, seeds[1]), (CMD_STATUS, 0)]))
    case.send_all(update_packets(6, distinct_keys(rng, 100, used)))
    case.send(dump_packet(6))

    # Enable off drops updates and unions
    case.send_all(update_packets(12, distinct_keys(rng, 60, used)))
    case.send(config_packet(12, [(CMD_ENABLE, 0), (CMD_STATUS, 0)]))
    case.send_all(update_packets(12, distinct_keys(rng, 60, used)))
    case.send(union_packet(12, 1 << 60, [rng.getrandbits(60) for _ in range(9)]))
    kept = case.engine.groups[12].retained
    case.send(intersect_packet(12, kept[:10] + [rng.getrandbits(63) for _ in range(6)]))
    case.send(config_packet(12, [(CMD_STATUS, 0), (CMD_ENABLE, 0xFE), (CMD_STATUS, 0), (CMD_ENABLE, 1)]))
    case.send_all(update_packets(12, distinct_keys(rng, 60, used)))
    case.send(dump_packet(12))

    # Union lowers theta and discards the retained hashes above it
    case.send_all(update_packets(15, distinct_keys(rng, 300, used)))
    case.send(status(15))
    dropped = [h for h in case.engine.groups[15].table if h >= 1 << 61][:8]
    union_hashes = [rng.getrandbits(61) for _ in range(20)] + [(1 << 63) | 5, rng.getrandbits(63)]
    case.send(union_packet(15, 1 << 61, union_hashes))
    case.send(status(15))
    kept = case.engine.groups[15].retained[:8]
    case.send(intersect_packet(15, dropped + kept))
    case.send(union_packet(15, 1 << 62, []))
    case.send(status(15))
    case.send_all(update_packets(15, distinct_keys(rng, 200, used)))
    case.send(dump_packet(15))

    # Unions in the middle of updates to two groups of a slice, two of them back to back
    keys = distinct_keys(rng, 240, used)
    case.send_all(update_packets(16, keys[:120]))
    case.send_all(update_packets(17, keys[120:]))
    case.send(union_packet(16, 3 << 61, [rng.getrandbits(63) for _ in range(6)]))
    case.send_all(update_packets(16, distinct_keys(rng, 40, used)))
    case.send(union_packet(17, 1 << 62, [rng.getrandbits(62) for _ in range(5)]))
    case.send(union_packet(17, 1 << 60, [rng.getrandbits(60) for _ in range(5)]))
    case.send_all(update_packets(17, distinct_keys(rng, 80, used)))
    for group in (16, 17):
        case.send(status(group))
        case.send(dump_packet(group))

    # Union to an empty group lowers theta with nothing to discard
    case.send(union_packet(22, 1 << 59, []))
    case.send(status(22))
    case.send_all(update_packets(22, distinct_keys(rng, 64, used)))
    case.send(union_packet(22, 1 << 59, [rng.getrandbits(63) for _ in range(7)]))
    case.send(status(22))
    case.send(dump_packet(22))

    # Clear in the middle of traffic, with the seed kept
    case.send(config_packet(18, [(CMD_SEED, seeds[2])]))
    case.send_all(update_packets(18, distinct_keys(rng, 200, used)))
    case.send_all(update_packets(19, distinct_keys(rng, 200, used)))
    case.send(config_packet(18, [(CMD_STATUS, 0), (CMD_CLEAR, 0), (CMD_STATUS, 0)]))
    case.send(dump_packet(18))
    case.send_all(update_packets(18, distinct_keys(rng, 50, used)))
    case.send(config_packet(19, [(CMD_CLEAR, 0xFFFF), (CMD_SEED, 77), (CMD_STATUS, 0)]))
    case.send(item_packet(OP_UPDATE, 19, [1, 2, 3]))
    case.send(dump_packet(18))
    case.send(dump_packet(19))

    # Unused command bits are ignored
    case.send(config_packet(21, [(CMD_STATUS | 0xFFFC, 0), (CMD_SEED | 0x100, 5), (CMD_STATUS, 0)]))
    case.quiet()
    return case


def case_dump():
    """Dumps of empty, small and large sketches from several slices at once."""
    rng = random.Random(17)
    case = Case("dump")
    used = set()
    sizes = {0: 0, 3: 1, 6: 3, 9: 4, 13: 31, 16: 32, 19: 33, 22: 900, 23: 700}
    for group, size in sizes.items():
        if size:
            case.send_all(update_packets(group, distinct_keys(rng, size, used)))
    case.quiet()
    for group in sizes:
        case.send(dump_packet(group))
    case.send(dump_packet(22, 2))
    case.send(dump_packet(23, 3, filler=ALL_ONES))
    case.quiet()

    # Dumps that sit between updates of the same slice
    for round_number in range(3):
        case.send_all(update_packets(21, distinct_keys(rng, 40, used)))
        case.send(dump_packet(21))
        case.send_all(update_packets(23, distinct_keys(rng, 20, used)))
        case.send(dump_packet(23))
    case.quiet()
    return case


CASES = [case_repeat, case_self_intersect, case_malformed, case_config, case_dump]


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for make in CASES:
        case = make()
        for path in case.write(folder):
            print(f"wrote {path}")
        print(f"  {case.name}: {len(case.records)} records, {len(case.engine.replies)} replies, "
              f"{sum(g.rebuilds for g in case.engine.groups)} rebuilds at {REBUILD_COUNT}, "
              f"{sum(g.union_rebuilds for g in case.engine.groups)} after a union")

        # Refuse rebuilds at the threshold only, because a union rebuild has a fixed outcome
        if any(g.rebuilds for g in case.engine.groups):
            raise SystemExit(f"case {case.name} rebuilds a group at {REBUILD_COUNT}, so its outcome depends on timing")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Lorcha-TSE reference model")
    parser.add_argument("--cases", metavar="FOLDER", help="write the test cases into FOLDER")
    parser.add_argument("--hash", nargs=2, metavar=("KEY", "SEED"), help="print the hash of KEY with SEED")
    args = parser.parse_args(argv)
    if args.cases:
        write_cases(args.cases)
    elif args.hash:
        print(f"0x{mix_hash(int(args.hash[0], 0), int(args.hash[1], 0)):016x}")
    else:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
