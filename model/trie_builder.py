# =============================================================================
# trie_builder.py: trie images and updates from rule lists
# =============================================================================

from itertools import chain
from typing import NamedTuple

from ucm_model import (NODE_COUNT, POINTER_LIMIT, RESULT_ENTRIES, TARGET_NODE,
                       TARGET_RESULT, TARGET_START, ModelError, Node, Write,
                       key_nibbles, node_place, pack_node, result_entry,
                       start_entry)


class Rule(NamedTuple):
    prefix:   bytes
    category: int
    action:   int


class OffChip(NamedTuple):
    """Walks along prefix leave the chip after depth nibbles.

    The first node below that point lies at DRAM index pointer. A depth of 2
    puts the whole subtree of the first byte off chip through its start-node
    entry.
    """
    prefix:  bytes
    depth:   int
    pointer: int


class TrieNode:
    def __init__(self):
        self.children = {}
        self.matches = {}
        self.pointer = None
        self.dram_children = set()


# =============================================================================
# Tree from rules
# =============================================================================

def build_tree(rules, off_chip=()):
    """Return the on-chip nodes by nibble path and the off-chip start entries."""
    nodes = {}
    off_chip_starts = {}

    def node_at(path):
        if path not in nodes:
            nodes[path] = TrieNode()
            if len(path) > 2:
                nodes[path[:-1]].children[path[-1]] = nodes[path]
        return nodes[path]

    # Off-chip points
    for point in off_chip:
        nibbles = tuple(key_nibbles(point.prefix))
        if not 2 <= point.depth <= len(nibbles) or not 0 <= point.pointer < POINTER_LIMIT:
            raise ModelError(f"off-chip point {point} is out of range")
        if point.depth == 2:
            off_chip_starts[point.prefix[0]] = point.pointer
            continue
        for length in range(2, point.depth):
            node_at(nibbles[:length])
        node_at(nibbles[:point.depth - 1]).pointer = point.pointer

    # Rules
    for rule in rules:
        nibbles = tuple(key_nibbles(rule.prefix))
        if len(nibbles) < 4:
            raise ModelError(f"rule {rule.prefix!r} is shorter than two bytes")
        if nibbles[0] << 4 | nibbles[1] in off_chip_starts:
            continue

        for position in range(2, len(nibbles)):
            node = node_at(nibbles[:position])
            nibble = nibbles[position]
            if position == len(nibbles) - 1:
                if nibble in node.matches:
                    raise ModelError(f"rule {rule.prefix!r} is given twice")
                node.matches[nibble] = result_entry(rule.category, rule.action)
            elif node.pointer is not None:
                node.dram_children.add(nibble)
                break

    return nodes, off_chip_starts


def subtree_order(nodes, top):
    """Paths below top, breadth first, children in nibble order."""
    order = []
    level = [top]
    while level:
        following = []
        for path in level:
            for nibble in sorted(nodes[path].children):
                following.append(path + (nibble,))
        order.extend(following)
        level = following
    return order


# =============================================================================
# Image
# =============================================================================

class TrieImage:
    """Node, start-node and result-table contents with their allocation.

    An image is built once from a rule list and then changed only by
    copy-on-write updates, which place a new subtree in free nodes and commit
    it with one word write.
    """

    def __init__(self, first_node=0, first_result=0):
        self.words = {}
        self.start = [0] * 256
        self.results = {}
        self.tree = {}
        self.off_chip_starts = {}
        self.index = {}
        self.result_base = {}
        self.node_cursor = first_node % NODE_COUNT
        self.result_cursor = first_result % RESULT_ENTRIES

    # -------------------------------------------------------------------------
    # Contents
    # -------------------------------------------------------------------------

    def node_value(self, path):
        node = self.tree[path]
        matches = [node.matches[nibble] for nibble in sorted(node.matches)]
        match_map = sum(1 << nibble for nibble in node.matches)
        result_base = self.result_base.get(path, 0) if matches else 0

        if node.pointer is not None:
            child_map = sum(1 << nibble for nibble in node.dram_children)
            return pack_node(Node(child_map=child_map, match_map=match_map,
                                  child_base=node.pointer & 0x7FFF, off_chip=1,
                                  result_base=result_base, pointer_high=node.pointer >> 15))

        child_map = sum(1 << nibble for nibble in node.children)
        child_base = 0
        if node.children:
            child_base = self.index[path + (min(node.children),)]
        return pack_node(Node(child_map=child_map, match_map=match_map,
                              child_base=child_base, off_chip=0,
                              result_base=result_base, pointer_high=0))

    def set_node(self, index, value):
        bank, row, slot = node_place(index)
        word = self.words.get((bank, row), 0)
        word &= ~(((1 << 64) - 1) << (64 * slot))
        self.words[(bank, row)] = word | value << (64 * slot)

    def node_write(self, index):
        bank, row, _ = node_place(index)
        return Write(TARGET_NODE, bank, row, self.words[(bank, row)])

    def start_value(self, byte):
        if byte in self.off_chip_starts:
            return start_entry(True, True, self.off_chip_starts[byte])
        if (byte >> 4, byte & 0xF) in self.tree:
            return start_entry(True, False, self.index[(byte >> 4, byte & 0xF)])
        return start_entry(False, False, 0)

    def live_nodes(self):
        return set(self.index.values())

    def live_results(self):
        live = set()
        for path, base in self.result_base.items():
            for offset in range(len(self.tree[path].matches)):
                live.add((base + offset) % RESULT_ENTRIES)
        return live

    # -------------------------------------------------------------------------
    # Allocation
    # -------------------------------------------------------------------------

    def take_nodes(self, count, free, preferred):
        scan = ((self.node_cursor + k) % NODE_COUNT for k in range(NODE_COUNT))
        for first in chain(preferred, scan):
            run = [(first + k) % NODE_COUNT for k in range(count)]
            if all(index in free for index in run):
                free.difference_update(run)
                if first not in preferred:
                    self.node_cursor = (first + count) % NODE_COUNT
                return run
        raise ModelError(f"no free run of {count} nodes")

    def take_results(self, values, free, preferred, shared):
        """Place a node's result entries, sharing a run already placed when one matches."""
        count = len(values)
        for first in shared:
            if all(self.results.get((first + k) % RESULT_ENTRIES) == values[k]
                   and (first + k) % RESULT_ENTRIES in shared for k in range(count)):
                return first, []

        scan = ((self.result_cursor + k) % RESULT_ENTRIES for k in range(RESULT_ENTRIES))
        for first in chain(preferred, scan):
            run = [(first + k) % RESULT_ENTRIES for k in range(count)]
            if all(index in free for index in run):
                free.difference_update(run)
                if first not in preferred:
                    self.result_cursor = (first + count) % RESULT_ENTRIES
                for offset, index in enumerate(run):
                    self.results[index] = values[offset]
                    shared.append(index)
                return first, run
        raise ModelError(f"no free run of {count} result entries")

    def place_nodes(self, starts, parents, free, preferred):
        """Give each start node one node and the children of each parent one contiguous run."""
        for path in starts:
            self.index[path] = self.take_nodes(1, free, preferred)[0]
        for path in parents:
            node = self.tree[path]
            if node.pointer is None and node.children:
                child_paths = [path + (nibble,) for nibble in sorted(node.children)]
                run = self.take_nodes(len(child_paths), free, preferred)
                for child, index in zip(child_paths, run):
                    self.index[child] = index

    def place_results(self, paths, free, preferred):
        """Give each node with matches a run of result entries; return the entries written."""
        written = []
        shared = []
        for path in paths:
            matches = self.tree[path].matches
            if matches:
                values = [matches[nibble] for nibble in sorted(matches)]
                base, run = self.take_results(values, free, preferred, shared)
                self.result_base[path] = base
                written.extend(run)
        return written

    # -------------------------------------------------------------------------
    # Building and updating
    # -------------------------------------------------------------------------

    def build(self, rules, off_chip=()):
        """Place a whole trie and return every write that loads it."""
        self.tree, self.off_chip_starts = build_tree(rules, off_chip)
        starts = sorted(path for path in self.tree if len(path) == 2)
        parents = []
        for path in starts:
            parents.append(path)
            parents.extend(subtree_order(self.tree, path))

        self.place_nodes(starts, parents, set(range(NODE_COUNT)), [])
        result_indices = self.place_results(parents, set(range(RESULT_ENTRIES)), [])
        for path in parents:
            self.set_node(self.index[path], self.node_value(path))
        self.start = [self.start_value(byte) for byte in range(256)]

        writes = [Write(TARGET_RESULT, 0, index, self.results[index]) for index in sorted(result_indices)]
        for bank, row in sorted(self.words, key=lambda place: (place[1], place[0])):
            writes.append(Write(TARGET_NODE, bank, row, self.words[(bank, row)]))
        for byte in range(256):
            writes.append(Write(TARGET_START, 0, byte, self.start[byte]))
        return writes

    def update(self, rules, commit, off_chip=(), preferred_nodes=(), preferred_results=()):
        """Replace the subtree below the node at nibble path commit.

        The new subtree and its result entries go to free space, preferring
        the given indices, and the commit node is rewritten last, so a walk
        sees either the whole old or the whole new subtree. Returns the
        writes in order, and the nodes and result entries that were freed.
        """
        commit = tuple(commit)
        old_tree = self.tree
        old_index = self.index
        old_result_base = self.result_base
        old_nodes = self.live_nodes()
        old_results = self.live_results()
        old_values = {path: self.node_value(path) for path in old_tree}

        new_tree, new_starts = build_tree(rules, off_chip)
        if new_starts != self.off_chip_starts:
            raise ModelError("an update may not change the off-chip start entries")
        if commit not in old_tree or commit not in new_tree:
            raise ModelError(f"commit node {commit} is not in both tries")

        def inside(path):
            return len(path) > len(commit) and path[:len(commit)] == commit

        # Nodes outside the subtree keep their place
        self.tree = new_tree
        self.index = {}
        self.result_base = {}
        for path in new_tree:
            if inside(path):
                continue
            if path not in old_tree:
                raise ModelError(f"node {path} is new outside the committed subtree")
            self.index[path] = old_index[path]
            if path in old_result_base:
                self.result_base[path] = old_result_base[path]

        # New subtree and result entries in free space
        new_paths = subtree_order(new_tree, commit)
        result_paths = list(new_paths)
        if new_tree[commit].matches != old_tree[commit].matches:
            self.result_base.pop(commit, None)
            result_paths.insert(0, commit)

        free_nodes = set(range(NODE_COUNT)) - old_nodes
        free_results = set(range(RESULT_ENTRIES)) - old_results
        self.place_nodes([], [commit] + new_paths, free_nodes, list(preferred_nodes))
        result_indices = self.place_results(result_paths, free_results, list(preferred_results))

        for path in new_tree:
            if inside(path) or path == commit:
                continue
            if self.node_value(path) != old_values[path] or new_tree[path].matches != old_tree[path].matches:
                raise ModelError(f"node {path} changes outside the committed subtree")

        # New contents
        for path in new_paths + [commit]:
            self.set_node(self.index[path], self.node_value(path))

        # Result entries, new nodes deepest first, commit node last
        writes = [Write(TARGET_RESULT, 0, index, self.results[index]) for index in result_indices]
        commit_word = node_place(self.index[commit])[:2]
        emitted = {commit_word}
        for path in reversed(new_paths):
            place = node_place(self.index[path])[:2]
            if place not in emitted:
                emitted.add(place)
                writes.append(self.node_write(self.index[path]))
        writes.append(self.node_write(self.index[commit]))

        freed_nodes = sorted(old_nodes - self.live_nodes())
        freed_results = sorted(old_results - self.live_results())
        return writes, freed_nodes, freed_results
