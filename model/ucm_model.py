# =============================================================================
# ucm_model.py: reference model of the matcher slice
# =============================================================================

from collections import deque
from typing import NamedTuple

# =============================================================================
# Sizes and formats
# =============================================================================

KEY_BYTES       = 128
BEAT_BYTES      = 32
NODE_COUNT      = 8192
RESULT_ENTRIES  = 256
POINTER_LIMIT   = 1 << 20
NODES_PER_WORD  = 4

TARGET_NODE     = 0
TARGET_START    = 1
TARGET_RESULT   = 2

START_VALID     = 1 << 31
START_OFF_CHIP  = 1 << 30


class ModelError(Exception):
    pass


class Node(NamedTuple):
    child_map:    int
    match_map:    int
    child_base:   int
    off_chip:     int
    result_base:  int
    pointer_high: int


class Write(NamedTuple):
    target: int
    bank:   int
    row:    int
    data:   int


class Walk(NamedTuple):
    steps:        int
    result_index: int | None
    continued:    bool
    depth:        int
    pointer:      int


class Beat(NamedTuple):
    last: int
    keep: int
    user: int
    data: int


# =============================================================================
# Key
# =============================================================================

def fold_case(byte):
    if 0x41 <= byte <= 0x5A:
        return byte + 0x20
    return byte


def build_key(request):
    """Return the key of a request and whether it was cut to 128 bytes."""
    slash = request.find(b"/")
    if slash < 0:
        hostname = request
        path = b""
    else:
        hostname = request[:slash]
        path = request[slash:]

    if not path:
        path = b"/"

    reversed_host = bytes(fold_case(byte) for byte in reversed(hostname))
    key = reversed_host + path
    return key[:KEY_BYTES], len(key) > KEY_BYTES


def key_nibbles(key):
    nibbles = []
    for byte in key:
        nibbles.append(byte >> 4)
        nibbles.append(byte & 0xF)
    return nibbles


# =============================================================================
# Node, table entries and bank words
# =============================================================================

def popcount_below(bitmap, nibble):
    return (bitmap & ((1 << nibble) - 1)).bit_count()


def pack_node(node):
    return (node.child_map
            | node.match_map << 16
            | node.child_base << 32
            | node.off_chip << 47
            | node.result_base << 48
            | node.pointer_high << 56)


def unpack_node(value):
    return Node(child_map=value & 0xFFFF,
                match_map=(value >> 16) & 0xFFFF,
                child_base=(value >> 32) & 0x7FFF,
                off_chip=(value >> 47) & 1,
                result_base=(value >> 48) & 0xFF,
                pointer_high=(value >> 56) & 0x1F)


def node_place(index):
    """Return the bank, row and slot of a 13-bit node index."""
    return index & 7, index >> 5, (index >> 3) & 3


def start_entry(valid, off_chip, pointer):
    return (START_VALID if valid else 0) | (START_OFF_CHIP if off_chip else 0) | pointer


def result_entry(category, action):
    return category | action << 12


# =============================================================================
# Image
# =============================================================================

class Image:
    """Contents of the node banks and tables as the writes leave them."""

    def __init__(self):
        self.words = {}
        self.start = {}
        self.results = {}

    def apply(self, write):
        if write.target == TARGET_NODE:
            self.words[(write.bank, write.row)] = write.data
        elif write.target == TARGET_START:
            self.start[write.row] = write.data & 0xFFFFFFFF
        elif write.target == TARGET_RESULT:
            self.results[write.row] = write.data & 0xFFFFFFFF
        else:
            raise ModelError(f"write to reserved target {write.target}")

    def apply_all(self, writes):
        for write in writes:
            self.apply(write)

    def node(self, index):
        bank, row, slot = node_place(index)
        if (bank, row) not in self.words:
            raise ModelError(f"node {index} read from bank {bank} row {row}, never written")
        return unpack_node((self.words[(bank, row)] >> (64 * slot)) & ((1 << 64) - 1))

    def start_entry(self, byte):
        if byte not in self.start:
            raise ModelError(f"start-node entry {byte:#04x} read, never written")
        return self.start[byte]

    def result_entry(self, index):
        if index not in self.results:
            raise ModelError(f"result entry {index} read, never written")
        return self.results[index]


# =============================================================================
# Walk
# =============================================================================

def walk(image, key):
    entry = image.start_entry(key[0])
    if not entry & START_VALID:
        return Walk(steps=0, result_index=None, continued=False, depth=0, pointer=0)
    if entry & START_OFF_CHIP:
        return Walk(steps=0, result_index=None, continued=True, depth=2,
                    pointer=entry & (POINTER_LIMIT - 1))

    nibbles = key_nibbles(key)
    last = len(nibbles) - 1
    index = entry & (NODE_COUNT - 1)
    position = 2
    steps = 0
    deepest = None

    while position <= last:
        node = image.node(index)
        nibble = nibbles[position]
        steps += 1

        # Match, end of key, missing child
        if node.match_map >> nibble & 1:
            deepest = (node.result_base + popcount_below(node.match_map, nibble)) % RESULT_ENTRIES
        if position == last:
            break
        if not node.child_map >> nibble & 1:
            break

        # Child off chip or on chip
        offset = popcount_below(node.child_map, nibble)
        if node.off_chip:
            pointer = (node.pointer_high << 15 | node.child_base) + offset
            return Walk(steps=steps, result_index=deepest, continued=True,
                        depth=position + 1, pointer=pointer % POINTER_LIMIT)
        index = (node.child_base + offset) % NODE_COUNT
        position += 1

    return Walk(steps=steps, result_index=deepest, continued=False, depth=0, pointer=0)


# =============================================================================
# Result
# =============================================================================

def result_beat(image, flow, walk_result, truncated):
    category = 0
    action = 0
    matched = walk_result.result_index is not None
    if matched:
        entry = image.result_entry(walk_result.result_index)
        category = entry & 0xFFF
        action = (entry >> 12) & 0xF

    return (flow
            | int(matched) << 16
            | int(walk_result.continued) << 17
            | int(truncated) << 18
            | category << 20
            | action << 32
            | walk_result.depth << 36
            | walk_result.pointer << 44)


def expected_result(image, flow, request):
    """Return the step count and the result beat of one request."""
    key, truncated = build_key(request)
    walk_result = walk(image, key)
    return walk_result.steps, result_beat(image, flow, walk_result, truncated)


# =============================================================================
# Request beats
# =============================================================================

def request_beats(request, flow, later_user=None, filler=None):
    """Split a request into stream beats.

    Later beats carry later_user in tuser when it is given, since the flow ID
    is read on the first beat only. Bytes outside tkeep take values from
    filler, a function of the byte's position, else 0.
    """
    if not request:
        raise ModelError("a request has at least one byte")

    beats = []
    for start in range(0, len(request), BEAT_BYTES):
        chunk = request[start:start + BEAT_BYTES]
        data = int.from_bytes(chunk, "little")
        if filler is not None:
            for position in range(len(chunk), BEAT_BYTES):
                data |= filler(start + position) << (8 * position)

        last = start + BEAT_BYTES >= len(request)
        user = flow if start == 0 or later_user is None else later_user
        beats.append(Beat(last=int(last), keep=(1 << len(chunk)) - 1, user=user, data=data))
    return beats


# =============================================================================
# Flow order
# =============================================================================

def flow_queues(expected):
    """Group expected result beats, given in request order, by flow ID."""
    queues = {}
    for beat in expected:
        queues.setdefault(beat & 0xFFFF, deque()).append(beat)
    return queues


def order_problems(expected, observed):
    """List where observed result beats break the order within a flow."""
    queues = flow_queues(expected)
    problems = []
    for position, beat in enumerate(observed):
        queue = queues.get(beat & 0xFFFF)
        if not queue:
            problems.append(f"beat {position} {beat:016x}: no result expected for its flow")
        elif queue[0] != beat:
            problems.append(f"beat {position} {beat:016x}: expected {queue[0]:016x}")
        else:
            queue.popleft()

    for flow, queue in queues.items():
        if queue:
            problems.append(f"flow {flow:04x}: {len(queue)} results missing")
    return problems
