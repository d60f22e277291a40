"""Hand-worked cases for the reference model"""

import unittest

from sbe_model import (ABORT_DELIMITER, COUNT_OVER, LINE_MISMATCH, Engine, Output, delimiter, endpoint,
                       header, line_output, table_from_function, table_words, xor_table)

UNION = table_from_function(lambda coverage: coverage != 0)
INTERSECTION_01 = table_from_function(lambda coverage: coverage & 3 == 3)
DIFFERENCE_01 = table_from_function(lambda coverage: coverage & 3 == 1)
INVERTED_0 = table_from_function(lambda coverage: not coverage & 1)


def layers(**spans):
    """Layer-lines from spans given as layer0=[(start, end), ...]"""
    result = [[] for _ in range(8)]
    for name, pairs in spans.items():
        layer = int(name[5:])
        for start, end in pairs:
            result[layer] += [endpoint(start, 1), endpoint(end, 0)]
    return result


class LineFunction(unittest.TestCase):

    def test_single_span(self):
        words = line_output(layers(layer0=[(10, 20)]), UNION, 3)
        self.assertEqual(words, [10, 20, 0x8003])

    def test_xor_of_overlap(self):
        lines = layers(layer0=[(10, 30)], layer1=[(20, 40)])
        self.assertEqual(line_output(lines, xor_table(), 0), [10, 20, 30, 40, 0x8000])

    def test_intersection_and_difference(self):
        lines = layers(layer0=[(10, 30)], layer1=[(20, 40)])
        self.assertEqual(line_output(lines, INTERSECTION_01, 0), [20, 30, 0x8000])
        self.assertEqual(line_output(lines, DIFFERENCE_01, 0), [10, 20, 0x8000])

    def test_empty_line_start_level(self):
        self.assertEqual(line_output(layers(), UNION, 5), [0x8005])
        self.assertEqual(line_output(layers(), INVERTED_0, 5), [0xA005])

    def test_inverted_span(self):
        words = line_output(layers(layer0=[(0, 32767)]), INVERTED_0, 1)
        self.assertEqual(words, [0, 32767, 0xA001])

    def test_abutting_spans_merge(self):
        lines = layers(layer0=[(10, 20)], layer2=[(20, 30)])
        self.assertEqual(line_output(lines, UNION, 0), [10, 30, 0x8000])

    def test_equal_x_within_layer(self):
        lines = layers(layer3=[(10, 20), (10, 15)])
        self.assertEqual(line_output(lines, UNION, 0), [10, 20, 0x8000])
        lines = [[] for _ in range(8)]
        lines[3] = [endpoint(7, 1), endpoint(7, 0)]
        self.assertEqual(line_output(lines, UNION, 0), [0x8000])

    def test_falling_before_rising(self):
        lines = [[] for _ in range(8)]
        lines[0] = [endpoint(5, 0), endpoint(9, 1), endpoint(12, 1)]
        self.assertEqual(line_output(lines, UNION, 0), [12, 0x8000])

    def test_zero_width_span_in_either_order(self):
        for order in ((1, 0), (0, 1)):
            lines = [[] for _ in range(8)]
            lines[0] = [endpoint(100, order[0]), endpoint(100, order[1])]
            lines[2] = [endpoint(100, 1), endpoint(200, 0)]
            self.assertEqual(line_output(lines, UNION, 0), [100, 200, 0x8000])
            self.assertEqual(line_output(lines, INVERTED_0, 0), [delimiter(1, 0)])

    def test_deepest_nesting(self):
        lines = [[] for _ in range(8)]
        lines[0] = [endpoint(x, 1) for x in range(10, 42)]
        lines[1] = [endpoint(x, 1) for x in range(16)] + [endpoint(x, 0) for x in range(50, 66)]
        self.assertEqual(line_output(lines, INTERSECTION_01, 0), [10, 65, 0x8000])

    def test_endpoint_order_is_free(self):
        lines = layers(layer0=[(10, 30), (5, 8)], layer4=[(1, 50)])
        shuffled = [list(reversed(layer_line)) for layer_line in lines]
        self.assertEqual(line_output(lines, xor_table(), 0),
                         line_output(shuffled, xor_table(), 0))


class Stream(unittest.TestCase):

    def send_line(self, engine, number, spans, counts=None):
        words = []
        for layer in range(8):
            endpoints = spans[layer]
            count = len(endpoints) if counts is None else counts[layer]
            words.append(header(layer, count, number))
            words += endpoints
        return engine.feed(words)

    def test_lines_complete_in_order(self):
        engine = Engine(48, UNION)
        first = self.send_line(engine, 0, layers(layer0=[(1, 2)]))
        second = self.send_line(engine, 1, layers())
        self.assertEqual(first, [[1, 2, 0x8000]])
        self.assertEqual(second, [[0x8001]])

    def test_layer_order_is_free(self):
        engine = Engine(48, UNION)
        self.assertEqual(engine.feed([header(7, 2, 0), endpoint(6, 0), endpoint(4, 1)]), [])
        for layer in range(6, 0, -1):
            self.assertEqual(engine.feed([header(layer, 0, 0)]), [])
        self.assertEqual(engine.feed([header(0, 0, 0)]), [[4, 6, 0x8000]])

    def test_count_over(self):
        engine = Engine(4, UNION)
        spans = layers(layer1=[(1, 2), (3, 4), (5, 6)], layer2=[(8, 9)])
        lines = self.send_line(engine, 0, spans)
        self.assertEqual(lines, [[8, 9, 0x8000]])
        self.assertEqual(engine.error, COUNT_OVER)
        self.assertEqual(engine.line_flags(0), COUNT_OVER)
        self.assertEqual(engine.words_in, 8 + 8)

    def test_line_mismatch_is_stored(self):
        engine = Engine(48, UNION)
        words = []
        for layer in range(8):
            words.append(header(layer, 2, 9 if layer == 5 else 0))
            words += [endpoint(10 * layer, 1), endpoint(10 * layer + 5, 0)]
        lines = engine.feed(words)
        self.assertEqual(engine.error, LINE_MISMATCH)
        self.assertEqual(lines[0][-1], 0x8000)
        self.assertEqual(len(lines[0]), 17)

    def test_layer_twice_is_next_line(self):
        engine = Engine(48, UNION)
        words = [header(0, 2, 0), endpoint(1, 1), endpoint(2, 0),
                 header(0, 2, 0), endpoint(3, 1), endpoint(4, 0)]
        words += [header(layer, 0, 0) for layer in range(1, 8)]
        words += [header(layer, 0, 1) for layer in range(1, 8)]
        lines = engine.feed(words)
        self.assertEqual(lines, [[1, 2, 0x8000], [3, 4, 0x8001]])
        self.assertEqual(engine.error, LINE_MISMATCH)

    def test_line_number_wraps(self):
        engine = Engine(48, UNION)
        for number in range(65):
            lines = self.send_line(engine, number, layers())
        self.assertEqual(lines, [[delimiter(0, 0)]])
        self.assertEqual(engine.error, 0)

    def test_restart_line(self):
        engine = Engine(48, UNION, first_line=62)
        lines = self.send_line(engine, 62, layers(layer0=[(1, 2)]))
        lines += self.send_line(engine, 63, layers())
        lines += self.send_line(engine, 0, layers())
        self.assertEqual(lines, [[1, 2, 0x803e], [0x803f], [0x8000]])
        self.assertEqual(engine.error, 0)
        self.send_line(engine, 7, layers())
        self.assertEqual(engine.error, LINE_MISMATCH)


class Resets(unittest.TestCase):

    def send_lines(self, output, first, last):
        for number in range(first, last + 1):
            output.send(number * 10 + 1)
            output.send(delimiter(0, number))

    def test_abort_after_power_up(self):
        output = Output()
        output.leave_reset()
        self.assertEqual(output.words, [ABORT_DELIMITER])
        self.assertEqual(ABORT_DELIMITER, 0xC000)
        self.assertEqual(output.restart_line, 0)

    def test_chip_reset_in_mid_line(self):
        output = Output()
        output.leave_reset()
        self.send_lines(output, 0, 39)
        for x in range(10):
            output.send(x)
        output.chip_reset()
        output.leave_reset()
        self.assertEqual(output.words[-11:], list(range(10)) + [ABORT_DELIMITER])
        self.assertEqual(output.restart_line, 0)

    def test_chip_reset_between_lines(self):
        output = Output()
        output.leave_reset()
        self.send_lines(output, 0, 3)
        output.chip_reset()
        output.leave_reset()
        self.assertEqual(output.words[-2:], [delimiter(0, 3), ABORT_DELIMITER])

    def test_link_reset_then_core_reset(self):
        output = Output()
        output.leave_reset()
        self.send_lines(output, 0, 6)
        output.send(5)
        output.soft_reset()
        output.leave_reset()
        self.assertEqual(output.restart_line, 7)
        output.soft_reset()
        output.leave_reset()
        self.assertEqual(output.restart_line, 7)
        self.assertEqual(output.words[-3:], [delimiter(0, 6), 5, ABORT_DELIMITER])

    def test_soft_reset_between_lines(self):
        output = Output()
        output.leave_reset()
        self.send_lines(output, 0, 63)
        output.soft_reset()
        output.leave_reset()
        self.assertEqual(output.words[-1], delimiter(0, 63))
        self.assertEqual(output.restart_line, 0)


class Tables(unittest.TestCase):

    def test_xor_words(self):
        self.assertEqual(table_words(xor_table())[0], 0x96696996)
        self.assertEqual(table_words(xor_table())[1], 0x69969669)

    def test_union_words(self):
        self.assertEqual(table_words(UNION), [0xFFFFFFFE] + [0xFFFFFFFF] * 7)


if __name__ == "__main__":
    unittest.main(verbosity=2)
