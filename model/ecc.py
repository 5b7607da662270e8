#!/usr/bin/env python3
import argparse
import itertools
import random
import sys

OK = "ok"
DATA = "data"
CHECK = "check"
UNCORRECTABLE = "uncorrectable"


def weight(value):
    return bin(value).count("1")


def make_columns():
    by_weight = {w: [p for p in range(256) if weight(p) == w] for w in (3, 5)}
    return by_weight[3] + by_weight[5][:8]


COLUMNS = make_columns()
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}


def encode(data):
    check = 0
    for bit in range(64):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def syndrome(data, check):
    return encode(data) ^ check


def correct(data, check):
    """Return (data as corrected, class, syndrome) of one stored word."""
    value = syndrome(data, check)
    if value == 0:
        return data, OK, value
    if value in COLUMN_TO_BIT:
        return data ^ (1 << COLUMN_TO_BIT[value]), DATA, value
    if weight(value) == 1:
        return data, CHECK, value
    return data, UNCORRECTABLE, value


# SELF-TEST

def flip(data, check, position):
    """Flip stored bit POSITION: 0 to 63 are data bits, 64 to 71 check bits."""
    if position < 64:
        return data ^ (1 << position), check
    return data, check ^ (1 << (position - 64))


def self_test(words):
    failures = []

    if len(set(COLUMNS)) != 64:
        failures.append("columns are not distinct")
    if any(weight(c) % 2 == 0 or weight(c) == 1 for c in COLUMNS):
        failures.append("a column is of even weight or of weight one")

    for data in words:
        check = encode(data)
        if correct(data, check)[:2] != (data, OK):
            failures.append(f"{data:016x}: clean word not OK")

        for position in range(72):
            bad_data, bad_check = flip(data, check, position)
            fixed, kind, _ = correct(bad_data, bad_check)
            expected = DATA if position < 64 else CHECK
            if fixed != data or kind != expected:
                failures.append(f"{data:016x}: single error at bit {position} gave {kind}")

        for first, second in itertools.combinations(range(72), 2):
            bad_data, bad_check = flip(data, check, first)
            bad_data, bad_check = flip(bad_data, bad_check, second)
            kind = correct(bad_data, bad_check)[1]
            if kind != UNCORRECTABLE:
                failures.append(f"{data:016x}: double error at bits {first}, {second} gave {kind}")

    return failures


# RTL COMPARISON VECTORS

def write_vectors(path, count, seed):
    """One line per case: data, stored check, syndrome, corrected data and flags, 152 bits in hex."""
    generator = random.Random(seed)
    cases = []
    base = generator.getrandbits(64)
    for position in range(72):
        cases.append(flip(base, encode(base), position))
    for _ in range(count):
        data = generator.getrandbits(64)
        check = encode(data)
        for position in generator.sample(range(72), generator.randint(0, 2)):
            data, check = flip(data, check, position)
        cases.append((data, check))

    with open(path, "w") as handle:
        for data, check in cases:
            fixed, kind, value = correct(data, check)
            flags = (2 if kind in (DATA, CHECK) else 0) | (1 if kind == UNCORRECTABLE else 0)
            packed = (data << 88) | (check << 80) | (value << 72) | (fixed << 8) | flags
            handle.write(f"{packed:038x}\n")
    return len(cases)


def main():
    parser = argparse.ArgumentParser(description="(72,64) SEC-DED reference code")
    parser.add_argument("--self-test", action="store_true", help="check every single and double error")
    parser.add_argument("--columns", action="store_true", help="print the column of every data bit")
    parser.add_argument("--words", type=int, default=8, help="random words for the self-test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", metavar="FILE", help="write cases for the RTL testbench")
    parser.add_argument("--fault", action="store_true",
                        help="give data bit 63 the column of check bit 0, to see the self-test fail")
    args = parser.parse_args()

    if args.fault:
        COLUMNS[63] = 0x01
        COLUMN_TO_BIT.clear()
        COLUMN_TO_BIT.update({column: bit for bit, column in enumerate(COLUMNS)})

    if args.columns:
        for bit, column in enumerate(COLUMNS):
            print(f"{bit:2d}  {column:08b}  0x{column:02x}")

    if args.vectors:
        count = write_vectors(args.vectors, args.words * 64, args.seed)
        print(f"{count} vectors written to {args.vectors}")

    if args.self_test:
        generator = random.Random(args.seed)
        words = [0, (1 << 64) - 1] + [generator.getrandbits(64) for _ in range(args.words)]
        failures = self_test(words)
        for line in failures[:20]:
            print(line)
        count = len(words) * (1 + 72 + 72 * 71 // 2)
        if failures:
            print(f"ecc self-test: FAIL, {len(failures)} of {count} cases")
            return 1
        print(f"ecc self-test: PASS, {count} cases on {len(words)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
