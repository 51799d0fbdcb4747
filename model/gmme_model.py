#!/usr/bin/env python3
"""Exact-integer reference model of Gallarate-MME (gmme_top).

The model follows the block as built: symmetric (or other) int8 residues per
pass, int32 tile sums, the reducer, Garner digits into a partial below M, the
signed mapping and rounding to FP64. It also holds the operand generator that
the top testbench implements in SystemVerilog, and the ingress rules for tag
checks and realignment. Run it with --check for its self-checks.
"""

import argparse
import operator
import random
import struct
import sys
from collections import namedtuple
from math import gcd, prod

# Sizes
MAC_COLS = 8
MAC_ROWS = 4
GRID = 4
ROWS = MAC_ROWS * GRID
COLS = MAC_COLS * GRID
OUTPUTS = ROWS * COLS
K_MAX = 4096

# Moduli, in pass order
MODULI = (256, 255, 253, 251, 247, 241, 239, 233,
          229, 227, 223, 217, 199, 197, 193, 191)
PASSES = len(MODULI)
M = prod(MODULI)
PREFIX = [prod(MODULI[:p]) for p in range(PASSES)]
INVERSE = [pow(PREFIX[p] % MODULI[p], -1, MODULI[p]) for p in range(PASSES)]

OPERAND_MIN = -(1 << 53)
OPERAND_MAX = (1 << 53) - 1
MASK64 = (1 << 64) - 1
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# Operand modes, one per matrix
MODE_RANDOM = 0
MODE_EXTREME = 1
MODE_MIN = 2
MODE_MAX = 3
MODE_SMALL = 4
MODE_ZERO = 5
MODE_WIDE = 6
EXTREMES = (OPERAND_MIN, OPERAND_MAX, 0, 1, -1)

# Stream faults, injected into one block
FAULT_NONE = 0
FAULT_MOD = 1      # B beat carries mod + 1: tag mismatch
FAULT_BLK = 2      # B beat carries blk + 1: tag mismatch
FAULT_FIRST = 3    # B beat has first inverted: tag mismatch
FAULT_SKIP = 4     # both streams send pass p with mod p + 1: order error
FAULT_SHORT_A = 5  # A sends pass p as one beat with first and last set: tag mismatch
FAULT_SHORT_B = 6  # B sends pass p as one beat with first and last set: tag mismatch

STATUS_BUSY = 1 << 0
STATUS_TAG_MISMATCH = 1 << 1
STATUS_ORDER_ERROR = 1 << 2
STATUS_IN_RESET = 0x8000_0000


# Operand generator

def splitmix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


class Xorshift64Star:
    """xorshift64* with the state seeded through splitmix64."""

    def __init__(self, seed):
        self.state = splitmix64(seed & MASK64) or 1

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & MASK64
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & MASK64


def operand(word, mode):
    if mode == MODE_RANDOM:
        value = word >> 10
        return value - (1 << 54) if value >> 53 else value
    if mode == MODE_EXTREME:
        return EXTREMES[(word >> 32) % len(EXTREMES)]
    if mode == MODE_MIN:
        return OPERAND_MIN
    if mode == MODE_MAX:
        return OPERAND_MAX
    if mode == MODE_SMALL:
        value = word >> 56
        return value - 256 if value >> 7 else value
    if mode == MODE_ZERO:
        return 0
    if mode == MODE_WIDE:
        value = word >> 1
        return value - (1 << 63) if value >> 62 else value
    raise ValueError(f"unknown operand mode {mode}")


Block = namedtuple("Block", "seed k mode_a mode_b wild fault fault_pass fault_k",
                   defaults=(0, 0, 0, 0, 0, 0))


def block_operands(block):
    """A as ROWS lists of K, B as COLS lists of K (column j of B)."""
    k = block.k
    stream_a = Xorshift64Star(2 * block.seed)
    a = [[0] * k for _ in range(ROWS)]
    for col in range(k):
        for row in range(ROWS):
            a[row][col] = operand(stream_a.next(), block.mode_a)
    stream_b = Xorshift64Star(2 * block.seed + 1)
    b = [[0] * k for _ in range(COLS)]
    for row in range(k):
        for col in range(COLS):
            b[col][row] = operand(stream_b.next(), block.mode_b)
    return a, b


# Residues

def symmetric(value, modulus):
    r = value % modulus
    return r - modulus if r > (modulus - 1) // 2 else r


def residue(value, p, wild):
    """The int8 the source sends for value in pass p.

    With wild set, bit p + 3 of the operand picks the other int8 of the same
    class where one exists, so the beats leave the symmetric range.
    """
    modulus = MODULI[p]
    r = symmetric(value, modulus)
    if wild and (value >> (p + 3)) & 1:
        if r + modulus <= 127:
            r += modulus
        elif r - modulus >= -128:
            r -= modulus
    assert -128 <= r <= 127
    return r


# Tile

def tile_sums(a_res, b_res):
    """int32 sums of one pass, row-major."""
    sums = []
    for row in a_res:
        for col in b_res:
            total = sum(map(operator.mul, row, col))
            assert INT32_MIN <= total <= INT32_MAX, "int32 accumulator overflow"
            sums.append(total)
    return sums


def reduce_fold(total, modulus):
    """The tile reducer's byte fold, each byte times 256^j mod m."""
    unsigned = total & 0xFFFF_FFFF
    sign = unsigned >> 31
    weights = [pow(256, j, modulus) for j in range(5)]
    folded = sum(((unsigned >> (8 * j)) & 0xFF) * weights[j] for j in range(4))
    return (folded - sign * weights[4]) % modulus


def reduce(total, modulus):
    return total % modulus


# Reconstruction

def garner_step(partial, r, p):
    modulus = MODULI[p]
    digit = ((r - partial % modulus) * INVERSE[p]) % modulus
    return partial + digit * PREFIX[p]


def to_signed(partial):
    return partial - M if partial >= M // 2 else partial


def fp64_bits(value):
    return struct.unpack("<Q", struct.pack("<d", float(value)))[0]


def block_partials(block):
    """Partials after pass 15, in [0, M), via residues, sums and Garner."""
    a, b = block_operands(block)
    partials = [0] * OUTPUTS
    for p in range(PASSES):
        modulus = MODULI[p]
        a_res = [[residue(v, p, block.wild) for v in row] for row in a]
        b_res = [[residue(v, p, block.wild) for v in col] for col in b]
        for s, total in enumerate(tile_sums(a_res, b_res)):
            partials[s] = garner_step(partials[s], reduce(total, modulus), p)
    return partials


def block_results(block):
    """FP64 bit patterns of the block's 64C results, row-major."""
    return [fp64_bits(to_signed(x)) for x in block_partials(block)]


def direct_sums(block):
    a, b = block_operands(block)
    return [sum(map(operator.mul, row, col)) for row in a for col in b]


# Streams and ingress

Beat = namedtuple("Beat", "block pass_index k mod first last blk")


def pass_beats(block, pass_index, stream):
    """Beats that a stream sends in one pass of the block."""
    short = FAULT_SHORT_A if stream == "a" else FAULT_SHORT_B
    if block.fault == short and pass_index == block.fault_pass:
        return 1
    return block.k


def beat_tags(block, index, pass_index, k, stream):
    """Tags of one beat, with the block's fault applied."""
    mod = pass_index
    first = k == 0
    last = k == pass_beats(block, pass_index, stream) - 1
    blk = index % 4
    if block.fault == FAULT_SKIP and pass_index == block.fault_pass:
        mod = (pass_index + 1) % PASSES
    at_fault = pass_index == block.fault_pass and k == block.fault_k
    if stream == "b" and at_fault:
        if block.fault == FAULT_MOD:
            mod = (mod + 1) % PASSES
        elif block.fault == FAULT_BLK:
            blk = (blk + 1) % 4
        elif block.fault == FAULT_FIRST:
            first = not first
    return mod, first, last, blk


def stream_beats(blocks, stream, start=0):
    for index in range(start, len(blocks)):
        block = blocks[index]
        for p in range(PASSES):
            for k in range(pass_beats(block, p, stream)):
                mod, first, last, blk = beat_tags(block, index, p, k, stream)
                yield Beat(index, p, k, mod, first, last, blk)


def is_block_start(beat):
    return beat.first and beat.mod == 0


def restart_block(a_block, a_beat, b_block, b_beat):
    """Block index that both streams join at after a core reset.

    Each stream restarts at (block, beat offset inside it), with blocks
    numbered blk = index mod 4 and no faults.
    """
    a_next = a_block + (a_beat != 0)
    b_next = b_block + (b_beat != 0)
    while True:
        d = (a_next - b_next) % 4
        if d == 0:
            return a_next, b_next
        if d in (1, 2):
            b_next += 1
        else:
            a_next += 1


def ingress(a_beats, b_beats):
    """Beat-level join, tag check and realignment, free of timing.

    Returns the (A block, B block) pairs that complete, in order, and the
    error flags raised. Starts in realignment, as after a core reset.
    """
    a_iter = iter(a_beats)
    b_iter = iter(b_beats)
    a_head = next(a_iter, None)
    b_head = next(b_iter, None)
    realign = True
    expect_start = True
    block_blk = None
    pass_index = 0
    in_pass = False
    flags = 0
    completed = []
    current = None

    while a_head is not None and b_head is not None:
        if realign:
            if not is_block_start(a_head):
                a_head = next(a_iter, None)
                continue
            if not is_block_start(b_head):
                b_head = next(b_iter, None)
                continue
            d = (a_head.blk - b_head.blk) % 4
            if d in (1, 2):
                b_head = next(b_iter, None)
                continue
            if d == 3:
                a_head = next(a_iter, None)
                continue
            realign = False
            expect_start = True

        a, b = a_head, b_head
        tags_a = (a.mod, a.first, a.last, a.blk)
        tags_b = (b.mod, b.first, b.last, b.blk)
        if tags_a != tags_b:
            error = STATUS_TAG_MISMATCH
        elif expect_start:
            error = 0 if is_block_start(a) else STATUS_ORDER_ERROR
        elif not in_pass:
            error = 0 if a.first and a.mod == pass_index + 1 and a.blk == block_blk else STATUS_ORDER_ERROR
        else:
            error = 0 if not a.first and a.mod == pass_index and a.blk == block_blk else STATUS_ORDER_ERROR

        if error:
            # Realignment discards the failing beats, but keeps one that is a block start.
            # Two starts of the same blk would meet again, so both are discarded.
            flags |= error
            realign = True
            current = None
            if error == STATUS_TAG_MISMATCH and is_block_start(a) and is_block_start(b) and a.blk == b.blk:
                a_head = next(a_iter, None)
                b_head = next(b_iter, None)
            continue

        a_head = next(a_iter, None)
        b_head = next(b_iter, None)

        if expect_start:
            expect_start = False
            block_blk = a.blk
            current = (a.block, b.block)
        pass_index = a.mod
        in_pass = not a.last
        if a.last and a.mod == PASSES - 1:
            completed.append(current)
            expect_start = True
            current = None

    return completed, flags


# Self-checks

def check_constants():
    for i, a in enumerate(MODULI):
        for b in MODULI[i + 1:]:
            assert gcd(a, b) == 1, f"moduli {a} and {b} share a factor"
    assert max(MODULI) <= 256
    assert M.bit_length() == 126 and M > 1 << 125
    for p in range(PASSES):
        assert (PREFIX[p] * INVERSE[p]) % MODULI[p] == 1
    assert INVERSE[15] == 115
    assert PREFIX[15].bit_length() == 118
    assert K_MAX * (1 << 106) < M // 2


def check_generator():
    # Pinned values, also checked by the testbench through the case files
    assert splitmix64(0) == 0xE220A8397B1DCDAF
    stream = Xorshift64Star(0)
    first = [stream.next() for _ in range(3)]
    assert first == [0x7BBCB40D550682D0, 0xDE7FE413D00CC9FD, 0xB3C638353C668C91]
    assert operand(0xFFFF_FFFF_FFFF_FFFF, MODE_RANDOM) == -1
    assert operand(0x8000_0000_0000_0000, MODE_RANDOM) == OPERAND_MIN
    assert operand(0x7FFF_FFFF_FFFF_FFFF, MODE_RANDOM) == OPERAND_MAX
    values = [operand(stream.next(), MODE_RANDOM) for _ in range(20000)]
    assert all(OPERAND_MIN <= v <= OPERAND_MAX for v in values)
    assert min(values) < -(1 << 52) and max(values) > 1 << 52
    picks = {operand(stream.next(), MODE_EXTREME) for _ in range(200)}
    assert picks == set(EXTREMES)
    assert operand(0xFFFF_FFFF_FFFF_FFFF, MODE_WIDE) == -1
    assert operand(0x8000_0000_0000_0000, MODE_WIDE) == -(1 << 62)
    assert operand(0x7FFF_FFFF_FFFF_FFFF, MODE_WIDE) == (1 << 62) - 1


def check_residues(rng):
    samples = list(EXTREMES) + [rng.randint(OPERAND_MIN, OPERAND_MAX) for _ in range(3000)]
    others = 0
    for value in samples:
        for p, modulus in enumerate(MODULI):
            sym = residue(value, p, False)
            wild = residue(value, p, True)
            assert -((modulus - 1) // 2) - (modulus % 2 == 0) <= sym <= (modulus - 1) // 2
            assert (sym - value) % modulus == 0 and (wild - value) % modulus == 0
            others += wild != sym
    assert others > 0


def check_reducer(rng):
    values = [INT32_MIN, INT32_MAX, 0, -1, 1, -(1 << 26), 1 << 26]
    values += [rng.randint(INT32_MIN, INT32_MAX) for _ in range(20000)]
    for total in values:
        for modulus in MODULI:
            r = reduce_fold(total, modulus)
            assert 0 <= r < modulus and r == total % modulus


def check_block(block):
    exact = direct_sums(block)
    partials = block_partials(block)
    for s in range(OUTPUTS):
        assert to_signed(partials[s]) == exact[s], f"{block}: output {s} wrong"
        assert fp64_bits(to_signed(partials[s])) == fp64_bits(exact[s])
    return exact


def check_blocks(rng, quick):
    blocks = [
        Block(1, 1, MODE_RANDOM, MODE_RANDOM),
        Block(2, 7, MODE_RANDOM, MODE_RANDOM, wild=1),
        Block(3, 64, MODE_EXTREME, MODE_EXTREME, wild=1),
        Block(4, 33, MODE_SMALL, MODE_RANDOM),
        Block(5, 16, MODE_ZERO, MODE_RANDOM),
        Block(7, 1, MODE_WIDE, MODE_WIDE, wild=1),
        Block(6, 512, MODE_RANDOM, MODE_RANDOM),
    ]
    blocks += [Block(100 + n, rng.randint(1, 96), rng.choice((0, 1, 4)), rng.choice((0, 1, 4)),
                     rng.randint(0, 1)) for n in range(4)]
    if not quick:
        blocks += [
            Block(10, K_MAX, MODE_MIN, MODE_MIN),
            Block(11, K_MAX, MODE_MAX, MODE_MAX, wild=1),
            Block(12, K_MAX, MODE_MIN, MODE_MAX),
            Block(13, K_MAX, MODE_EXTREME, MODE_EXTREME, wild=1),
        ]
    for block in blocks:
        exact = check_block(block)
        if block.k == K_MAX and block.mode_a == block.mode_b == MODE_MIN:
            assert all(s == K_MAX * (1 << 106) for s in exact)
        if block.k == K_MAX and block.mode_a == block.mode_b == MODE_MAX:
            assert all(s == K_MAX * OPERAND_MAX ** 2 for s in exact)
        if block.k == K_MAX and block.mode_a == MODE_MIN and block.mode_b == MODE_MAX:
            assert all(s == K_MAX * OPERAND_MIN * OPERAND_MAX for s in exact)
        if block.mode_a == MODE_ZERO:
            assert all(r == 0 for r in block_results(block))
        if block.mode_a == block.mode_b == MODE_WIDE:
            # K = 1 keeps every product below 2^124, inside M/2
            assert block.k == 1 and max(map(abs, exact)) > 1 << 123


def check_ingress(rng):
    # Clean streams complete every block
    blocks = [Block(n, 3) for n in range(5)]
    done, flags = ingress(stream_beats(blocks, "a"), stream_beats(blocks, "b"))
    assert done == [(n, n) for n in range(5)] and flags == 0

    # Faults drop their own block and flag the right error
    blocks = [Block(0, 3), Block(1, 3, fault=FAULT_MOD, fault_pass=7, fault_k=1), Block(2, 3),
              Block(3, 3, fault=FAULT_SKIP, fault_pass=5), Block(4, 3),
              Block(5, 3, fault=FAULT_BLK, fault_pass=2, fault_k=2), Block(6, 3),
              Block(7, 3, fault=FAULT_FIRST, fault_pass=9, fault_k=1), Block(8, 3)]
    done, flags = ingress(stream_beats(blocks, "a"), stream_beats(blocks, "b"))
    assert done == [(n, n) for n in (0, 2, 4, 6, 8)]
    assert flags == STATUS_TAG_MISMATCH | STATUS_ORDER_ERROR

    # Block starts that differ only in last are both discarded
    blocks = [Block(0, 3), Block(1, 3, fault=FAULT_SHORT_A), Block(2, 3), Block(3, 3),
              Block(4, 3, fault=FAULT_SHORT_B), Block(5, 3), Block(6, 3)]
    done, flags = ingress(stream_beats(blocks, "a"), stream_beats(blocks, "b"))
    assert done == [(n, n) for n in (0, 2, 3, 5, 6)] and flags == STATUS_TAG_MISMATCH

    # Example of the specification: A restarts at block n+1 beat 1, B at n+1 beat 0
    assert restart_block(3, 1, 3, 0) == (4, 4)

    # Restart rule against the beat-level ingress
    blocks = [Block(n, 2) for n in range(12)]
    beats_per_block = PASSES * 2
    for _ in range(300):
        a_block, b_block = rng.randint(0, 5), rng.randint(0, 5)
        if abs(a_block - b_block) > 2:
            continue
        a_beat = rng.choice((0, 0, 1, rng.randrange(beats_per_block)))
        b_beat = rng.choice((0, 0, 1, rng.randrange(beats_per_block)))
        a_beats = list(stream_beats(blocks, "a", a_block))[a_beat:]
        b_beats = list(stream_beats(blocks, "b", b_block))[b_beat:]
        done, flags = ingress(a_beats, b_beats)
        joined = restart_block(a_block, a_beat, b_block, b_beat)
        assert flags == 0 and done and done[0] == joined, (a_block, a_beat, b_block, b_beat, done[0])


def self_check(quick):
    rng = random.Random(20240601)
    steps = [
        ("constants", check_constants),
        ("generator", check_generator),
        ("residues", lambda: check_residues(rng)),
        ("reducer", lambda: check_reducer(rng)),
        ("ingress", lambda: check_ingress(rng)),
        ("blocks", lambda: check_blocks(rng, quick)),
    ]
    for name, step in steps:
        step()
        print(f"model check {name}: pass")
    print("MODEL PASS")


def main():
    parser = argparse.ArgumentParser(description="Gallarate-MME reference model")
    parser.add_argument("--check", action="store_true", help="run the self-checks")
    parser.add_argument("--quick", action="store_true", help="leave out the K = 4,096 blocks")
    args = parser.parse_args()
    if args.check:
        self_check(args.quick)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
