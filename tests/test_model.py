# =============================================================================
# test_model.py: unit tests of the reference model
# =============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from trie_builder import OffChip, Rule, TrieImage
from ucm_model import (TARGET_NODE, TARGET_RESULT, TARGET_START, Image, Node,
                       Walk, Write, build_key, key_nibbles, order_problems,
                       pack_node, request_beats, result_beat, start_entry, walk)


def image_with_nodes(first_byte, start_node, nodes, results):
    """An image from nodes given by index, one start entry and result entries."""
    image = Image()
    for index, node in nodes.items():
        bank, row, slot = index & 7, index >> 5, (index >> 3) & 3
        word = image.words.get((bank, row), 0)
        image.words[(bank, row)] = word | pack_node(node) << (64 * slot)
    for byte in range(256):
        image.apply(Write(TARGET_START, 0, byte, 0))
    image.apply(Write(TARGET_START, 0, first_byte, start_entry(True, False, start_node)))
    for index, value in results.items():
        image.apply(Write(TARGET_RESULT, 0, index, value))
    return image


def leaf(match_map=0, result_base=0):
    return Node(child_map=0, match_map=match_map, child_base=0, off_chip=0,
                result_base=result_base, pointer_high=0)


# =============================================================================
# Key
# =============================================================================

class KeyTest(unittest.TestCase):

    def test_examples_of_the_specification(self):
        self.assertEqual(build_key(b"WWW.Example.com/Files"), (b"moc.elpmaxe.www/Files", False))
        self.assertEqual(build_key(b"example.com"), (b"moc.elpmaxe/", False))

    def test_fold_range(self):
        self.assertEqual(build_key(b"@AZ[`az{")[0], b"{za`[za@/")

    def test_empty_hostname_and_one_byte_key(self):
        self.assertEqual(build_key(b"/index.html"), (b"/index.html", False))
        self.assertEqual(build_key(b"/"), (b"/", False))

    def test_cut_at_128_bytes(self):
        host = bytes(range(0x61, 0x61 + 26)) * 6
        self.assertEqual(build_key(host[:127]), (bytes(reversed(host[:127])) + b"/", False))
        self.assertEqual(build_key(host[:128]), (bytes(reversed(host[:128])), True))
        self.assertEqual(build_key(host[:140] + b"/path"), (bytes(reversed(host[12:140])), True))
        self.assertEqual(build_key(b"a.b" + b"/" + b"p" * 124), (b"b.a/" + b"p" * 124, False))
        self.assertEqual(build_key(b"a.b" + b"/" + b"p" * 125), (b"b.a/" + b"p" * 124, True))

    def test_beats(self):
        beats = request_beats(b"x" * 70, 0x1234, later_user=0xEDCB)
        self.assertEqual([beat.last for beat in beats], [0, 0, 1])
        self.assertEqual([beat.keep for beat in beats], [0xFFFFFFFF, 0xFFFFFFFF, 0x3F])
        self.assertEqual([beat.user for beat in beats], [0x1234, 0xEDCB, 0xEDCB])


# =============================================================================
# Walk
# =============================================================================

class StepTest(unittest.TestCase):

    def test_hand_worked_step(self):
        # Key "ab" steps nibbles 6 and 2 of 'b' (0x62). At the start node,
        # child_map 0x8241 has only bit 0 below bit 6, so the child is
        # 8191 + 1, which wraps to node 0, and match_map 0x00D0 has only bit 4
        # below bit 6, so the match is result 255 + 1, which wraps to 0. At
        # node 0, match_map 0x0007 has bits 0 and 1 below bit 2, so the match
        # becomes result 10 + 2.
        start = Node(child_map=0x8241, match_map=0x00D0, child_base=8191, off_chip=0,
                     result_base=255, pointer_high=0)
        image = image_with_nodes(0x61, 100, {100: start, 0: leaf(0x0007, 10)},
                                 {0: 0x1111, 12: 0x2ABC})
        result = walk(image, b"ab")
        self.assertEqual((result.steps, result.result_index, result.continued), (2, 12, False))

        result = walk(image, b"a`")
        self.assertEqual((result.steps, result.result_index), (2, 10))

    def test_deepest_match_is_kept(self):
        start = Node(child_map=1 << 6, match_map=1 << 6, child_base=1, off_chip=0,
                     result_base=7, pointer_high=0)
        image = image_with_nodes(0x61, 0, {0: start, 1: leaf()}, {7: 0x1005})
        result = walk(image, b"ab")
        self.assertEqual((result.steps, result.result_index), (2, 7))

    def test_off_chip_pointer_above_32767(self):
        # Base 0xABCDE: pointer_high 0x15, child_base 0x3CDE. Nibble 6 of
        # 'b' has child bits 0, 2 and 5 below it, so the pointer is base + 3.
        node = Node(child_map=0x0065, match_map=0, child_base=0x3CDE, off_chip=1,
                    result_base=0, pointer_high=0x15)
        image = image_with_nodes(0x61, 40, {40: node}, {})
        result = walk(image, b"ab")
        self.assertEqual((result.steps, result.continued, result.depth, result.pointer),
                         (1, True, 3, 0xABCE1))

    def test_key_ending_at_the_off_chip_step(self):
        start = Node(child_map=0x0040, match_map=0, child_base=9, off_chip=0,
                     result_base=0, pointer_high=0)
        node = Node(child_map=0x0004, match_map=0x0004, child_base=0x7FFF, off_chip=1,
                    result_base=3, pointer_high=0x1F)
        image = image_with_nodes(0x61, 8, {8: start, 9: node}, {3: 0x1001})
        self.assertEqual(walk(image, b"ab"), Walk(steps=2, result_index=3, continued=False, depth=0, pointer=0))
        self.assertEqual(walk(image, b"abc"), Walk(steps=2, result_index=3, continued=True, depth=4,
                                                    pointer=0xFFFFF))

    def test_start_entries(self):
        image = image_with_nodes(0x61, 0, {0: leaf()}, {})
        image.apply(Write(TARGET_START, 0, 0x7A, start_entry(True, True, 0xFFFFF)))
        self.assertEqual(walk(image, b"zz/")[2:], (True, 2, 0xFFFFF))
        self.assertEqual(walk(image, b"qq/").steps, 0)
        self.assertEqual(walk(image, b"a").steps, 0)


# =============================================================================
# Result and order
# =============================================================================

class ResultTest(unittest.TestCase):

    def test_beat_fields(self):
        image = Image()
        image.apply(Write(TARGET_RESULT, 0, 5, 0xFFFF_9ABC))
        continued = Walk(steps=1, result_index=5, continued=True, depth=0xC8, pointer=0xFEDCB)
        beat = result_beat(image, 0xBEEF, continued, True)
        self.assertEqual(beat, 0xBEEF | 1 << 16 | 1 << 17 | 1 << 18 | 0xABC << 20 | 0x9 << 32
                         | 0xC8 << 36 | 0xFEDCB << 44)

        missed = Walk(steps=0, result_index=None, continued=False, depth=0, pointer=0)
        self.assertEqual(result_beat(image, 0x0042, missed, False), 0x0042)

    def test_order_within_flows(self):
        expected = [0x0001_0042, 0x0002_0042, 0x0003_0007]
        self.assertEqual(order_problems(expected, [0x0003_0007, 0x0001_0042, 0x0002_0042]), [])
        self.assertNotEqual(order_problems(expected, [0x0002_0042, 0x0001_0042, 0x0003_0007]), [])
        self.assertNotEqual(order_problems(expected, [0x0001_0042, 0x0003_0007]), [])


# =============================================================================
# Builder against a plain longest-prefix search
# =============================================================================

class BuilderTest(unittest.TestCase):

    def test_random_rules(self):
        source = random.Random(5)
        letters = b"abc./"
        prefixes = {bytes(source.choice(letters) for _ in range(source.randint(2, 9))) for _ in range(150)}
        rules = [Rule(prefix, number % 40 + 1, number % 16) for number, prefix in enumerate(sorted(prefixes))]
        image = Image()
        builder = TrieImage(first_node=8150, first_result=240)
        image.apply_all(builder.build(rules))

        for _ in range(500):
            key = bytes(source.choice(letters) for _ in range(source.randint(1, 12)))
            matches = [rule for rule in rules if key.startswith(rule.prefix)]
            nibbles = key_nibbles(key)
            rule_nibbles = [key_nibbles(rule.prefix) for rule in rules]
            steps = sum(1 for position in range(2, len(nibbles))
                        if any(len(other) > position and other[:position] == nibbles[:position]
                               for other in rule_nibbles))

            result = walk(image, key)
            self.assertEqual(result.steps, steps, key)
            if matches:
                deepest = max(matches, key=lambda rule: len(rule.prefix))
                self.assertEqual(image.results[result.result_index], deepest.category | deepest.action << 12, key)
            else:
                self.assertIsNone(result.result_index, key)

    def test_update_keeps_other_nodes(self):
        rules = [Rule(b"abc/", 1, 1), Rule(b"abd/", 2, 1), Rule(b"xy/", 3, 1)]
        builder = TrieImage()
        image = Image()
        image.apply_all(builder.build(rules))
        writes, freed_nodes, _ = builder.update([Rule(b"abc/", 4, 2), Rule(b"xy/", 3, 1)],
                                                key_nibbles(b"ab"))
        image.apply_all(writes)
        self.assertEqual(image.results[walk(image, b"abc/").result_index], 4 | 2 << 12)
        self.assertIsNone(walk(image, b"abd/").result_index)
        self.assertEqual(image.results[walk(image, b"xy/").result_index], 3 | 1 << 12)
        self.assertTrue(freed_nodes)
        self.assertEqual(writes[-1].target, TARGET_NODE)

    def test_off_chip_point(self):
        builder = TrieImage()
        image = Image()
        image.apply_all(builder.build([Rule(b"ab/", 1, 1), Rule(b"ab/x", 2, 1)],
                                      [OffChip(b"ab/", 6, 0x8123)]))
        self.assertEqual(walk(image, b"ab/x")[2:], (True, 6, 0x8123))
        self.assertFalse(walk(image, b"ab/").continued)


if __name__ == "__main__":
    unittest.main()
