from collections import OrderedDict
from typing import NamedTuple

COUNTER_MASK = (1 << 64) - 1
DELTA_BITS = 7
DELTA_MAX = (1 << DELTA_BITS) - 1
SLOTS = 64
LINE_BYTES = 64

# LEVELS, ALSO THE MAC FLAGS WORD
DATA = 0
LEAF = 1
L1 = 2
L2 = 3
L3 = 4

LEVEL_OFFSET = {
    LEAF: 0,
    L1: 1 << 22,
    L2: (1 << 22) + (1 << 16),
    L3: (1 << 22) + (1 << 16) + (1 << 10),
}


class Node(NamedTuple):
    level: int
    slice: int
    index: int


# GEOMETRY

def data_node(offset):
    return Node(DATA, offset & 3, offset >> 2)


def parent(node):
    if node.level == L3:
        return None
    return Node(node.level + 1, node.slice, node.index >> 6)


def child(node, slot):
    return Node(node.level - 1, node.slice, node.index * SLOTS + slot)


def slot(node):
    return node.index & (SLOTS - 1)


def root_number(node):
    return node.slice * 4 + node.index


def tree_address(tree_base, node):
    return (tree_base << 23) + LEVEL_OFFSET[node.level] + node.index * 4 + node.slice


def data_address(region, node):
    return (region << 28) + node.index * 4 + node.slice


# LINE FORMAT

class TreeLine:
    __slots__ = ("base", "deltas", "dirty", "pins")

    def __init__(self, base=0, deltas=None):
        self.base = base
        self.deltas = list(deltas) if deltas is not None else [0] * SLOTS
        self.dirty = False
        self.pins = 0

    @classmethod
    def from_bytes(cls, data):
        value = int.from_bytes(data, "little")
        deltas = [(value >> (64 + DELTA_BITS * k)) & DELTA_MAX for k in range(SLOTS)]
        return cls(value & COUNTER_MASK, deltas)

    def to_bytes(self):
        value = self.base
        for k, delta in enumerate(self.deltas):
            value |= delta << (64 + DELTA_BITS * k)
        return value.to_bytes(LINE_BYTES, "little")

    def counter(self, slot):
        return (self.base + self.deltas[slot]) & COUNTER_MASK

    def counters(self):
        return [self.counter(k) for k in range(SLOTS)]

    def rebase(self, amount):
        self.base = (self.base + amount) & COUNTER_MASK
        self.deltas = [delta - amount for delta in self.deltas]
        self.dirty = True

    def restart(self, base):
        self.base = base & COUNTER_MASK
        self.deltas = [0] * SLOTS
        self.dirty = True


# WRITE-BACK CACHE

class Cache:
    def __init__(self, capacity):
        if capacity < 1:
            raise ValueError("a cache holds at least one line")
        self.capacity = capacity
        self.lines = OrderedDict()  # least recently used first

    def __contains__(self, node):
        return node in self.lines

    def __len__(self):
        return len(self.lines)

    def lookup(self, node):
        line = self.lines.get(node)
        if line is not None:
            self.lines.move_to_end(node)
        return line

    def has_room(self):
        return len(self.lines) < self.capacity

    def insert(self, node, line):
        self.lines[node] = line

    def remove(self, node):
        del self.lines[node]

    def victim(self):
        for node, line in self.lines.items():
            if line.pins == 0:
                return node
        raise RuntimeError("every cached line is pinned by the walk, the cache is too small")

    def clear(self):
        self.lines.clear()
