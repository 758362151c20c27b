"""Tests of the Lorcha-TSE reference model"""

import random

import pytest

import tse_model as m


@pytest.mark.parametrize("key, seed, expected", [
    (0x0000000000000001, 0, 0x5A2B5E7E1A616596),
    (0x0000000000000002, 0, 0x1D5F9510328341F3),
    (0x0123456789ABCDEF, 0, 0x43E5FDFF44811675),
    (0xFFFFFFFFFFFFFFFF, 0, 0x325AB905A5C12F90),
    (0x0000000000000001, 0x5EED5EED5EED5EED, 0x13456904C71D8A45),
])
def test_hash_values(key, seed, expected):
    assert m.mix_hash(key, seed) == expected


def test_hash_has_63_bits():
    rng = random.Random(1)
    for _ in range(1000):
        assert m.mix_hash(rng.getrandbits(64), rng.getrandbits(64)) >> 63 == 0


def keys(count, seed=5):
    rng = random.Random(seed)
    return m.distinct_keys(rng, count, set())


def test_reset_values():
    engine = m.Engine()
    engine.send_packet(m.config_packet(4, [(m.CMD_STATUS, 0)]))
    assert engine.replies[0].items == [m.THETA_MAX, 1 << 16, 0, 0]
    assert engine.replies[0].kind == m.KIND_STATUS


def test_duplicates_do_not_count():
    group = m.Group()
    for key in keys(600) * 4:
        group.update(key)
    assert group.count == 600
    assert group.theta == m.THETA_MAX
    assert group.rebuilds == 0


def test_rebuild_keeps_512_below_new_theta():
    group = m.Group()
    inserted = keys(960)
    for key in inserted:
        group.update(key)
    hashes = sorted(m.mix_hash(key, 0) for key in inserted)
    assert group.rebuilds == 1
    assert group.theta == hashes[512]
    assert group.count == 512
    assert group.retained == hashes[:512]


def test_rebuild_just_below_threshold():
    group = m.Group()
    for key in keys(959):
        group.update(key)
    assert group.rebuilds == 0
    assert group.count == 959


def test_theta_never_rises():
    group = m.Group()
    thetas = []
    for key in keys(5000):
        group.update(key)
        thetas.append(group.theta)
    assert all(b <= a for a, b in zip(thetas, thetas[1:]))
    assert group.rebuilds > 1
    assert 512 <= group.count < 960


def test_union_lowers_theta_and_rebuild_keeps_it():
    group = m.Group()
    for key in keys(700):
        group.update(key)
    union_theta = m.THETA_MAX // 4
    group.lower_theta(union_theta)
    assert group.union_rebuilds == 1
    assert group.rebuilds == 0
    assert group.theta == union_theta
    assert group.count == len(group.retained) < 700
    for key in keys(4000, seed=9):
        group.update(key)
    assert group.theta <= union_theta
    assert group.rebuilds >= 1
    group.lower_theta(m.THETA_MAX)
    assert group.theta <= union_theta


def test_rebuild_with_fewer_than_513_below_keeps_theta():
    group = m.Group()
    group.table = set(range(1, 1001))
    group.theta = 400
    group.rebuild()
    assert group.theta == 400
    assert group.table == set(range(1, 400))


def test_disabled_group_drops_updates_and_unions():
    engine = m.Engine()
    engine.send_packet(m.config_packet(2, [(m.CMD_ENABLE, 0)]))
    engine.send_packet(m.item_packet(m.OP_UPDATE, 2, [1, 2, 3]))
    engine.send_packet(m.union_packet(2, 100, [5, 6]))
    engine.send_packet(m.config_packet(2, [(m.CMD_STATUS, 0)]))
    assert engine.replies[-1].items == [m.THETA_MAX, 0, 0, 0]


def test_clear_keeps_seed_and_enable():
    engine = m.Engine()
    engine.send_packet(m.config_packet(3, [(m.CMD_SEED, 0x1234_5678_9ABC_DEF0)]))
    engine.send_packet(m.item_packet(m.OP_UPDATE, 3, [1, 2]))
    engine.send_packet(m.union_packet(3, 1 << 62, []))
    engine.send_packet(m.config_packet(3, [(m.CMD_CLEAR, 0), (m.CMD_STATUS, 0)]))
    assert engine.replies[-1].items == [m.THETA_MAX, 1 << 16, 0x12345678, 0x9ABCDEF0]


def test_seed_applies_to_later_updates():
    engine = m.Engine()
    seed = 0x5EED5EED5EED5EED
    engine.send_packet(m.config_packet(0, [(m.CMD_SEED, seed)]))
    engine.send_packet(m.item_packet(m.OP_UPDATE, 0, [1]))
    engine.send_packet(m.dump_packet(0))
    assert engine.replies[-1].items == [m.THETA_MAX, 0x13456904C71D8A45]


def test_intersect_repeats_and_drops():
    engine = m.Engine()
    engine.send_packet(m.item_packet(m.OP_UPDATE, 9, [1, 2]))
    h1 = m.mix_hash(1, 0)
    h2 = m.mix_hash(2, 0)
    engine.send_packet(m.intersect_packet(9, [h1, h1, (1 << 63) | h2, 77, h2]))
    assert engine.replies[-1].items == [m.THETA_MAX, h1, h1, h2]
    assert engine.replies[-1].kind == m.KIND_INTERSECT


def test_intersect_ignores_hashes_above_union_theta():
    engine = m.Engine()
    engine.send_packet(m.item_packet(m.OP_UPDATE, 9, [1, 2, 3, 4]))
    hashes = sorted(m.mix_hash(k, 0) for k in [1, 2, 3, 4])
    engine.send_packet(m.union_packet(9, hashes[2], []))
    engine.send_packet(m.intersect_packet(9, hashes))
    assert engine.replies[-1].items == [hashes[2]] + hashes[:2]
    engine.send_packet(m.config_packet(9, [(m.CMD_STATUS, 0)]))
    assert engine.replies[-1].items[1] == (1 << 16) | 2
    engine.send_packet(m.dump_packet(9))
    assert engine.replies[-1].items == [hashes[2]] + hashes[:2]


def test_union_drops_items_with_bit_63():
    engine = m.Engine()
    engine.send_packet(m.union_packet(5, m.THETA_MAX, [(1 << 63) | 3, 3]))
    engine.send_packet(m.dump_packet(5))
    assert engine.replies[-1].items == [m.THETA_MAX, 3]


def test_last_items_limits_last_flit():
    engine = m.Engine()
    packet = m.item_packet(m.OP_UPDATE, 1, [10, 11, 12, 13, 14], fill=0xDEAD)
    assert (packet[0][2] >> 16) & 3 == 0
    engine.send_packet(packet)
    engine.send_packet(m.dump_packet(1))
    assert sorted(engine.replies[-1].items[1:]) == sorted(m.mix_hash(k, 0) for k in [10, 11, 12, 13, 14])


def test_dump_flits_each_request_one_dump():
    engine = m.Engine()
    engine.send_packet(m.dump_packet(7, 3))
    assert [r.kind for r in engine.replies] == [m.KIND_DUMP] * 3


@pytest.mark.parametrize("packet", [
    [(1, 0, m.header(5, 2)), (0, 1, 0)],
    [(1, 0, m.header(7, 2)), (0, 0, 0), (0, 1, 0)],
    [(1, 0, m.header(m.OP_DUMP, 24)), (0, 1, 0)],
    [(1, 0, m.header(m.OP_CONFIG, 31)), (0, 1, m.pack([m.CMD_STATUS, 0]))],
    [(1, 1, m.header(m.OP_DUMP, 2))],
])
def test_malformed_packets_are_counted_and_ignored(packet):
    engine = m.Engine()
    engine.send_packet(packet)
    engine.send_packet(m.dump_packet(2))
    assert engine.discards == 1
    assert len(engine.replies) == 1
    assert engine.replies[0].items == [m.THETA_MAX]


def test_header_inside_a_packet_cuts_it():
    engine = m.Engine()
    keys = [1, 2, 3, 4, 5, 6]
    engine.send_packet(m.item_packet(m.OP_UPDATE, 4, keys)[:-1])
    engine.send_packet(m.item_packet(m.OP_INTERSECT, 4, [m.mix_hash(k, 0) for k in keys])[:2])
    engine.send_packet(m.dump_packet(4))
    assert engine.discards == 0
    assert engine.replies[0].kind == m.KIND_INTERSECT
    assert sorted(engine.replies[0].items[1:]) == sorted(m.mix_hash(k, 0) for k in keys[:4])
    assert sorted(engine.replies[1].items[1:]) == sorted(m.mix_hash(k, 0) for k in keys[:4])


def test_union_rebuild_discards_hashes_above_theta():
    group = m.Group()
    inserted = keys(900)
    for key in inserted:
        group.update(key)
    union_theta = m.THETA_MAX // 2
    group.lower_theta(union_theta)
    below = sorted(h for h in (m.mix_hash(key, 0) for key in inserted) if h < union_theta)
    assert group.union_rebuilds == 1
    assert group.theta == union_theta
    assert group.count == len(below)
    assert group.retained == below
    assert group.dump_items() == [union_theta] + below


def test_rebuild_after_union_keeps_512():
    group = m.Group()
    for key in keys(900):
        group.update(key)
    group.lower_theta(m.THETA_MAX // 2)
    fresh = keys(3000, seed=8)
    for key in fresh:
        group.update(key)
        if group.rebuilds:
            break
    assert group.rebuilds == 1
    assert group.count == m.KEEP
    assert all(h < group.theta for h in group.table)
    assert group.theta < m.THETA_MAX // 2


def test_union_that_keeps_theta_does_not_rebuild():
    group = m.Group()
    for key in keys(50):
        group.update(key)
    group.lower_theta(m.THETA_MAX // 2)
    group.lower_theta(m.THETA_MAX // 2)
    group.lower_theta(m.THETA_MAX)
    assert group.union_rebuilds == 1
    assert group.theta == m.THETA_MAX // 2


def test_union_to_empty_group_does_not_rebuild():
    group = m.Group()
    group.lower_theta(m.THETA_MAX // 2)
    assert group.union_rebuilds == 0
    assert group.theta == m.THETA_MAX // 2
    group.update(1)
    assert group.count == int(m.mix_hash(1, 0) < m.THETA_MAX // 2)


def test_status_count_matches_dump_after_unions():
    engine = m.Engine()
    rng = random.Random(21)
    for packet in m.update_packets(6, keys(400, seed=4)):
        engine.send_packet(packet)
    for union_theta, theta in ((m.THETA_MAX // 3, m.THETA_MAX // 3), (m.THETA_MAX // 5, m.THETA_MAX // 5),
                               (m.THETA_MAX // 4, m.THETA_MAX // 5)):
        engine.send_packet(m.union_packet(6, union_theta, [rng.getrandbits(63) for _ in range(9)]))
        engine.send_packet(m.config_packet(6, [(m.CMD_STATUS, 0)]))
        engine.send_packet(m.dump_packet(6))
        status_reply, dump_reply = engine.replies[-2:]
        assert status_reply.items[0] == dump_reply.items[0] == theta
        assert status_reply.items[1] & 0x7FF == len(dump_reply.items) - 1
    assert engine.groups[6].union_rebuilds == 2


def test_stray_data_flit_is_not_counted():
    engine = m.Engine()
    engine.send_packet([(0, 1, 0)])
    engine.send_packet(m.dump_packet(2))
    assert engine.discards == 0
    assert len(engine.replies) == 1


@pytest.mark.parametrize("size", [1, 3, 4, 5, 31, 32, 33, 901])
def test_reply_framing_round_trip(size):
    reply = m.Reply(m.KIND_DUMP, 17, [m.THETA_MAX] + list(range(size - 1)))
    flits = m.frame_reply(reply)
    parsed = m.parse_replies(flits)
    assert len(parsed) == 1
    assert parsed[0].items == reply.items
    assert parsed[0].group == 17


def test_reply_parser_rejects_bad_count():
    flits = m.frame_reply(m.Reply(m.KIND_STATUS, 2, [1, 2, 3, 4]))
    head, tail, data = flits[-1]
    flits[-1] = (head, tail, data + 1)
    with pytest.raises(ValueError):
        m.parse_replies(flits)


def test_generated_cases_have_no_rebuild_at_threshold():
    union_rebuilds = 0
    for make in m.CASES:
        case = make()
        assert all(group.rebuilds == 0 for group in case.engine.groups), case.name
        assert case.engine.replies
        union_rebuilds += sum(group.union_rebuilds for group in case.engine.groups)
    assert union_rebuilds > 0


def test_lookup_then_insert_of_the_same_hash():
    engine = m.Engine()
    fresh = keys(12, seed=30)
    hashes = [m.mix_hash(key, 0) for key in fresh]
    engine.send_packet(m.intersect_packet(3, hashes))
    engine.send_packet(m.item_packet(m.OP_UPDATE, 3, fresh))
    engine.send_packet(m.config_packet(3, [(m.CMD_STATUS, 0)]))
    engine.send_packet(m.dump_packet(3))
    intersect_reply, status_reply, dump_reply = engine.replies
    assert intersect_reply.items == [m.THETA_MAX]
    assert status_reply.items[1] == (1 << 16) | 12
    assert sorted(dump_reply.items[1:]) == sorted(hashes)


def test_abort_flit_differs_from_every_reply_flit():
    assert m.ABORT_FLIT != m.EMPTY_FLIT
    lanes = [(m.ABORT_FLIT >> (64 * lane)) & m.MASK64 for lane in range(m.FLIT_ITEMS)]
    assert lanes == [1 << 63] * 4
    reply = m.Reply(m.KIND_DUMP, 4, [m.THETA_MAX] + list(range(40)))
    assert all(data != m.ABORT_FLIT for head, tail, data in m.frame_reply(reply))


@pytest.mark.parametrize("size", [1, 4, 12, 40])
def test_cut_reply_ends_incomplete_at_every_flit(size):
    reply = m.Reply(m.KIND_DUMP, 9, [m.THETA_MAX] + list(range(size - 1)))
    whole = m.frame_reply(reply)
    for cut in range(1, len(whole)):
        flits = m.frame_cut_reply(reply, cut)
        parsed = m.parse_replies(flits, reset_at=cut)
        assert len(parsed) == 1, cut
        assert not parsed[0].complete, cut
        assert parsed[0].group == 9
        aborts = sum(data == m.ABORT_FLIT for head, tail, data in flits)
        assert aborts == int(not whole[cut - 1][1]), cut


def test_reply_before_the_reset_is_complete():
    reply = m.Reply(m.KIND_STATUS, 2, [m.THETA_MAX, 1 << 16, 0, 0])
    whole = m.frame_reply(reply)
    parsed = m.parse_replies(whole, reset_at=len(whole))
    assert parsed[0].complete and parsed[0].items == reply.items


def test_all_ones_flit_cannot_close_a_cut_packet():
    reply = m.Reply(m.KIND_DUMP, 5, [m.THETA_MAX] + list(range(20)))
    flits = m.frame_cut_reply(reply, 3)
    assert flits[3] == (0, 1, m.ABORT_FLIT)
    flits[3] = (0, 1, m.EMPTY_FLIT)
    with pytest.raises(ValueError, match="abort flit was expected"):
        m.parse_replies(flits, reset_at=3)


def test_abort_flit_outside_a_reset_is_refused():
    reply = m.Reply(m.KIND_DUMP, 5, [m.THETA_MAX, 7, 8])
    flits = m.frame_reply(reply)
    flits[1] = (0, 1, m.ABORT_FLIT)
    with pytest.raises(ValueError, match="outside a core reset"):
        m.parse_replies(flits)


def test_aborted_end_keeps_an_all_ones_count():
    reply = m.Reply(m.KIND_DUMP, 5, [m.THETA_MAX] + list(range(20)))
    flits = m.frame_cut_reply(reply, 3)
    flits[-1] = (0, 1, m.ABORT_FLIT)
    with pytest.raises(ValueError, match="all-ones count"):
        m.parse_replies(flits, reset_at=3)
    between_packets = m.frame_cut_reply(reply, 7)
    assert all(data != m.ABORT_FLIT for head, tail, data in between_packets)
    with pytest.raises(ValueError, match="aborted end outside"):
        m.parse_replies(between_packets)


def test_rebuild_with_probes_in_flight_keeps_512_of_the_table():
    rng = random.Random(41)
    for trial in range(20):
        inserted = keys(960, seed=100 + trial)
        hashes = [m.mix_hash(key, 0) for key in inserted]
        in_flight = rng.sample(hashes[-m.PROBES:], rng.randint(0, m.PROBES))
        group = m.Group()
        group.table = set(hashes)
        group.rebuild(in_flight)
        ranked = sorted(set(hashes) - set(in_flight))
        assert group.theta == ranked[m.KEEP]
        assert sum(h < group.theta for h in ranked) == m.KEEP
        assert m.KEEP <= group.count <= m.KEEP + m.PROBES
        assert group.table == {h for h in hashes if h < group.theta}
        assert m.rebuilt_theta_ok(group.theta, hashes)


def test_rebuilt_theta_rank_is_checked():
    hashes = [m.mix_hash(key, 0) for key in keys(960, seed=7)]
    ranked = sorted(hashes)
    assert m.rebuilt_theta_ok(ranked[m.KEEP], hashes)
    assert m.rebuilt_theta_ok(ranked[m.KEEP + m.PROBES], hashes)
    assert not m.rebuilt_theta_ok(ranked[m.KEEP - 1], hashes)
    assert not m.rebuilt_theta_ok(ranked[m.KEEP] + 1, hashes)
    early = hashes[:m.REBUILD_COUNT - m.PROBES]
    assert not m.rebuilt_theta_ok(sorted(early)[m.KEEP + m.PROBES + 1], hashes)
