#!/usr/bin/env python3
import random
import sys

LENGTH = 64
BUDGET = 16
INDEX_BITS = 49
PRECISION = 26
WORDS = 256
ENTRIES_PER_WORD = 4


# COUNTS

def round_down(value, precision=PRECISION):
    """Keep the top precision bits of value and clear the rest."""
    drop = max(0, value.bit_length() - precision)
    return (value >> drop) << drop


def counts(precision=PRECISION):
    """N[n][b] for remaining length n in 0..63 and budget b in 0..16."""
    table = [[1] * (BUDGET + 1) for _ in range(LENGTH)]
    for n in range(1, LENGTH):
        for b in range(1, BUDGET + 1):
            table[n][b] = round_down(table[n - 1][b] + table[n - 1][b - 1], precision)
    return table


# TABLE IMAGE

def entry(value):
    exponent = max(0, value.bit_length() - PRECISION)
    mantissa = value >> exponent
    assert mantissa << exponent == value and exponent < 64
    return exponent << PRECISION | mantissa


def entry_value(code):
    return (code & ((1 << PRECISION) - 1)) << (code >> PRECISION)


def table_words(table):
    """The 256 SRAM words, 128 bits each."""
    words = [0] * WORDS
    for n in range(LENGTH):
        for b in range(1, BUDGET + 1):
            address = n * 4 + (b - 1) // 4
            position = (b - 1) % 4
            words[address] |= entry(table[n][b]) << (32 * position)
    return words


def table_from_words(words):
    """Counts as a lane sees them through the SRAM word format."""
    table = [[1] * (BUDGET + 1) for _ in range(LENGTH)]
    for n in range(LENGTH):
        for b in range(1, BUDGET + 1):
            code = words[n * 4 + (b - 1) // 4] >> (32 * ((b - 1) % 4)) & 0xFFFFFFFF
            table[n][b] = entry_value(code)
    return table


# UNRANKING AND RANKING

def unrank(index, table):
    """64-bit amplitude word of an index, bit p for position p, 1 for outer."""
    word = 0
    budget = BUDGET
    for position in range(LENGTH):
        if budget == 0:
            break
        count = table[LENGTH - 1 - position][budget]
        if index >= count:
            word |= 1 << position
            index -= count
            budget -= 1
    return word


def rank(word, table):
    index = 0
    budget = BUDGET
    for position in range(LENGTH):
        if word >> position & 1:
            assert budget > 0, "more than 16 outer amplitudes"
            index += table[LENGTH - 1 - position][budget]
            budget -= 1
    return index


def code_book_size(table):
    return table[LENGTH - 1][BUDGET] + table[LENGTH - 1][BUDGET - 1]


# SELF-CHECK

def self_check(samples=20000, seed=1):
    table = counts()
    largest = table[LENGTH - 1][BUDGET]
    assert largest == 539_822_712_160_256, largest
    assert largest < 1 << INDEX_BITS
    assert code_book_size(table) >= 1 << INDEX_BITS
    exponents = [entry(table[n][b]) >> PRECISION for n in range(LENGTH) for b in range(1, BUDGET + 1)]
    assert max(exponents) == 23, max(exponents)

    # The lanes read the counts back from the word format.
    assert table_from_words(table_words(table)) == table

    generator = random.Random(seed)
    indices = [0, (1 << INDEX_BITS) - 1, largest - 1]
    indices += [generator.randrange(1 << INDEX_BITS) for _ in range(samples)]
    for index in indices:
        word = unrank(index, table)
        assert bin(word).count("1") <= BUDGET, hex(index)
        assert rank(word, table) == index, hex(index)
    return len(indices)


if __name__ == "__main__":
    checked = self_check()
    print(f"dm_model: {checked} indices unrank and rank back, every word has at most {BUDGET} outer amplitudes")
    sys.exit(0)
