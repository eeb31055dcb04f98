from dataclasses import dataclass
from typing import Optional

from . import tree
from .tree import COUNTER_MASK, DATA, DELTA_MAX, LINE_BYTES, Cache, TreeLine

# Requests run one at a time in arrival order, and nothing here models timing. The side band is
# kept as a plain list, so a dropped event and sb_lost cannot occur.

# OPCODES
READ = 0
WRITE = 1
CONFIG = 2
RESERVED = 3

# RESPONSE KINDS
READ_DATA = 0
READ_STATUS = 1
WRITE_DONE = 2
CONFIG_DONE = 3

# STATUS
OK = 0
POISON = 1
ERROR = 2

# EVENTS
MAC_FAIL = 1
TREE_FAIL = 2
REBASE_FAIL = 3

# CONFIG REGISTERS
KEY = 0
RANGE = 1
ROOTS_LO = 2
ROOTS_HI = 3

ADDRESS_MASK = (1 << 30) - 1
REGION_LINES = 1 << 28


@dataclass(frozen=True)
class Response:
    kind: int
    tag: int
    status: int
    data: Optional[bytes] = None


@dataclass(frozen=True)
class Event:
    kind: int
    address: int


def zero_fill(address):
    return bytes(LINE_BYTES), 0


def line_mac(key, data, counter, address, level):
    from . import blake3

    return blake3.line_mac(key, data, counter, address, level)


class Engine:
    def __init__(self, memory=None, fill=zero_fill, leaf_capacity=128, node_capacity=128):
        self.memory = {} if memory is None else memory  # line address -> (data, mac)
        self.fill = fill  # contents of a line that was never written
        self.downstream = []  # (write, address) in issue order
        self.events = []
        self.leaf_capacity = leaf_capacity
        self.node_capacity = node_capacity
        self.reset()

    def reset(self):
        self.key = bytes(32)
        self.key_loaded = False
        self.region = 0
        self.range_size = 0
        self.tree_base = 0
        self.roots = [0] * 16
        self.leaf_caches = [Cache(self.leaf_capacity) for _ in range(4)]
        self.node_cache = Cache(self.node_capacity)

    # REQUESTS

    def request(self, opcode, tag, address, data=None):
        address &= ADDRESS_MASK
        if opcode == READ:
            return self._read(tag, address)
        if opcode == WRITE:
            return self._write(tag, address, bytes(data))
        if opcode == CONFIG:
            return [Response(CONFIG_DONE, tag, self._config(address & 15, bytes(data)))]
        return [Response(CONFIG_DONE, tag, ERROR)]

    def read(self, tag, address):
        return self.request(READ, tag, address)

    def write(self, tag, address, data):
        return self.request(WRITE, tag, address, data)

    def config(self, tag, register, data):
        return self.request(CONFIG, tag, register, data)

    def _read(self, tag, address):
        data, mac = self._load(address)
        status = OK

        node = self._locate(address)
        if node is not None:
            leaf = self._ensure(tree.parent(node))
            if leaf is None:
                status = POISON
            else:
                counter = leaf.counter(tree.slot(node))
                if counter != 0 and mac != self._mac(data, counter, address, DATA):
                    self._report(MAC_FAIL, address)
                    status = POISON

        return [Response(READ_DATA, tag, OK, data), Response(READ_STATUS, tag, status)]

    def _write(self, tag, address, data):
        if len(data) != LINE_BYTES:
            raise ValueError("a write carries one 64-byte line")

        node = self._locate(address)
        if node is None:
            self._store(address, data, 0)
            return [Response(WRITE_DONE, tag, OK)]

        leaf_node = tree.parent(node)
        leaf = self._ensure(leaf_node)
        if leaf is None:
            return [Response(WRITE_DONE, tag, ERROR)]

        counter = self._advance(leaf_node, leaf, tree.slot(node), address)
        self._store(address, data, self._mac(data, counter, address, DATA))
        return [Response(WRITE_DONE, tag, OK)]

    # CONFIGURATION

    def _config(self, register, data):
        if len(data) != 2 * 32:
            raise ValueError("a config request carries two beats")
        beat0 = int.from_bytes(data[:32], "little")

        if register == KEY:
            self.key = data[:32]
            self.key_loaded = True
            self._invalidate()
        elif register == RANGE:
            self.region = beat0 & 3
            self.range_size = (beat0 >> 32) & ((1 << 29) - 1)
            self.tree_base = (beat0 >> 96) & 127
            self._invalidate()
        elif register in (ROOTS_LO, ROOTS_HI):
            first = 8 * (register - ROOTS_LO)
            for k in range(8):
                self.roots[first + k] = int.from_bytes(data[8 * k:8 * k + 8], "little")
        else:
            return ERROR
        return OK

    # Cached tree lines are dropped without write-back, dirty ones included.
    def _invalidate(self):
        for cache in self.leaf_caches:
            cache.clear()
        self.node_cache.clear()

    def _locate(self, address):
        if not self.key_loaded or self.range_size == 0:
            return None
        offset = address - self.region * REGION_LINES
        if offset < 0 or offset >= min(self.range_size, REGION_LINES):
            return None
        return tree.data_node(offset)

    def _address(self, node):
        if node.level == DATA:
            return tree.data_address(self.region, node)
        return tree.tree_address(self.tree_base, node)

    # DOWNSTREAM MEMORY

    def _load(self, address):
        self.downstream.append((False, address))
        if address not in self.memory:
            self.memory[address] = self.fill(address)
        return self.memory[address]

    def _store(self, address, data, mac):
        self.downstream.append((True, address))
        self.memory[address] = (bytes(data), mac)

    def _mac(self, data, counter, address, level):
        return line_mac(self.key, data, counter, address, level)

    def _report(self, kind, address):
        self.events.append(Event(kind, address))

    # COUNTER TREE

    def _cache(self, node):
        if node.level == tree.LEAF:
            return self.leaf_caches[node.slice]
        return self.node_cache

    # Returns the verified line of a tree node, or None when a line on its path failed its check.
    def _ensure(self, node):
        cache = self._cache(node)
        line = cache.lookup(node)
        if line is not None:
            return line

        parent_node = tree.parent(node)
        parent_line = None
        if parent_node is not None:
            parent_line = self._ensure(parent_node)
            if parent_line is None:
                return None
            parent_line.pins += 1

        try:
            # An eviction can bring the node itself in, when the victim is one of its children.
            while True:
                line = cache.lookup(node)
                if line is not None:
                    return line
                if cache.has_room():
                    break
                self._evict(cache, cache.victim())

            # Read the counter after the evictions, because one of them may have re-signed the group.
            if parent_line is None:
                counter = self.roots[tree.root_number(node)]
            else:
                counter = parent_line.counter(tree.slot(node))

            if counter == 0:
                line = TreeLine()
            else:
                address = self._address(node)
                data, mac = self._load(address)
                if mac != self._mac(data, counter, address, node.level):
                    self._report(TREE_FAIL, address)
                    return None
                line = TreeLine.from_bytes(data)

            cache.insert(node, line)
            return line
        finally:
            if parent_line is not None:
                parent_line.pins -= 1

    def _evict(self, cache, node):
        line = cache.lookup(node)
        if not line.dirty:
            cache.remove(node)
            return

        address = self._address(node)
        parent_node = tree.parent(node)
        line.pins += 1
        try:
            if parent_node is None:
                number = tree.root_number(node)
                self.roots[number] = (self.roots[number] + 1) & COUNTER_MASK
                counter = self.roots[number]
            else:
                parent_line = self._ensure(parent_node)
                counter = None
                if parent_line is not None:
                    counter = self._advance(parent_node, parent_line, tree.slot(node), address)
        finally:
            line.pins -= 1
        cache.remove(node)

        # A victim whose parent failed its check is dropped, since it cannot be signed.
        if counter is not None:
            data = line.to_bytes()
            self._store(address, data, self._mac(data, counter, address, node.level))

    # Raises one counter of a line and returns it. The event address is the data line for a leaf
    # line and the evicted child for an upper-tree line.
    def _advance(self, node, line, slot, address):
        if line.deltas[slot] == DELTA_MAX:
            smallest = min(line.deltas)
            if smallest > 0:
                line.rebase(smallest)
            else:
                self._report(REBASE_FAIL, address)
                self._resign(node, line)

        line.deltas[slot] += 1
        line.dirty = True
        return line.counter(slot)

    def _resign(self, node, line):
        old = line.counters()
        new = (max(old) + 1) & COUNTER_MASK
        for slot in range(tree.SLOTS):
            self._resign_child(tree.child(node, slot), old[slot], new)
        line.restart(new)

    def _resign_child(self, node, old, new):
        address = self._address(node)

        # Skip group members beyond the end of the range, because they are unprotected and keep a
        # MAC of zero.
        if node.level == DATA and self._locate(address) is None:
            return

        if node.level != DATA and old == 0:
            data = bytes(LINE_BYTES)
        else:
            data, mac = self._load(address)
            if old != 0 and mac != self._mac(data, old, address, node.level):
                self._report(MAC_FAIL if node.level == DATA else TREE_FAIL, address)
                return

        self._store(address, data, self._mac(data, new, address, node.level))
