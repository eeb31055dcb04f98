import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import engine as mie  # noqa: E402
from model.blake3 import line_mac  # noqa: E402
from model.engine import Event, Response  # noqa: E402

KEY = bytes(range(0x40, 0x60))
REGION = 1
TREE_BASE = 8
FULL_RANGE = 1 << 28


# SETUP

def random_fill(seed):
    def fill(address):
        generator = random.Random(seed * 1_000_003 + address)
        return generator.randbytes(64), generator.getrandbits(28)

    return fill


def range_data(size, region=REGION, tree_base=TREE_BASE):
    value = region | (size << 32) | (tree_base << 96)
    return value.to_bytes(64, "little")


def roots_data(values):
    return b"".join(value.to_bytes(8, "little") for value in values)


def configure(engine, size=FULL_RANGE, roots=None):
    assert engine.config(1, mie.KEY, KEY + bytes(32)) == [Response(mie.CONFIG_DONE, 1, mie.OK)]
    assert engine.config(2, mie.RANGE, range_data(size)) == [Response(mie.CONFIG_DONE, 2, mie.OK)]
    if roots is not None:
        assert engine.config(3, mie.ROOTS_LO, roots_data(roots[:8]))[0].status == mie.OK
        assert engine.config(4, mie.ROOTS_HI, roots_data(roots[8:]))[0].status == mie.OK
    return engine


def data_address(slice_number, index):
    return (REGION << 28) + index * 4 + slice_number


# Tree lines above a data line, with the slot that covers the level below
def path(address):
    offset = address - (REGION << 28)
    s = offset & 3
    j = offset >> 2
    base = TREE_BASE << 23
    return {
        "leaf": (base + (j >> 6) * 4 + s, j & 63),
        "L1": (base + (1 << 22) + (j >> 12) * 4 + s, (j >> 6) & 63),
        "L2": (base + (1 << 22) + (1 << 16) + (j >> 18) * 4 + s, (j >> 12) & 63),
        "L3": (base + (1 << 22) + (1 << 16) + (1 << 10) + (j >> 24) * 4 + s, (j >> 18) & 63),
        "root": s * 4 + (j >> 24),
    }


def encode_line(base, deltas):
    value = base
    for k, delta in enumerate(deltas):
        value |= delta << (64 + 7 * k)
    return value.to_bytes(64, "little")


def flip(memory, address, bit=0):
    data, mac = memory[address]
    changed = bytearray(data)
    changed[bit // 8] ^= 1 << (bit % 8)
    memory[address] = (bytes(changed), mac)


def read_ok(engine, address, tag=7):
    responses = engine.read(tag, address)
    assert [response.kind for response in responses] == [mie.READ_DATA, mie.READ_STATUS]
    assert responses[1].status == mie.OK
    return responses[0].data


def write_ok(engine, address, data, tag=9):
    assert engine.write(tag, address, data) == [Response(mie.WRITE_DONE, tag, mie.OK)]


def events_of(engine, kind):
    return [event for event in engine.events if event.kind == kind]


# POWER-UP AND ORDINARY TRAFFIC

def test_power_up_with_arbitrary_memory():
    fill = random_fill(1)
    engine = configure(mie.Engine(fill=fill))
    generator = random.Random(2)
    addresses = [data_address(generator.randrange(4), generator.randrange(1 << 26)) for _ in range(40)]

    for address in addresses:
        assert read_ok(engine, address) == fill(address)[0]

    tree_start = TREE_BASE << 23
    assert all(tree_start + (1 << 23) <= address or address < tree_start for _, address in engine.downstream)

    written = {}
    for address in addresses[:20]:
        written[address] = generator.randbytes(64)
        write_ok(engine, address, written[address])
    for address in addresses:
        assert read_ok(engine, address) == written.get(address, fill(address)[0])
    assert engine.events == []


def test_read_after_write_keeps_the_latest_data():
    engine = configure(mie.Engine(fill=random_fill(3)))
    generator = random.Random(4)
    addresses = [data_address(s, index) for s in range(4) for index in (0, 1, 63, 64, 4095)]
    latest = {}
    for _ in range(200):
        address = generator.choice(addresses)
        if generator.random() < 0.5:
            latest[address] = generator.randbytes(64)
            write_ok(engine, address, latest[address])
        elif address in latest:
            assert read_ok(engine, address) == latest[address]
    assert engine.events == []


def test_write_signs_with_the_new_counter():
    engine = configure(mie.Engine())
    address = data_address(2, 70)
    for count in range(1, 4):
        data = bytes([count]) * 64
        write_ok(engine, address, data)
        assert engine.memory[address] == (data, line_mac(KEY, data, count, address, 0))


def test_lines_outside_the_range_are_not_checked():
    engine = mie.Engine(fill=random_fill(5))
    inside = data_address(1, 10)
    data = bytes(range(64))

    # No key yet
    write_ok(engine, inside, data)
    assert engine.memory[inside] == (data, 0)

    configure(engine, size=400)
    last = (REGION << 28) + 399
    beyond = (REGION << 28) + 400
    below = (REGION << 28) - 1
    for address in (beyond, below):
        write_ok(engine, address, data)
        assert engine.memory[address] == (data, 0)
        flip(engine.memory, address)
        read_ok(engine, address)

    write_ok(engine, last, data)
    assert engine.memory[last][1] == line_mac(KEY, data, 1, last, 0)
    assert engine.events == []


# TAMPERING

def test_tampered_data_is_poisoned():
    engine = configure(mie.Engine())
    address = data_address(3, 1000)
    data = bytes(64)
    write_ok(engine, address, data)
    flip(engine.memory, address, 300)

    responses = engine.read(5, address)
    assert responses[0] == Response(mie.READ_DATA, 5, mie.OK, engine.memory[address][0])
    assert responses[1] == Response(mie.READ_STATUS, 5, mie.POISON)
    assert engine.events == [Event(mie.MAC_FAIL, address)]

    # A wrong MAC alone is caught as well
    other = data_address(3, 1001)
    write_ok(engine, other, data)
    stored, mac = engine.memory[other]
    engine.memory[other] = (stored, mac ^ (1 << 27))
    assert engine.read(6, other)[1].status == mie.POISON
    assert engine.events[-1] == Event(mie.MAC_FAIL, other)


def test_evicted_leaf_line_format_and_tamper():
    engine = configure(mie.Engine(fill=random_fill(6), leaf_capacity=1))
    first = data_address(0, 5)
    second = data_address(0, 5 + 64)
    leaf_address, leaf_slot = path(first)["leaf"]
    data = bytes([0xA5]) * 64

    write_ok(engine, first, data)
    write_ok(engine, second, data)
    expected = encode_line(0, [1 if k == leaf_slot else 0 for k in range(64)])
    assert engine.memory[leaf_address] == (expected, line_mac(KEY, expected, 1, leaf_address, 1))

    assert read_ok(engine, first) == data
    read_ok(engine, second)
    flip(engine.memory, leaf_address, 64 + 7 * leaf_slot)

    responses = engine.read(11, first)
    assert responses[0].data == data
    assert responses[1] == Response(mie.READ_STATUS, 11, mie.POISON)
    assert engine.events == [Event(mie.TREE_FAIL, leaf_address)]

    assert engine.write(12, first, bytes(64)) == [Response(mie.WRITE_DONE, 12, mie.ERROR)]
    assert engine.memory[first][0] == data
    assert engine.events[-1] == Event(mie.TREE_FAIL, leaf_address)


# REBASE AND RE-SIGN

def test_rebase_changes_no_counter():
    engine = configure(mie.Engine(fill=random_fill(7)))
    group = [data_address(1, index) for index in range(64 * 3, 64 * 4)]
    hot = group[17]
    for address in group:
        write_ok(engine, address, address.to_bytes(64, "little"))

    # The hot delta reaches 127 and the next write rebases by one
    for count in range(127):
        write_ok(engine, hot, count.to_bytes(64, "little"))
    assert engine.events == []
    assert engine.memory[hot][1] == line_mac(KEY, engine.memory[hot][0], 128, hot, 0)
    for address in group:
        read_ok(engine, address)

    write_ok(engine, hot, bytes(64))
    assert engine.events == [Event(mie.REBASE_FAIL, hot)]


def test_hot_line_with_idle_siblings():
    fill = random_fill(8)
    engine = configure(mie.Engine(fill=fill))
    group = [data_address(2, index) for index in range(64 * 9, 64 * 10)]
    hot = group[40]
    for count in range(300):
        write_ok(engine, hot, count.to_bytes(64, "little"))

    assert engine.events == [Event(mie.REBASE_FAIL, hot)] * 2
    assert read_ok(engine, hot) == (299).to_bytes(64, "little")
    for address in group:
        if address != hot:
            assert read_ok(engine, address) == fill(address)[0]
            assert engine.memory[address][1] == line_mac(KEY, fill(address)[0], 256, address, 0)
    assert len(engine.events) == 2


def test_tampered_line_stays_poisoned_after_resign():
    engine = configure(mie.Engine(fill=random_fill(9)))
    group = [data_address(0, index) for index in range(64)]
    hot = group[0]
    tampered = group[5]
    write_ok(engine, tampered, bytes(64))
    write_ok(engine, group[6], bytes(64))
    flip(engine.memory, tampered, 9)

    for count in range(128):
        write_ok(engine, hot, count.to_bytes(64, "little"))
    assert engine.events == [Event(mie.REBASE_FAIL, hot), Event(mie.MAC_FAIL, tampered)]
    assert engine.memory[tampered][1] == line_mac(KEY, bytes(64), 1, tampered, 0)

    assert engine.read(1, tampered)[1].status == mie.POISON
    assert engine.events[-1] == Event(mie.MAC_FAIL, tampered)
    for address in group:
        if address != tampered:
            read_ok(engine, address)
    assert len(engine.events) == 3


def test_resign_skips_lines_beyond_the_range():
    engine = configure(mie.Engine(), size=40)
    hot = data_address(0, 0)
    for count in range(128):
        write_ok(engine, hot, bytes(64))
    assert engine.events == [Event(mie.REBASE_FAIL, hot)]
    touched = {address for _, address in engine.downstream}
    assert {data_address(0, index) for index in range(10)} <= touched
    assert not touched & {data_address(0, index) for index in range(10, 64)}


def test_upper_tree_overflow_resigns_leaf_lines():
    fill = random_fill(10)
    engine = configure(mie.Engine(fill=fill, leaf_capacity=1))
    idle = data_address(1, 64 * 7)
    latest = {}

    # Two leaf lines of one L1 line take turns in a one-line cache, so each write evicts the other
    for count in range(129):
        for group in (0, 1):
            address = data_address(1, 64 * group + count % 64)
            latest[address] = count.to_bytes(64, "little")
            write_ok(engine, address, latest[address])

    leaf_address = path(data_address(1, 0))["leaf"][0]
    assert engine.events == [Event(mie.REBASE_FAIL, leaf_address)]
    for address, data in latest.items():
        assert read_ok(engine, address) == data
    assert read_ok(engine, idle) == fill(idle)[0]
    assert len(engine.events) == 1


# UPPER TREE AND ROOTS

def build_path(address, data, root, seed):
    generator = random.Random(seed)
    lines = path(address)
    memory = {}
    counter = root
    for level, flags in (("L3", 4), ("L2", 3), ("L1", 2), ("leaf", 1)):
        line_address, slot = lines[level]
        deltas = [generator.randrange(100) for _ in range(64)]
        content = encode_line(generator.getrandbits(48) + 1, deltas)
        memory[line_address] = (content, line_mac(KEY, content, counter, line_address, flags))
        counter = int.from_bytes(content[:8], "little") + deltas[slot]
    memory[address] = (data, line_mac(KEY, data, counter, address, 0))
    roots = [0] * 16
    roots[lines["root"]] = root
    return memory, roots, counter


WALK_ADDRESS = data_address(3, (2 << 24) | (5 << 18) | (17 << 12) | (33 << 6) | 9)


def test_walk_through_the_upper_tree():
    data = bytes(range(64, 128))
    memory, roots, counter = build_path(WALK_ADDRESS, data, 1000, 11)
    engine = configure(mie.Engine(memory=memory), roots=roots)
    assert read_ok(engine, WALK_ADDRESS) == data

    lines = path(WALK_ADDRESS)
    tree_reads = [address for write, address in engine.downstream if not write and address != WALK_ADDRESS]
    assert tree_reads == [lines[level][0] for level in ("L3", "L2", "L1", "leaf")]

    write_ok(engine, WALK_ADDRESS, bytes(64))
    assert engine.memory[WALK_ADDRESS][1] == line_mac(KEY, bytes(64), counter + 1, WALK_ADDRESS, 0)
    assert engine.events == []


def test_tampered_tree_lines_fail_once():
    data = bytes(64)
    memory, roots, _ = build_path(WALK_ADDRESS, data, 77, 12)
    lines = path(WALK_ADDRESS)
    for level in ("L3", "L2", "L1", "leaf"):
        changed = dict(memory)
        flip(changed, lines[level][0], 3)
        engine = configure(mie.Engine(memory=changed), roots=roots)
        responses = engine.read(1, WALK_ADDRESS)
        assert responses[0].data == data
        assert responses[1].status == mie.POISON
        assert engine.events == [Event(mie.TREE_FAIL, lines[level][0])]
        assert engine.write(2, WALK_ADDRESS, bytes([1]) * 64)[0].status == mie.ERROR
        assert engine.memory[WALK_ADDRESS][0] == data

    wrong = list(roots)
    wrong[lines["root"]] += 1
    engine = configure(mie.Engine(memory=dict(memory)), roots=wrong)
    assert engine.read(1, WALK_ADDRESS)[1].status == mie.POISON
    assert engine.events == [Event(mie.TREE_FAIL, lines["L3"][0])]


def test_evictions_reach_the_roots():
    fill = random_fill(13)
    engine = configure(mie.Engine(fill=fill, leaf_capacity=1, node_capacity=8))
    generator = random.Random(14)
    addresses = [data_address(generator.randrange(4), generator.randrange(1 << 26)) for _ in range(32)]
    latest = {}
    for _ in range(3):
        for address in addresses:
            latest[address] = generator.randbytes(64)
            write_ok(engine, address, latest[address])
    for address in addresses:
        assert read_ok(engine, address) == latest[address]
    assert engine.events == []
    assert any(engine.roots)

    level_start = {"L1": 1 << 22, "L2": (1 << 22) + (1 << 16), "L3": (1 << 22) + (1 << 16) + (1 << 10)}
    written = {address - (TREE_BASE << 23) for write, address in engine.downstream if write}
    for start in level_start.values():
        assert any(start <= offset < start + (1 << 16) for offset in written)

    # An L3 line in memory is always signed with its root, since the root rises only when it is written
    for number, root in enumerate(engine.roots):
        if root:
            address = (TREE_BASE << 23) + level_start["L3"] + (number % 4) * 4 + number // 4
            content, mac = engine.memory[address]
            assert mac == line_mac(KEY, content, root, address, 4)


# CONFIGURATION

def test_config_registers():
    engine = configure(mie.Engine())
    for register in range(4, 16):
        assert engine.config(3, register, bytes(64)) == [Response(mie.CONFIG_DONE, 3, mie.ERROR)]
    assert engine.request(mie.RESERVED, 4, 0) == [Response(mie.CONFIG_DONE, 4, mie.ERROR)]
    assert engine.region == REGION and engine.tree_base == TREE_BASE and engine.key == KEY

    roots = list(range(100, 116))
    configure(engine, roots=roots)
    assert engine.roots == roots


def test_roots_keep_and_key_drops_the_caches():
    engine = configure(mie.Engine(fill=random_fill(15)))
    address = data_address(0, 12)
    data = bytes([3]) * 64
    write_ok(engine, address, data)

    assert engine.config(2, mie.ROOTS_LO, roots_data([1] * 8))[0].status == mie.OK
    assert engine.config(3, mie.ROOTS_HI, roots_data([1] * 8))[0].status == mie.OK
    assert read_ok(engine, address) == data

    downstream = len(engine.downstream)
    assert engine.config(4, mie.KEY, KEY + bytes(32))[0].status == mie.OK
    assert engine.downstream[downstream:] == []
    assert engine.read(1, address)[1].status == mie.POISON
    assert engine.events == [Event(mie.TREE_FAIL, path(address)["L3"][0])]


def test_reset_clears_key_range_and_roots():
    engine = configure(mie.Engine(), roots=[5] * 16)
    engine.reset()
    address = data_address(0, 1)
    write_ok(engine, address, bytes(64))
    assert engine.memory[address] == (bytes(64), 0)
    assert engine.roots == [0] * 16
