#!/usr/bin/env python3
# Gdynia-PA reference model

import argparse
import glob
import math
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ntt import (FORWARD_TABLE, INVERSE_TABLE, P, bit_reverse, dft, dif, dit,
                 factors, root, size_inverse)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MULMOD_VECTORS = os.path.join(REPOSITORY, "tests", "cases", "mulmod_vectors.hex")
PACKAGE = os.path.join(REPOSITORY, "rtl", "gpa_pkg.sv")

STRIP_VECTORS = 8
BANKS = 8
HALF_WORDS = 128
RESIDUES_PER_WORD = 8
BEAT_BYTES = 32
R_STEP = 256
BOUND_4K = 128000
LIMIT_4K = 32000

DEFAULT_BASES = {
    "key_base": 0x01_0000_0000,
    "seed_base": 0x01_0100_0000,
    "w0_base": 0x01_0200_0020,
    "w1_base": 0x01_0300_0040,
    "s_base": 0x01_0400_0060,
    "out_base": 0x01_0500_0000,
}


# Block configuration

class Block:
    def __init__(self, logk, r):
        self.logk = logk
        self.k = 1 << logk
        self.n = self.k * self.k
        self.r = r
        self.w_n = root(self.n)
        self.w_n_inverse = root(self.n, True)
        self.ninv = size_inverse(self.n)

    def bit_index(self, a, b):
        return a + self.k * b


def illegal_reason(logk, rlen):
    """Return why START would get ERROR for this configuration, or None."""
    if logk < 6 or logk > 10:
        return "LOGK outside 6..10"
    if rlen == 0:
        return "RLEN = 0"
    n = 1 << (2 * logk)
    if rlen * R_STEP > n - R_STEP:
        return "r > n - 256"
    return None


def get_bit(packed, index):
    return (packed[index >> 3] >> (index & 7)) & 1


def random_bits(generator, n):
    return bytes(generator.getrandbits(8) for _ in range(n // 8))


# Strip banks

def bank_location(block, vector, word, half):
    """Bank and address of word w of vector v; k < 64 is a model-only extension."""
    words_per_vector = max(1, block.k // 64)
    bank = (vector + word) % BANKS
    address = (half << 7) | (vector * words_per_vector + (word >> 3))
    return bank, address


class StripMemory:
    def __init__(self, block):
        self.block = block
        self.banks = [dict() for _ in range(BANKS)]

    def write_vector(self, vector, half, values):
        for word in range(len(values) // RESIDUES_PER_WORD):
            bank, address = bank_location(self.block, vector, word, half)
            self.banks[bank][address] = tuple(values[8 * word:8 * word + 8])

    def read_vector(self, vector, half):
        values = []
        for word in range(self.block.k // RESIDUES_PER_WORD):
            bank, address = bank_location(self.block, vector, word, half)
            values.extend(self.banks[bank][address])
        return values


# Five passes, strip by strip

def pass1_or_3(block, bits, scale):
    k = block.k
    memory = StripMemory(block)
    w0 = [0] * block.n
    for strip in range(k // STRIP_VECTORS):
        half = strip & 1

        # load rows bit-reversed
        for vector in range(STRIP_VECTORS):
            a = STRIP_VECTORS * strip + vector
            row = [get_bit(bits, block.bit_index(a, bit_reverse(j, block.logk))) for j in range(k)]
            memory.write_vector(vector, half, row)

        # transform rows and apply twiddles
        for vector in range(STRIP_VECTORS):
            a = STRIP_VECTORS * strip + vector
            row = dit(memory.read_vector(vector, half), FORWARD_TABLE)
            factor = factors(pow(block.w_n, a, P), k, scale)
            memory.write_vector(vector, half, [x * f % P for x, f in zip(row, factor)])

        # store rows
        for vector in range(STRIP_VECTORS):
            a = STRIP_VECTORS * strip + vector
            w0[a * k:(a + 1) * k] = memory.read_vector(vector, half)
    return w0


def pass2(block, w0):
    k = block.k
    memory = StripMemory(block)
    spectrum = [0] * block.n
    for strip in range(k // STRIP_VECTORS):
        half = strip & 1

        # load columns through the corner turn
        for vector in range(STRIP_VECTORS):
            q = STRIP_VECTORS * strip + vector
            memory.write_vector(vector, half, [w0[a * k + q] for a in range(k)])

        # transform columns
        for vector in range(STRIP_VECTORS):
            memory.write_vector(vector, half, dif(memory.read_vector(vector, half), FORWARD_TABLE))

        # store columns in bit-reversed order
        for vector in range(STRIP_VECTORS):
            q = STRIP_VECTORS * strip + vector
            spectrum[q * k:(q + 1) * k] = memory.read_vector(vector, half)
    return spectrum


def pass4(block, w0, spectrum):
    k = block.k
    memory = StripMemory(block)
    w1 = [0] * block.n
    key_vectors = STRIP_VECTORS // 2
    for strip in range(k // key_vectors):
        half = strip & 1

        # load key columns and their seed columns
        for vector in range(key_vectors):
            q = key_vectors * strip + vector
            memory.write_vector(vector, half, [w0[a * k + q] for a in range(k)])
            memory.write_vector(vector + key_vectors, half, spectrum[q * k:(q + 1) * k])

        # forward, pointwise, inverse and inverse twiddle
        for vector in range(key_vectors):
            q = key_vectors * strip + vector
            column = dif(memory.read_vector(vector, half), FORWARD_TABLE)
            seed = memory.read_vector(vector + key_vectors, half)
            column = [x * s % P for x, s in zip(column, seed)]
            column = dit(column, INVERSE_TABLE)
            factor = factors(pow(block.w_n_inverse, q, P), k)
            memory.write_vector(vector, half, [x * f % P for x, f in zip(column, factor)])

        # store key columns
        for vector in range(key_vectors):
            q = key_vectors * strip + vector
            w1[q * k:(q + 1) * k] = memory.read_vector(vector, half)
    return w1


def pass5(block, w1, key):
    k = block.k
    memory = StripMemory(block)
    output = bytearray(block.r // 8)
    for strip in range(k // STRIP_VECTORS):
        half = strip & 1
        a0 = STRIP_VECTORS * strip

        # load rows through the corner turn
        for vector in range(STRIP_VECTORS):
            memory.write_vector(vector, half, [w1[q * k + a0 + vector] for q in range(k)])

        # transform rows
        for vector in range(STRIP_VECTORS):
            memory.write_vector(vector, half, dif(memory.read_vector(vector, half), INVERSE_TABLE))

        # pack parities and XOR the key byte
        rows = [memory.read_vector(vector, half) for vector in range(STRIP_VECTORS)]
        for j in range(k):
            b = bit_reverse(j, block.logk)
            index = block.bit_index(a0, b)
            if index >= block.r:
                continue
            parity = 0
            for vector in range(STRIP_VECTORS):
                parity |= (rows[vector][j] & 1) << vector
            output[index // 8] = parity ^ key[index // 8]
    return bytes(output)


def key_operand(block, key):
    """Key bits with x[j] = 0 for j < r, as P3 loads them."""
    masked = bytearray(key)
    for index in range(block.r // 8):
        masked[index] = 0
    return bytes(masked)


def run_passes(block, key, seed, progress=None):
    boundaries = {}
    steps = (
        ("P1", lambda: pass1_or_3(block, seed, block.ninv)),
        ("P2", lambda: pass2(block, boundaries["P1"])),
        ("P3", lambda: pass1_or_3(block, key_operand(block, key), 1)),
        ("P4", lambda: pass4(block, boundaries["P3"], boundaries["P2"])),
        ("P5", lambda: pass5(block, boundaries["P4"], key)),
    )
    for name, step in steps:
        if progress:
            progress(f"  {name} k={block.k} r={block.r}")
        boundaries[name] = step()
    return boundaries


# Pass boundaries from their formulas

def formula_passes(block, key, seed):
    k = block.k
    w_k = pow(block.w_n, k, P)
    w_k_inverse = pow(block.w_n_inverse, k, P)
    operand = key_operand(block, key)

    def forward_rows(bits, scale):
        table = [[0] * k for _ in range(k)]
        for a in range(k):
            row = dft([get_bit(bits, block.bit_index(a, b)) for b in range(k)], w_k)
            for q in range(k):
                table[a][q] = row[q] * pow(block.w_n, a * q, P) * scale % P
        return table

    def column_spectra(table):
        return [dft([table[a][q] for a in range(k)], w_k) for q in range(k)]

    seed_rows = forward_rows(seed, block.ninv)
    seed_spectra = column_spectra(seed_rows)
    key_rows = forward_rows(operand, 1)
    key_spectra = column_spectra(key_rows)

    w0_seed = [seed_rows[a][q] for a in range(k) for q in range(k)]
    spectrum = [seed_spectra[q][bit_reverse(j, block.logk)] for q in range(k) for j in range(k)]
    w0_key = [key_rows[a][q] for a in range(k) for q in range(k)]

    inverse_rows = [[0] * k for _ in range(k)]
    for q in range(k):
        product = [key_spectra[q][m] * seed_spectra[q][m] % P for m in range(k)]
        column = dft(product, w_k_inverse)
        for a in range(k):
            inverse_rows[a][q] = column[a] * pow(block.w_n_inverse, a * q, P) % P
    w1 = [inverse_rows[a][q] for q in range(k) for a in range(k)]

    convolution = [0] * block.n
    for a in range(k):
        row = dft(inverse_rows[a], w_k_inverse)
        for b in range(k):
            convolution[block.bit_index(a, b)] = row[b]
    return {"P1": w0_seed, "P2": spectrum, "P3": w0_key, "P4": w1}, convolution


# Direct hash

def direct_output(block, key, seed):
    """y[i] = x[i] XOR parity of c[i], straight from the definition."""
    n, r = block.n, block.r
    ones = [j for j in range(r, n) if get_bit(key, j)]
    output = bytearray(r // 8)
    for i in range(r):
        total = sum(get_bit(seed, (i - j) % n) for j in ones)
        bit = get_bit(key, i) ^ (total & 1)
        output[i >> 3] |= bit << (i & 7)
    return bytes(output)


def direct_convolution(block, key, seed):
    """Every c[i] over the integers, by one long multiplication with 24-bit slots."""
    n, r = block.n, block.r
    key_slots = bytearray(3 * n)
    seed_slots = bytearray(3 * n)
    for j in range(n):
        if j >= r and get_bit(key, j):
            key_slots[3 * j] = 1
        if get_bit(seed, j):
            seed_slots[3 * j] = 1
    product = int.from_bytes(key_slots, "little") * int.from_bytes(seed_slots, "little")
    raw = product.to_bytes(6 * n, "little")
    linear = [int.from_bytes(raw[3 * t:3 * t + 3], "little") for t in range(2 * n)]
    return [linear[i] + linear[i + n] for i in range(n)]


def output_from_convolution(block, key, convolution):
    output = bytearray(block.r // 8)
    for i in range(block.r):
        bit = get_bit(key, i) ^ (convolution[i] & 1)
        output[i >> 3] |= bit << (i & 7)
    return bytes(output)


# Cycle model

class Overhead:
    """Schedule cycles beyond the lanes' arithmetic; zero until measured on the RTL."""

    def __init__(self, strip=0, pass_=0, block=0):
        self.strip = strip
        self.pass_ = pass_
        self.block = block


PASSES = ("P1", "P2", "P3", "P4", "P5")


def pass_cycles(logk, lanes):
    """Strips and arithmetic cycles of each pass for lockstep lanes."""
    k = 1 << logk
    transform = (k // 2) * logk
    full_rounds = math.ceil(STRIP_VECTORS / lanes)
    half_rounds = math.ceil(STRIP_VECTORS // 2 / lanes)
    strips = k // STRIP_VECTORS
    return {
        "P1": (strips, strips * full_rounds * (transform + k)),
        "P2": (strips, strips * full_rounds * transform),
        "P3": (strips, strips * full_rounds * (transform + k)),
        "P4": (2 * strips, 2 * strips * half_rounds * 2 * (transform + k)),
        "P5": (strips, strips * full_rounds * transform),
    }


def plan_formula(logk, lanes):
    n = 1 << (2 * logk)
    return (3 * (n // 2) * (2 * logk) + 4 * n) // lanes


def block_cycles(logk, lanes, overhead):
    passes = pass_cycles(logk, lanes)
    arithmetic = sum(cycles for _, cycles in passes.values())
    strips = sum(count for count, _ in passes.values())
    extra = strips * overhead.strip + len(PASSES) * overhead.pass_ + overhead.block
    return passes, arithmetic, strips, extra


# Frames held by the hazard check

HAZARD_DISTANCE = 3


def pair_words(half_span_log, pair):
    if half_span_log >= 3:
        shift = half_span_log - 3
        word_a = ((pair >> shift) << (shift + 1)) | (pair & ((1 << shift) - 1))
        return word_a, word_a + (1 << shift)
    return 2 * pair, 2 * pair + 1


def strip_program(logk, lanes, pass_):
    """Frames of one strip in issue order: (slot, words read, words written, factor run or None)."""
    k = 1 << logk
    slots = math.ceil((STRIP_VECTORS // 2 if pass_ == "P4" else STRIP_VECTORS) / lanes)
    steps = {"P1": ("DIT", "FACTOR"), "P2": ("DIF",), "P3": ("DIT", "FACTOR"),
             "P4": ("DIF", "POINTWISE", "DIT", "FACTOR"), "P5": ("DIF",)}[pass_]
    runs = 0
    for step in steps:
        if step in ("DIF", "DIT"):
            for stage in range(logk):
                half_span_log = logk - 1 - stage if step == "DIF" else stage
                for slot in range(slots):
                    for pair in range(k // 16):
                        words = pair_words(half_span_log, pair)
                        yield slot, words, words, None
        else:
            for slot in range(slots):
                for word in range(k // 8):
                    # the pointwise product's word B is the seed vector, which no frame writes
                    yield slot, (word,), (word,), runs if step == "FACTOR" else None
                if step == "FACTOR":
                    runs += 1


def strip_holds(logk, lanes, pass_):
    """Frames held in one strip so that every read comes HAZARD_DISTANCE frames after its write."""
    frames = list(strip_program(logk, lanes, pass_))
    written = {}
    time = 0
    holds = 0
    index = 0
    while index < len(frames):
        run = frames[index][3]
        if run is None:
            group = [frames[index]]
        else:
            # a factor run cannot be held once it has started, so it waits for all of its words
            group = [frame for frame in frames[index:] if frame[3] == run]
        start = time
        for offset, (slot, reads, _, _) in enumerate(group):
            for word in reads:
                if (slot, word) in written:
                    start = max(start, written[(slot, word)] + HAZARD_DISTANCE - offset)
        holds += start - time
        for offset, (slot, _, writes, _) in enumerate(group):
            for word in writes:
                written[(slot, word)] = start + offset
        time = start + len(group)
        index += len(group)
    return holds


def hazard_holds(logk, lanes):
    """Frames of one block held by the hazard check; a strip never reads the half of the strip before."""
    return sum(count * strip_holds(logk, lanes, name) for name, (count, _) in pass_cycles(logk, lanes).items())


def print_cycles(lanes_list, overhead):
    print(f"overhead: {overhead.strip} per strip, {overhead.pass_} per pass, "
          f"{overhead.block} per block (not yet measured on the RTL)")
    header = ["lanes", "k", "n"] + list(PASSES) + ["arith", "holds", "strips", "overhead", "total", "bound"]
    print(" ".join(f"{h:>9}" for h in header))
    for lanes in lanes_list:
        for logk in range(6, 11):
            passes, arithmetic, strips, extra = block_cycles(logk, lanes, overhead)
            holds = hazard_holds(logk, lanes)
            k = 1 << logk
            bound = str(BOUND_4K // lanes) if logk == 6 else "-"
            row = [lanes, k, k * k] + [passes[name][1] for name in PASSES]
            row += [arithmetic, holds, strips, extra, arithmetic + 8 * holds + extra, bound]
            print(" ".join(f"{value:>9}" for value in row))
    print("holds: frames held by the hazard check, 8 cycles each in the total")
    for lanes in lanes_list:
        _, arithmetic, strips, extra = block_cycles(6, lanes, overhead)
        headroom = LIMIT_4K - arithmetic - 8 * hazard_holds(6, lanes) - extra
        verdict = "leaves" if headroom >= 0 else "misses by"
        print(f"lanes {lanes}: k = 64 against the {LIMIT_4K}-cycle limit {verdict} {abs(headroom)} cycles"
              + (f", at most {headroom // strips} more per strip over {strips} strips" if headroom >= 0 else ""))


# Memory images

def beat_lines_from_bytes(data):
    lines = []
    for offset in range(0, len(data), BEAT_BYTES):
        lines.append(data[offset:offset + BEAT_BYTES][::-1].hex())
    return lines


def residues_to_bytes(values):
    return b"".join(value.to_bytes(4, "little") for value in values)


def bytes_to_residues(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def write_image(path, command, data):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {command}\n")
        for line in beat_lines_from_bytes(data):
            handle.write(line + "\n")


def read_image(path):
    data = bytearray()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-f]{64}", line):
                raise ValueError(f"{path}: unparsed line {line!r}")
            data += bytes.fromhex(line)[::-1]
    return bytes(data)


IMAGES = (
    ("key.hex", "key"),
    ("seed.hex", "seed"),
    ("w0_p1.hex", "P1"),
    ("s_p2.hex", "P2"),
    ("w0_p3.hex", "P3"),
    ("w1_p4.hex", "P4"),
    ("out.hex", "P5"),
)


def case_images(key, seed, boundaries):
    data = {"key": key, "seed": seed, "P5": boundaries["P5"]}
    for name in ("P1", "P2", "P3", "P4"):
        data[name] = residues_to_bytes(boundaries[name])
    return data


def write_case(directory, command, block, key, seed, boundaries):
    os.makedirs(directory, exist_ok=True)
    data = case_images(key, seed, boundaries)
    for file_name, name in IMAGES:
        write_image(os.path.join(directory, file_name), command, data[name])
    settings = {"logk": block.logk, "rlen": block.r // R_STEP, "r": block.r, "n": block.n}
    settings.update(DEFAULT_BASES)
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write(f"// Generated by {command}\n")
        for name, value in settings.items():
            handle.write(f"{name} {value:x}\n")


def make_case(logk, r, seed_value, progress=None):
    block = Block(logk, r)
    generator = random.Random(seed_value)
    key = random_bits(generator, block.n)
    seed = random_bits(generator, block.n)
    boundaries = run_passes(block, key, seed, progress)
    return block, key, seed, boundaries


# Multiplier vectors

def mulmod_vectors(seed_value=1, random_count=3600):
    corners = [0, 1, 2, 3, P - 1, P - 2, P - 3, (P - 1) // 2, (P + 1) // 2,
               2**22, 2**22 - 1, 2**22 + 1, 2**20, 2**21, 2**23 - 2**21,
               root(1 << 20), root(1 << 20, True), root(1024), size_inverse(4096),
               size_inverse(1 << 20)]
    pairs = [(a, b) for a in corners for b in corners]
    generator = random.Random(seed_value)
    for _ in range(random_count):
        pairs.append((generator.randrange(P), generator.randrange(P)))
    return [(a, b, a * b % P) for a, b in pairs]


def mulmod_text(command):
    lines = [f"// Generated by {command}", "// a b a*b mod 7340033, hex"]
    lines += [f"{a:06x} {b:06x} {c:06x}" for a, b, c in mulmod_vectors()]
    return "\n".join(lines) + "\n"


MULMOD_COMMAND = "python3 model/gpa_model.py mulmod"


# Self-test

def first_difference(left, right):
    if len(left) != len(right):
        return f"(lengths {len(left)} and {len(right)})"
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return f"(first difference at index {index}: {a} against {b})"
    return ""


class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"selftest: {name} ... ok", flush=True)
        else:
            self.failed += 1
            print(f"selftest: {name} ... FAILED {detail}", flush=True)


def is_prime(value):
    if value < 2:
        return False
    divisor = 2
    while divisor * divisor <= value:
        if value % divisor == 0:
            return False
        divisor += 1
    return True


def package_constants(path):
    text = open(path).read()
    constants = {}
    for function in ("root_forward", "root_inverse", "size_inverse"):
        body = re.search(rf"function automatic logic \[22:0\] {function}\b(.*?)endfunction", text, re.S)
        if not body:
            raise ValueError(f"{function} not found in {path}")
        constants[function] = {int(logk): int(value) for logk, value in
                               re.findall(r"4'd(\d+):\s*return 23'd(\d+);", body.group(1))}
    prime = re.search(r"localparam logic \[22:0\] P = 23'd(\d+);", text)
    if not prime:
        raise ValueError(f"P not found in {path}")
    constants["P"] = int(prime.group(1))
    return constants


def test_field(test):
    test.check("p is prime", is_prime(P))
    test.check("3 is a primitive root", all(pow(3, (P - 1) // f, P) != 1 for f in (2, 7)))
    test.check("w_n for n = 2^20 is 2187", root(1 << 20) == 2187)
    orders_ok = True
    for logk in range(2, 11):
        n = 1 << (2 * logk)
        w = root(n)
        orders_ok &= pow(w, n, P) == 1 and pow(w, n // 2, P) == P - 1
        orders_ok &= w * root(n, True) % P == 1 and n * size_inverse(n) % P == 1
    test.check("roots have exact order n and inverses", orders_ok)
    test.check("c[i] <= n - r < p for every legal size", (1 << 20) - R_STEP < P)
    table_ok = all(f * i % P == 1 for f, i in zip(FORWARD_TABLE, INVERSE_TABLE))
    table_ok &= FORWARD_TABLE[256] == pow(root(1024), 256, P) and len(FORWARD_TABLE) == 512
    test.check("twiddle tables hold w_1024^e and its inverse, e < 512", table_ok)

    try:
        constants = package_constants(PACKAGE)
        wrong = [] if constants["P"] == P else ["P"]
        for logk in range(6, 11):
            n = 1 << (2 * logk)
            expected = {"root_forward": root(n), "root_inverse": root(n, True), "size_inverse": size_inverse(n)}
            wrong += [f"{name}({logk})" for name, value in expected.items() if constants[name].get(logk) != value]
        test.check("RTL package constants match the model", not wrong, "at " + ", ".join(wrong))
    except (OSError, ValueError) as error:
        test.check("RTL package constants match the model", False, str(error))


def test_transforms(test):
    generator = random.Random(7)
    for logk in (4, 6):
        k = 1 << logk
        values = [generator.randrange(P) for _ in range(k)]
        w_k = root(k)
        reference = dft(values, w_k)
        shuffled = [values[bit_reverse(j, logk)] for j in range(k)]
        test.check(f"DIT at k = {k} matches the plain transform", dit(shuffled, FORWARD_TABLE) == reference)
        frequency = dif(values, FORWARD_TABLE)
        test.check(f"DIF at k = {k} leaves bit-reversed order",
                   frequency == [reference[bit_reverse(j, logk)] for j in range(k)])
        back = dit(frequency, INVERSE_TABLE)
        test.check(f"inverse at k = {k} returns k times the input", back == [v * k % P for v in values])


def test_bank_map(test):
    for logk in (4, 6, 7, 8, 9, 10):
        block = Block(logk, R_STEP)
        words = block.k // RESIDUES_PER_WORD
        seen = set()
        lockstep_ok = True
        for word in range(words):
            banks = {bank_location(block, vector, word, 0)[0] for vector in range(STRIP_VECTORS)}
            lockstep_ok &= len(banks) == STRIP_VECTORS
            for vector in range(STRIP_VECTORS):
                seen.add(bank_location(block, vector, word, 0))
        fits = all(address < HALF_WORDS for _, address in seen)
        test.check(f"bank map at k = {block.k}: one place per word, lockstep lanes on distinct banks",
                   len(seen) == STRIP_VECTORS * words and lockstep_ok and fits)


def test_block(test, logk, r, seed_value):
    block = Block(logk, r)
    generator = random.Random(seed_value)
    key = random_bits(generator, block.n)
    seed = random_bits(generator, block.n)
    label = f"k = {block.k}, r = {r}"

    boundaries = run_passes(block, key, seed, lambda line: print("selftest:" + line, flush=True))
    formulas, convolution = formula_passes(block, key, seed)
    for name in ("P1", "P2", "P3", "P4"):
        test.check(f"{label}: {name} boundary matches its formula", boundaries[name] == formulas[name],
                   first_difference(boundaries[name], formulas[name]))

    integer = direct_convolution(block, key, seed)
    test.check(f"{label}: transform gives every c[i] exactly", convolution == integer,
               first_difference(convolution, integer))
    test.check(f"{label}: max c[i] <= n - r", max(integer) <= block.n - r)
    direct = direct_output(block, key, seed)
    test.check(f"{label}: y from the definition matches the long multiplication",
               direct == output_from_convolution(block, key, integer))
    test.check(f"{label}: y through the five passes matches the definition", boundaries["P5"] == direct,
               first_difference(boundaries["P5"], direct))


def test_cycles(test):
    table_ok = True
    for lanes in (2, 4):
        for logk in range(6, 11):
            _, arithmetic, _, _ = block_cycles(logk, lanes, Overhead())
            table_ok &= arithmetic == plan_formula(logk, lanes)
    test.check("pass cycles add up to 3(n/2)log2(n)/LANES + 4n/LANES", table_ok)
    test.check("k = 64 at four lanes takes 22,528 arithmetic cycles",
               block_cycles(6, 4, Overhead())[1] == 22528)
    test.check("k = 1024 at four lanes takes 8,912,896 arithmetic cycles",
               block_cycles(10, 4, Overhead())[1] == 8912896)
    test.check("three lockstep lanes take 37,888 cycles at k = 64",
               block_cycles(6, 3, Overhead())[1] == 37888)
    test.check("two lanes hold no frame for a hazard at any k",
               all(hazard_holds(logk, 2) == 0 for logk in range(6, 11)))
    test.check("k = 64 at four lanes holds 2 frames in each P4 strip, 32 in the block",
               strip_holds(6, 4, "P4") == 2 and hazard_holds(6, 4) == 32)
    test.check("four lanes hold no frame from k = 128 on",
               all(hazard_holds(logk, 4) == 0 for logk in range(7, 11)))
    overhead = Overhead(strip=10, pass_=100, block=1000)
    _, arithmetic, strips, extra = block_cycles(6, 4, overhead)
    test.check("overhead term counts 48 strips and 5 passes at k = 64",
               strips == 48 and extra == 48 * 10 + 5 * 100 + 1000)


def test_configuration(test):
    cases = [((6, 1), None), ((6, 15), None), ((6, 16), "r > n - 256"), ((6, 0), "RLEN = 0"),
             ((5, 1), "LOGK outside 6..10"), ((11, 1), "LOGK outside 6..10"), ((10, 4095), None)]
    test.check("START legality rules", all(illegal_reason(*arguments) == reason for arguments, reason in cases))
    test.check("RLEN field of 12 bits holds the largest r / 256", ((1 << 20) - R_STEP) // R_STEP < 1 << 12)


def test_images(test):
    directory = os.path.join(REPOSITORY, "build", "model", "selftest_case")
    block, key, seed, boundaries = make_case(6, 512, 3)
    write_case(directory, "python3 model/gpa_model.py selftest", block, key, seed, boundaries)
    expected = case_images(key, seed, boundaries)
    try:
        round_trip = all(read_image(os.path.join(directory, file_name)) == expected[name]
                         for file_name, name in IMAGES)
        words = bytes_to_residues(read_image(os.path.join(directory, "s_p2.hex")))
        round_trip &= words == boundaries["P2"] and max(words) < P
    except (OSError, ValueError) as error:
        test.check("memory images read back", False, str(error))
        return
    test.check("memory images read back", round_trip)


def test_committed_cases(test):
    cases = sorted(os.path.dirname(path) for path in
                   glob.glob(os.path.join(REPOSITORY, "tests", "cases", "*", "case.txt")))
    test.check("committed cases found", bool(cases))
    for directory in cases:
        name = os.path.relpath(directory, REPOSITORY)
        try:
            first_line = open(os.path.join(directory, "case.txt")).readline()
            found = re.search(r"--logk (\d+) --r (\d+) --seed (\d+)", first_line)
            if not found:
                raise ValueError(f"no generating command in {name}/case.txt")
            logk, r, seed_value = (int(value) for value in found.groups())
            block, key, seed, boundaries = make_case(logk, r, seed_value)
            expected = case_images(key, seed, boundaries)
            current = all(read_image(os.path.join(directory, file_name)) == expected[image]
                          for file_name, image in IMAGES)
            test.check(f"case {name} is current", current)
        except (OSError, ValueError) as error:
            test.check(f"case {name} is current", False, str(error))


def test_mulmod_file(test):
    try:
        committed = open(MULMOD_VECTORS).read()
    except OSError as error:
        test.check("mulmod vectors file is current", False, str(error))
        return
    expected = mulmod_text(MULMOD_COMMAND)
    test.check("mulmod vectors file is current", committed == expected,
               "(rerun " + MULMOD_COMMAND + ") " + first_difference(committed.splitlines(), expected.splitlines()))


def selftest():
    test = SelfTest()
    test_field(test)
    test_transforms(test)
    test_bank_map(test)
    test_configuration(test)
    test_cycles(test)
    for logk, rs in ((4, (64, 192)), (6, (256, 4096 - 256)), (7, (256, 16384 - 256))):
        for r in rs:
            test_block(test, logk, r, seed_value=logk * 1000 + r)
    test_images(test)
    test_committed_cases(test)
    test_mulmod_file(test)
    print(f"{test.passed} passed, {test.failed} failed")
    return 1 if test.failed else 0


# Command line

def main():
    parser = argparse.ArgumentParser(prog="gpa_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    cycles = commands.add_parser("cycles")
    cycles.add_argument("--lanes", type=int, nargs="+", default=[2, 4])
    cycles.add_argument("--strip-overhead", type=int, default=0)
    cycles.add_argument("--pass-overhead", type=int, default=0)
    cycles.add_argument("--block-overhead", type=int, default=0)

    case = commands.add_parser("case")
    case.add_argument("--logk", type=int, required=True)
    case.add_argument("--r", type=int, required=True)
    case.add_argument("--seed", type=int, default=1)
    case.add_argument("--out", required=True)

    mulmod = commands.add_parser("mulmod")
    mulmod.add_argument("--out", default=MULMOD_VECTORS)

    commands.add_parser("constants")
    commands.add_parser("selftest")

    arguments = parser.parse_args()

    if arguments.command == "cycles":
        overhead = Overhead(arguments.strip_overhead, arguments.pass_overhead, arguments.block_overhead)
        print_cycles(arguments.lanes, overhead)
        return 0

    if arguments.command == "case":
        reason = illegal_reason(arguments.logk, arguments.r // R_STEP)
        if arguments.r % R_STEP:
            reason = "r is not a multiple of 256"
        if reason:
            print(f"case: illegal configuration ({reason})", file=sys.stderr)
            return 2
        command = (f"python3 model/gpa_model.py case --logk {arguments.logk} --r {arguments.r} "
                   f"--seed {arguments.seed} --out {arguments.out}")
        block, key, seed, boundaries = make_case(arguments.logk, arguments.r, arguments.seed,
                                                 lambda line: print("case:" + line, flush=True))
        print("case: checking y against the direct convolution", flush=True)
        expected = output_from_convolution(block, key, direct_convolution(block, key, seed))
        if boundaries["P5"] != expected:
            print("case: y through the passes differs from the direct convolution", file=sys.stderr)
            return 1
        write_case(arguments.out, command, block, key, seed, boundaries)
        print(f"case: wrote {len(IMAGES) + 1} files to {arguments.out}")
        return 0

    if arguments.command == "mulmod":
        with open(arguments.out, "w") as handle:
            handle.write(mulmod_text(MULMOD_COMMAND))
        print(f"mulmod: wrote {len(mulmod_vectors())} vectors to {arguments.out}")
        return 0

    if arguments.command == "constants":
        print(f"{'logk':>4} {'n':>8} {'w_n':>8} {'w_n^-1':>8} {'n^-1':>8}")
        for logk in range(6, 11):
            n = 1 << (2 * logk)
            print(f"{logk:>4} {n:>8} {root(n):>8} {root(n, True):>8} {size_inverse(n):>8}")
        return 0

    return selftest()


if __name__ == "__main__":
    sys.exit(main())
