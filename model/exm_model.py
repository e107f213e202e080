#!/usr/bin/env python3
# ============================================================================
# exm_model.py : transaction-level reference model of the matcher
# ============================================================================

import random
import sys

# ----------------------------------------------------------------------------
# Sizes and field positions
# ----------------------------------------------------------------------------

BANKS    = 4
BUCKETS  = 256
PATTERNS = 5
KEY_W    = 104
AGE_W    = 11

KEY_MASK = (1 << KEY_W) - 1
AGE_MASK = (1 << AGE_W) - 1

WORD_PATTERN_LSB = 104
WORD_VALID       = 107
WORD_ONESHOT     = 108
WORD_EXPIRY_LSB  = 109
WORD_CHECK_LSB   = 120

RESET_SEEDS = (
    0x9E3779B97F4A7C15,
    0xC2B2AE3D27D4EB4F,
    0x165667B19E3779F9,
    0xD6E8FEB86659FD93,
)

SBOX = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD,
        0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)

# ----------------------------------------------------------------------------
# Bucket hash
# ----------------------------------------------------------------------------

SUB_BYTE = tuple(SBOX[value & 0xF] | (SBOX[value >> 4] << 4) for value in range(256))


def _perm_bit(index):
    return index if index == 63 else (16 * index) % 63


# PERM is linear, so it is applied byte by byte from precomputed tables.
PERM_BYTE = tuple(
    tuple(
        sum(1 << _perm_bit(8 * byte + bit) for bit in range(8) if value >> bit & 1)
        for value in range(256)
    )
    for byte in range(8)
)


def sub64(value):
    result = 0
    for byte in range(8):
        result |= SUB_BYTE[(value >> (8 * byte)) & 0xFF] << (8 * byte)
    return result


def perm64(value):
    result = 0
    for byte in range(8):
        result |= PERM_BYTE[byte][(value >> (8 * byte)) & 0xFF]
    return result


def perm64_bitwise(value):
    result = 0
    for index in range(64):
        if value >> index & 1:
            result |= 1 << _perm_bit(index)
    return result


def rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def rotl64(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & ((1 << 64) - 1)


def fold8(value):
    """Byte k is rotated left by k, so every key nibble reaches all bucket bits."""
    bucket = 0
    for byte in range(8):
        bucket ^= rotl8((value >> (8 * byte)) & 0xFF, byte)
    return bucket


def bucket_hash(seed, pattern, key):
    seed_swapped = ((seed & 0xFFFFFFFF) << 32) | (seed >> 32)
    a = (key & ((1 << 64) - 1)) ^ seed
    b = (((pattern & 7) << 40) | (key >> 64)) ^ seed_swapped
    u = sub64(perm64(sub64(a)) ^ rotl64(perm64(sub64(b)), 2))
    return fold8(u)


def linear_hash(seed, pattern, key):
    """The bucket hash without its S-boxes, a linear hash for comparison."""
    seed_swapped = ((seed & 0xFFFFFFFF) << 32) | (seed >> 32)
    a = (key & ((1 << 64) - 1)) ^ seed
    b = (((pattern & 7) << 40) | (key >> 64)) ^ seed_swapped
    return fold8(perm64(a) ^ rotl64(perm64(b), 2))


# ----------------------------------------------------------------------------
# SEC-DED codes
# ----------------------------------------------------------------------------

class Code:
    def __init__(self, data_width, hamming_width):
        self.data_width    = data_width
        self.hamming_width = hamming_width
        self.width         = data_width + hamming_width + 1
        self.last_position = data_width + hamming_width
        self.data_position = [
            position for position in range(1, self.last_position + 1)
            if position & (position - 1)
        ]
        assert len(self.data_position) == data_width
        self.byte_check = []
        for byte in range((data_width + 7) // 8):
            positions = self.data_position[8 * byte:8 * byte + 8]
            table = []
            for value in range(256):
                check = 0
                for bit, position in enumerate(positions):
                    if value >> bit & 1:
                        check ^= position
                table.append(check)
            self.byte_check.append(table)

    def hamming(self, data):
        check = 0
        for byte, table in enumerate(self.byte_check):
            check ^= table[(data >> (8 * byte)) & 0xFF]
        return check

    def hamming_bitwise(self, data):
        check = 0
        for index, position in enumerate(self.data_position):
            if data >> index & 1:
                check ^= position
        return check

    def encode(self, data):
        data &= (1 << self.data_width) - 1
        check = self.hamming(data)
        parity = (bin(data).count("1") + bin(check).count("1")) & 1
        return data | (check << self.data_width) | (parity << (self.width - 1))

    def bit_of_position(self, position):
        if position == 0:
            return self.width - 1
        if position & (position - 1) == 0:
            return self.data_width + position.bit_length() - 1
        return self.data_position.index(position)

    def decode(self, word):
        """Return (corrected word, status), status 'ok', 'corrected' or 'uncorrectable'."""
        data = word & ((1 << self.data_width) - 1)
        stored = (word >> self.data_width) & ((1 << self.hamming_width) - 1)
        syndrome = self.hamming(data) ^ stored
        parity = bin(word).count("1") & 1
        if syndrome == 0 and parity == 0:
            return word, "ok"
        if parity == 0:
            return word, "uncorrectable"
        if syndrome > self.last_position:
            return word, "uncorrectable"
        return word ^ (1 << self.bit_of_position(syndrome)), "corrected"


WAY_CODE    = Code(120, 7)
RESULT_CODE = Code(32, 6)

# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------


def pack_way(key, pattern, valid, oneshot, expiry):
    data = ((key & KEY_MASK)
            | (pattern & 7) << WORD_PATTERN_LSB
            | (valid & 1) << WORD_VALID
            | (oneshot & 1) << WORD_ONESHOT
            | (expiry & AGE_MASK) << WORD_EXPIRY_LSB)
    return WAY_CODE.encode(data)


def unpack_way(word):
    return {
        "key":     word & KEY_MASK,
        "pattern": (word >> WORD_PATTERN_LSB) & 7,
        "valid":   (word >> WORD_VALID) & 1,
        "oneshot": (word >> WORD_ONESHOT) & 1,
        "expiry":  (word >> WORD_EXPIRY_LSB) & AGE_MASK,
        "check":   (word >> WORD_CHECK_LSB) & 0xFF,
    }


def pack_insert(key, result, pattern, oneshot, lifetime):
    return ((key & KEY_MASK) << 44
            | (result & 0xFFFFFFFF) << 12
            | (pattern & 7) << 9
            | (oneshot & 1) << 8
            | (lifetime & 0xFF))


def unpack_insert(data):
    return {
        "key":      (data >> 44) & KEY_MASK,
        "result":   (data >> 12) & 0xFFFFFFFF,
        "pattern":  (data >> 9) & 7,
        "oneshot":  (data >> 8) & 1,
        "lifetime": data & 0xFF,
    }


def result_address(way, bank, bucket):
    return (way << 10) | (bank << 8) | bucket


def expired(now, stamp):
    return 1 <= ((now - stamp) & AGE_MASK) <= 1023


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

STATUS      = 0x00
CONTROL     = 0x01
PATTERN_EN  = 0x02
AGE_UNIT    = 0x03
SCAN_IVL_LO = 0x04
SCAN_IVL_HI = 0x05
ECC_WAY     = 0x06
ECC_RESULT  = 0x07
MASK_BASE   = 0x10
SEED_BASE   = 0x30

STATUS_DONE = 1
STATUS_BAD  = 3

COUNTERS = (
    [("PROBES%d" % p, 0x80 + 2 * p) for p in range(PATTERNS)]
    + [("HITS%d" % p, 0x90 + 2 * p) for p in range(PATTERNS)]
    + [("INSERTS", 0xA0), ("INS_FULL", 0xA2), ("REPLAYS", 0xA4),
       ("WAY_CORR", 0xA6), ("WAY_UNCORR", 0xA8), ("RES_CORR", 0xAA),
       ("RES_UNCORR", 0xAC), ("EXPIRED", 0xAE), ("CONSUMED", 0xB0)]
)
COUNTER_AT = {address: name for name, address in COUNTERS}

# Bits of each read-write register that hold state; the rest read as 0.
RW_BITS = {CONTROL: 0x0000, PATTERN_EN: 0x000F, AGE_UNIT: 0xFFFF,
           SCAN_IVL_LO: 0xFFFF, SCAN_IVL_HI: 0xFFFF,
           ECC_WAY: 0xFFFF, ECC_RESULT: 0x7F7F}
for _pattern in range(1, 5):
    for _word in range(7):
        RW_BITS[MASK_BASE + 8 * (_pattern - 1) + _word] = 0x00FF if _word == 6 else 0xFFFF
for _address in range(SEED_BASE, SEED_BASE + 16):
    RW_BITS[_address] = 0xFFFF


def scan_interval_reset(ways):
    return 1062500 * 1000 // (256 * ways)


# ----------------------------------------------------------------------------
# Matcher
# ----------------------------------------------------------------------------

class Matcher:
    def __init__(self, ways=4):
        assert 3 <= ways <= 6
        self.ways = ways
        self.reset()

    # reset and clearing sweep

    def reset(self):
        interval = scan_interval_reset(self.ways)
        self.registers = {address: 0 for address in RW_BITS}
        self.registers[AGE_UNIT]    = 0x03E8
        self.registers[SCAN_IVL_LO] = interval & 0xFFFF
        self.registers[SCAN_IVL_HI] = interval >> 16
        for pattern in range(1, 5):
            for word in range(7):
                address = MASK_BASE + 8 * (pattern - 1) + word
                self.registers[address] = RW_BITS[address]
        for bank in range(BANKS):
            for word in range(4):
                self.registers[SEED_BASE + 4 * bank + word] = (RESET_SEEDS[bank] >> (16 * word)) & 0xFFFF
        self.counters = {name: 0 for name, _ in COUNTERS}
        self.holding = 0
        self.age = 0
        self.age_pulses = 0
        self.scan_position = 0
        self.table = [[[None] * self.ways for _ in range(BUCKETS)] for _ in range(BANKS)]
        self.results = {}
        self.clear()

    def staged_seed(self, bank):
        return sum(self.registers[SEED_BASE + 4 * bank + word] << (16 * word) for word in range(4))

    def staged_mask(self, pattern):
        return sum(self.registers[MASK_BASE + 8 * (pattern - 1) + word] << (16 * word) for word in range(7))

    def clear(self):
        self.seeds = [self.staged_seed(bank) for bank in range(BANKS)]
        self.masks = [KEY_MASK] + [self.staged_mask(pattern) for pattern in range(1, 5)]
        for bank in range(BANKS):
            for bucket in range(BUCKETS):
                for way in range(self.ways):
                    self.table[bank][bucket][way] = 0

    # register access

    def write_register(self, address, value):
        value &= 0xFFFF
        if address not in RW_BITS:
            return STATUS_BAD
        if address == CONTROL:
            if value & 1:
                self.clear()
            return STATUS_DONE
        self.registers[address] = value & RW_BITS[address]
        return STATUS_DONE

    def read_register(self, address):
        if address == STATUS:
            return STATUS_DONE, 0
        if address in RW_BITS:
            return STATUS_DONE, self.registers[address]
        if address in COUNTER_AT:
            count = self.counters[COUNTER_AT[address]]
            self.holding = count >> 16
            return STATUS_DONE, count & 0xFFFF
        if address - 1 in COUNTER_AT:
            return STATUS_DONE, self.holding
        return STATUS_BAD, 0

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # age counter

    def age_tick(self):
        self.age_pulses += 1
        if self.age_pulses >= max(self.registers[AGE_UNIT], 1):
            self.age_pulses = 0
            self.age = (self.age + 1) & AGE_MASK

    # bank read, as every read operation sees it

    def read_way(self, bank, bucket, way):
        word, status = WAY_CODE.decode(self.table[bank][bucket][way])
        if status == "corrected":
            self.count("WAY_CORR")
        elif status == "uncorrectable":
            self.count("WAY_UNCORR")
        return word, status

    def probe(self, pattern, key):
        """One probe in all banks: list of (bank, bucket, [(word, status) per way])."""
        rows = []
        for bank in range(BANKS):
            bucket = bucket_hash(self.seeds[bank], pattern, key)
            ways = [self.read_way(bank, bucket, way) for way in range(self.ways)]
            rows.append((bank, bucket, ways))
        return rows

    @staticmethod
    def way_valid(word, status):
        return status != "uncorrectable" and (word >> WORD_VALID) & 1 == 1

    @staticmethod
    def first_hit(rows, pattern, key):
        for bank, bucket, ways in rows:
            for way, (word, status) in enumerate(ways):
                if not Matcher.way_valid(word, status):
                    continue
                fields = unpack_way(word)
                if fields["key"] == key and fields["pattern"] == pattern:
                    return bank, bucket, way, fields
        return None

    # ECC test control

    @staticmethod
    def flip_mask(register, index_bits, width):
        mask = 0
        for shift in (0, 8):
            index = (register >> shift) & index_bits
            armed = (register >> (shift + index_bits.bit_length())) & 1
            if armed and index < width:
                mask |= 1 << index
        return mask

    # insert

    def insert(self, key, result, pattern, oneshot, lifetime):
        """Return a dict with 'full' and, when stored, 'bank', 'bucket', 'way', 'update'."""
        self.count("INSERTS")
        if pattern > 4:
            self.count("INS_FULL")
            return {"full": True}

        key &= self.masks[pattern]
        rows = self.probe(pattern, key)
        hit = self.first_hit(rows, pattern, key)
        if hit:
            bank, bucket, way, _ = hit
            update = True
        else:
            update = False
            loads = [sum(self.way_valid(*entry) for entry in ways) for _, _, ways in rows]
            bank = min(range(BANKS), key=lambda index: (loads[index], index))
            if loads[bank] == self.ways:
                self.count("INS_FULL")
                return {"full": True}
            bucket = rows[bank][1]
            way = next(index for index, entry in enumerate(rows[bank][2]) if not self.way_valid(*entry))

        expiry = (self.age + lifetime) & AGE_MASK
        word = pack_way(key, pattern, 1, oneshot, expiry)
        word ^= self.flip_mask(self.registers[ECC_WAY], 0x7F, 128)
        result_word = RESULT_CODE.encode(result)
        result_word ^= self.flip_mask(self.registers[ECC_RESULT], 0x3F, 39)
        self.registers[ECC_WAY] &= ~0x8080
        self.registers[ECC_RESULT] &= ~0x4040

        self.table[bank][bucket][way] = word
        self.results[result_address(way, bank, bucket)] = result_word
        return {"full": False, "bank": bank, "bucket": bucket, "way": way, "update": update}

    def insert_word(self, data):
        fields = unpack_insert(data)
        return self.insert(fields["key"], fields["result"], fields["pattern"],
                           fields["oneshot"], fields["lifetime"])

    # lookup

    def lookup(self, key):
        """Return (hit, pattern, result) as the response carries them."""
        enables = self.registers[PATTERN_EN]
        chain = [0] + [pattern for pattern in range(1, 5) if enables >> (pattern - 1) & 1]
        for pattern in chain:
            masked = key & self.masks[pattern]
            self.count("PROBES%d" % pattern)
            hit = self.first_hit(self.probe(pattern, masked), pattern, masked)
            if hit is None:
                continue

            bank, bucket, way, fields = hit
            if fields["oneshot"]:
                self.table[bank][bucket][way] = 0
                self.count("CONSUMED")

            # A result word with a double error is answered as a miss and is
            # not counted in HITS.
            result_word, status = RESULT_CODE.decode(self.results[result_address(way, bank, bucket)])
            if status == "uncorrectable":
                self.count("RES_UNCORR")
                return 0, 0, 0
            self.count("HITS%d" % pattern)
            if status == "corrected":
                self.count("RES_CORR")
            return 1, pattern, result_word & 0xFFFFFFFF
        return 0, 0, 0

    # aging scanner

    def scanner_step(self):
        """One scanner read and at most one write: return the bank written, or None."""
        bucket, way = divmod(self.scan_position, self.ways)
        writes = []
        for bank in range(BANKS):
            word, status = self.read_way(bank, bucket, way)
            stale = self.way_valid(word, status) and expired(self.age, unpack_way(word)["expiry"])
            if status == "uncorrectable" or stale:
                writes.append((bank, 0, stale))
            elif status == "corrected":
                writes.append((bank, word, False))

        if not writes:
            self.scan_position = (self.scan_position + 1) % (BUCKETS * self.ways)
            return None

        bank, word, stale = writes[0]
        self.table[bank][bucket][way] = word
        if stale:
            self.count("EXPIRED")
        return bank

    def scanner_sweep(self):
        """Scanner steps until the position has wrapped to where it started."""
        start = self.scan_position
        steps = 0
        while True:
            self.scanner_step()
            steps += 1
            if self.scan_position == start:
                return steps

    # inspection, which the testbench cannot do

    def entries(self):
        for bank in range(BANKS):
            for bucket in range(BUCKETS):
                for way in range(self.ways):
                    word, status = WAY_CODE.decode(self.table[bank][bucket][way])
                    if self.way_valid(word, status):
                        yield bank, bucket, way, unpack_way(word)


# ============================================================================
# Self-test
# ============================================================================

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def random_key(generator):
    return generator.getrandbits(KEY_W)


@test
def test_perm_tables():
    generator = random.Random(1)
    assert sorted(_perm_bit(index) for index in range(64)) == list(range(64))
    for _ in range(200):
        value = generator.getrandbits(64)
        assert perm64(value) == perm64_bitwise(value)


@test
def test_sbox_is_permutation():
    assert sorted(SBOX) == list(range(16))
    assert sub64(0) == 0xCCCCCCCCCCCCCCCC


@test
def test_hash_against_bitwise_form():
    generator = random.Random(14)

    def substitute(value):
        return sum(SBOX[(value >> (4 * nibble)) & 0xF] << (4 * nibble) for nibble in range(16))

    for _ in range(300):
        seed, pattern, key = generator.getrandbits(64), generator.randrange(8), random_key(generator)
        a = (key % (1 << 64)) ^ seed
        b = ((pattern << 40) + (key >> 64)) ^ (((seed % (1 << 32)) << 32) + (seed >> 32))
        spread_b = perm64_bitwise(substitute(b))
        spread_b = ((spread_b << 2) | (spread_b >> 62)) % (1 << 64)
        u = substitute(perm64_bitwise(substitute(a)) ^ spread_b)
        bucket = 0
        for bit in range(8):
            for byte in range(8):
                bucket ^= ((u >> (8 * byte + bit)) & 1) << ((bit + byte) % 8)
        assert bucket_hash(seed, pattern, key) == bucket


@test
def test_hash_range_and_spread():
    generator = random.Random(2)
    counts = [0] * BUCKETS
    for _ in range(25600):
        counts[bucket_hash(RESET_SEEDS[0], 0, random_key(generator))] += 1
    assert min(counts) > 50 and max(counts) < 160, (min(counts), max(counts))


@test
def test_hash_uses_every_input():
    generator = random.Random(13)
    keys = [random_key(generator) for _ in range(8)]
    for bit in range(KEY_W):
        assert any(bucket_hash(RESET_SEEDS[1], 2, key) != bucket_hash(RESET_SEEDS[1], 2, key ^ (1 << bit))
                   for key in keys), bit
    assert len({bucket_hash(RESET_SEEDS[1], pattern, 0) for pattern in range(8)}) == 8


@test
def test_hash_near_keys_spread():
    # Keys one bit apart must collide in a second bank at about the random rate (1/256)
    # once they collide in bank 0, which is what d-left needs of the four seeds.
    generator = random.Random(12)
    first = both = 0
    for _ in range(200):
        key = random_key(generator)
        for bit in range(KEY_W):
            near = key ^ (1 << bit)
            if bucket_hash(RESET_SEEDS[0], 0, key) != bucket_hash(RESET_SEEDS[0], 0, near):
                continue
            first += 1
            both += bucket_hash(RESET_SEEDS[1], 0, key) == bucket_hash(RESET_SEEDS[1], 0, near)
    assert first > 0
    assert both <= 3 * first / 256, "%d of %d bank-0 collisions repeat in bank 1" % (both, first)


@test
def test_hamming_tables():
    generator = random.Random(15)
    for code in (WAY_CODE, RESULT_CODE):
        for _ in range(300):
            data = generator.getrandbits(code.data_width)
            assert code.hamming(data) == code.hamming_bitwise(data)


@test
def test_zero_word_is_codeword():
    assert WAY_CODE.encode(0) == 0
    assert RESULT_CODE.encode(0) == 0
    assert WAY_CODE.decode(0) == (0, "ok")


@test
def test_secded_single_errors():
    generator = random.Random(3)
    for code in (WAY_CODE, RESULT_CODE):
        for _ in range(20):
            word = code.encode(generator.getrandbits(code.data_width))
            assert code.decode(word) == (word, "ok")
            for bit in range(code.width):
                assert code.decode(word ^ (1 << bit)) == (word, "corrected"), (code.width, bit)


@test
def test_secded_double_errors():
    generator = random.Random(4)
    for code in (WAY_CODE, RESULT_CODE):
        for _ in range(2000):
            word = code.encode(generator.getrandbits(code.data_width))
            first, second = generator.sample(range(code.width), 2)
            assert code.decode(word ^ (1 << first) ^ (1 << second))[1] == "uncorrectable"


@test
def test_result_syndrome_beyond_word():
    word = RESULT_CODE.encode(0x12345678)
    found = 0
    for first in range(39):
        for second in range(first + 1, 39):
            for third in range(second + 1, 39):
                bad = word ^ (1 << first) ^ (1 << second) ^ (1 << third)
                data = bad & 0xFFFFFFFF
                syndrome = RESULT_CODE.hamming(data) ^ ((bad >> 32) & 0x3F)
                if syndrome > 38:
                    assert RESULT_CODE.decode(bad)[1] == "uncorrectable"
                    found += 1
    assert found > 0


@test
def test_check_bit_positions():
    assert WAY_CODE.data_position[:4] == [3, 5, 6, 7]
    assert WAY_CODE.bit_of_position(1) == 120
    assert WAY_CODE.bit_of_position(64) == 126
    assert WAY_CODE.bit_of_position(0) == 127
    assert WAY_CODE.bit_of_position(127) == 119
    assert RESULT_CODE.bit_of_position(32) == 37
    assert RESULT_CODE.bit_of_position(38) == 31
    assert WAY_CODE.encode(1) == 1 | (3 << 120) | (1 << 127)
    assert RESULT_CODE.encode(1) == 1 | (3 << 32) | (1 << 38)


@test
def test_packing_round_trip():
    generator = random.Random(5)
    for _ in range(200):
        fields = {"key": random_key(generator), "result": generator.getrandbits(32),
                  "pattern": generator.randrange(8), "oneshot": generator.randrange(2),
                  "lifetime": generator.getrandbits(8)}
        assert unpack_insert(pack_insert(**fields)) == fields
        word = pack_way(fields["key"], fields["pattern"], 1, fields["oneshot"], 0x5A5)
        unpacked = unpack_way(word)
        assert (unpacked["key"], unpacked["valid"], unpacked["expiry"]) == (fields["key"], 1, 0x5A5)
    assert pack_way(0, 0, 1, 0, 0) & ((1 << 120) - 1) == 1 << 107
    assert pack_insert(0, 0, 4, 0, 0) == 4 << 9


@test
def test_reset_registers():
    matcher = Matcher()
    assert matcher.read_register(AGE_UNIT) == (STATUS_DONE, 0x03E8)
    interval = matcher.read_register(SCAN_IVL_LO)[1] | matcher.read_register(SCAN_IVL_HI)[1] << 16
    assert interval == 1037597
    assert matcher.read_register(MASK_BASE + 6) == (STATUS_DONE, 0x00FF)
    assert matcher.seeds == list(RESET_SEEDS)
    assert matcher.masks == [KEY_MASK] * 5
    assert matcher.read_register(0x08) == (STATUS_BAD, 0)
    assert matcher.write_register(0xA0, 1) == STATUS_BAD
    assert Matcher(ways=6).read_register(SCAN_IVL_LO)[1] == scan_interval_reset(6) & 0xFFFF


@test
def test_counter_holding_register():
    matcher = Matcher()
    matcher.counters["HITS2"] = 0x0003FFFF
    assert matcher.read_register(0x94) == (STATUS_DONE, 0xFFFF)
    matcher.counters["HITS2"] = 0
    assert matcher.read_register(0x95) == (STATUS_DONE, 0x0003)


@test
def test_insert_then_exact_hit():
    matcher = Matcher()
    key = 0x0A000001_C0A80001_1F90_0050_06
    assert not matcher.insert(key, 0xDEADBEEF, 0, 0, 10)["full"]
    assert matcher.lookup(key) == (1, 0, 0xDEADBEEF)
    assert matcher.lookup(key ^ 1) == (0, 0, 0)
    assert matcher.counters["PROBES0"] == 2 and matcher.counters["HITS0"] == 1


@test
def test_update_in_place():
    matcher = Matcher()
    key = 0x1234
    first = matcher.insert(key, 1, 0, 0, 5)
    second = matcher.insert(key, 2, 0, 1, 9)
    assert second["update"] and (second["bank"], second["way"]) == (first["bank"], first["way"])
    assert len(list(matcher.entries())) == 1
    assert matcher.lookup(key) == (1, 0, 2)
    assert matcher.lookup(key) == (0, 0, 0)


@test
def test_dleft_placement():
    matcher = Matcher()
    generator = random.Random(6)
    refused = 0
    for _ in range(BANKS * BUCKETS * matcher.ways):
        key = random_key(generator)
        buckets = [bucket_hash(matcher.seeds[bank], 0, key) for bank in range(BANKS)]
        valid = [[matcher.table[bank][buckets[bank]][way] >> WORD_VALID & 1 for way in range(matcher.ways)]
                 for bank in range(BANKS)]
        loads = [sum(row) for row in valid]
        outcome = matcher.insert(key, 0, 0, 0, 0)
        if min(loads) == matcher.ways:
            assert outcome["full"]
            refused += 1
            continue
        bank = loads.index(min(loads))
        assert (outcome["bank"], outcome["bucket"]) == (bank, buckets[bank]), (loads, outcome)
        assert outcome["way"] == valid[bank].index(0), (valid[bank], outcome)
    assert refused > 0, "no insert was refused, so the full case went untested"


@test
def test_full_bucket_refused():
    matcher = Matcher()
    generator = random.Random(7)
    base = random_key(generator)
    target = [bucket_hash(matcher.seeds[bank], 0, base) for bank in range(BANKS)]
    for bank in range(BANKS):
        for way in range(matcher.ways):
            matcher.table[bank][target[bank]][way] = pack_way(base ^ (1 + way + 8 * bank), 0, 1, 0, 0)
    assert matcher.insert(base, 7, 0, 0, 0) == {"full": True}
    assert matcher.counters["INS_FULL"] == 1

    matcher.table[2][target[2]][1] = 0
    outcome = matcher.insert(base, 8, 0, 0, 0)
    assert (outcome["bank"], outcome["way"], outcome["update"]) == (2, 1, False)
    assert matcher.insert(base, 9, 0, 0, 0)["update"]
    assert matcher.lookup(base) == (1, 0, 9)


@test
def test_pattern_above_four_refused():
    matcher = Matcher()
    for pattern in (5, 6, 7):
        assert matcher.insert(0x55, 1, pattern, 0, 0)["full"]
    assert matcher.counters["INS_FULL"] == 3 and matcher.counters["INSERTS"] == 3
    assert list(matcher.entries()) == []


@test
def test_pattern_fallback_order():
    matcher = Matcher()
    address_mask = ((1 << 32) - 1) << 72 | ((1 << 32) - 1) << 40
    set_mask(matcher, 1, KEY_MASK ^ 0xFFFF << 24)
    set_mask(matcher, 2, address_mask)
    matcher.write_register(CONTROL, 1)
    key = 0x0A000001_C0A80001_1F90_0050_06
    matcher.insert(key, 0x22, 2, 0, 0)
    matcher.insert(key, 0x11, 1, 0, 0)
    assert matcher.lookup(key) == (0, 0, 0)
    matcher.write_register(PATTERN_EN, 0b0010)
    assert matcher.lookup(key ^ 0xFFFF0000) == (1, 2, 0x22)
    matcher.write_register(PATTERN_EN, 0b0011)
    assert matcher.lookup(key) == (1, 1, 0x11)
    assert matcher.lookup(key ^ 0xFFFF0000) == (1, 2, 0x22)
    matcher.insert(key, 0x00, 0, 0, 0)
    assert matcher.lookup(key) == (1, 0, 0x00)
    assert matcher.counters["PROBES0"] == 5 and matcher.counters["PROBES2"] == 2


def set_mask(matcher, pattern, mask):
    for word in range(7):
        matcher.write_register(MASK_BASE + 8 * (pattern - 1) + word, (mask >> (16 * word)) & 0xFFFF)


@test
def test_staging_takes_effect_at_clear():
    matcher = Matcher()
    key = 0xABCDEF
    matcher.insert(key, 5, 0, 0, 0)
    matcher.write_register(SEED_BASE + 4 * 2, 0x1111)
    set_mask(matcher, 1, 0)
    assert matcher.seeds[2] == RESET_SEEDS[2] and matcher.masks[1] == KEY_MASK
    assert matcher.lookup(key) == (1, 0, 5)
    matcher.write_register(CONTROL, 1)
    assert matcher.seeds[2] == (RESET_SEEDS[2] & ~0xFFFF) | 0x1111
    assert matcher.masks[1] == 0
    assert matcher.lookup(key) == (0, 0, 0)
    assert list(matcher.entries()) == []
    assert matcher.read_register(CONTROL) == (STATUS_DONE, 0)


@test
def test_masked_key_stored():
    matcher = Matcher()
    set_mask(matcher, 3, KEY_MASK ^ 0xFFFF00)
    matcher.write_register(CONTROL, 1)
    matcher.write_register(PATTERN_EN, 0b0100)
    outcome = matcher.insert(0x1234_5678_9A, 3, 3, 0, 0)
    entry = unpack_way(matcher.table[outcome["bank"]][outcome["bucket"]][outcome["way"]])
    assert entry["key"] == 0x1234_0000_9A and entry["pattern"] == 3
    assert matcher.lookup(0x1234_ABCD_9A) == (1, 3, 3)


@test
def test_oneshot_consumed_once():
    matcher = Matcher()
    matcher.insert(0x77, 9, 0, 1, 0)
    assert matcher.lookup(0x77) == (1, 0, 9)
    assert matcher.lookup(0x77) == (0, 0, 0)
    assert matcher.counters["CONSUMED"] == 1


@test
def test_age_counter():
    matcher = Matcher()
    for _ in range(999):
        matcher.age_tick()
    assert matcher.age == 0
    matcher.age_tick()
    assert matcher.age == 1
    matcher.write_register(AGE_UNIT, 0)
    for _ in range(2047):
        matcher.age_tick()
    assert matcher.age == 0


@test
def test_expiry_rule():
    assert not expired(10, 10)
    assert expired(11, 10)
    assert expired(10 + 1023, 10)
    assert not expired(10 + 1024, 10)
    assert expired(3, 2040)
    assert not expired(2040, 3)


@test
def test_scanner_expires_and_keeps():
    matcher = Matcher()
    matcher.write_register(AGE_UNIT, 1)
    matcher.insert(0x100, 1, 0, 0, 2)
    matcher.insert(0x200, 2, 0, 0, 200)
    matcher.age_tick()
    matcher.age_tick()
    matcher.scanner_sweep()
    assert matcher.lookup(0x100) == (1, 0, 1)
    matcher.age_tick()
    assert matcher.lookup(0x100) == (1, 0, 1)
    matcher.scanner_sweep()
    assert matcher.lookup(0x100) == (0, 0, 0)
    assert matcher.lookup(0x200) == (1, 0, 2)
    assert matcher.counters["EXPIRED"] == 1


@test
def test_scanner_one_bank_per_read():
    matcher = Matcher()
    for bank in range(BANKS):
        matcher.table[bank][0][0] = pack_way(bank + 1, 0, 1, 0, 2000)
    matcher.age = 100
    written = [matcher.scanner_step() for _ in range(5)]
    assert written == [0, 1, 2, 3, None]
    assert matcher.scan_position == 1
    assert matcher.counters["EXPIRED"] == 4


@test
def test_ecc_way_single_error_hits():
    matcher = Matcher()
    matcher.write_register(ECC_WAY, 0x80 | 17)
    outcome = matcher.insert(0x4242, 3, 0, 0, 0)
    assert matcher.read_register(ECC_WAY) == (STATUS_DONE, 17)
    assert matcher.lookup(0x4242) == (1, 0, 3)
    assert matcher.counters["WAY_CORR"] == 1
    assert matcher.scanner_sweep() == BUCKETS * matcher.ways + 1
    word = matcher.table[outcome["bank"]][outcome["bucket"]][outcome["way"]]
    assert WAY_CODE.decode(word)[1] == "ok"


@test
def test_ecc_way_double_error_misses():
    matcher = Matcher()
    matcher.write_register(ECC_WAY, 0x8080 | 5 | 99 << 8)
    first = matcher.insert(0x4343, 3, 0, 0, 0)
    assert matcher.lookup(0x4343) == (0, 0, 0)
    assert matcher.counters["WAY_UNCORR"] == 1
    again = matcher.insert(0x4343, 4, 0, 0, 0)
    assert not again["update"] and again["bank"] == first["bank"] and again["way"] == first["way"]
    assert matcher.lookup(0x4343) == (1, 0, 4)


@test
def test_ecc_same_bit_twice_is_single():
    matcher = Matcher()
    matcher.write_register(ECC_WAY, 0x8080 | 9 | 9 << 8)
    matcher.insert(0x4444, 3, 0, 0, 0)
    assert matcher.lookup(0x4444) == (1, 0, 3)
    assert matcher.counters["WAY_CORR"] == 1


@test
def test_ecc_result_errors():
    matcher = Matcher()
    matcher.write_register(ECC_RESULT, 0x40 | 38)
    matcher.insert(0x5151, 0xCAFE, 0, 0, 0)
    assert matcher.read_register(ECC_RESULT) == (STATUS_DONE, 38)
    assert matcher.lookup(0x5151) == (1, 0, 0xCAFE)
    assert matcher.counters["RES_CORR"] == 1

    matcher.write_register(ECC_RESULT, 0x4040 | 1 | 40 << 8)
    matcher.insert(0x5252, 0xBEEF, 0, 0, 0)
    assert matcher.lookup(0x5252) == (1, 0, 0xBEEF)
    assert matcher.counters["RES_CORR"] == 2


@test
def test_ecc_result_double_error_final_miss():
    matcher = Matcher()
    set_mask(matcher, 1, KEY_MASK ^ 0xFF)
    matcher.write_register(CONTROL, 1)
    matcher.write_register(PATTERN_EN, 0b0001)
    matcher.insert(0x6100, 0x61, 1, 0, 0)
    matcher.write_register(ECC_RESULT, 0x4040 | 2 | 7 << 8)
    matcher.insert(0x6161, 0x62, 0, 1, 0)
    assert matcher.lookup(0x6161) == (0, 0, 0)
    assert matcher.counters["PROBES1"] == 0
    assert matcher.counters["RES_UNCORR"] == 1 and matcher.counters["CONSUMED"] == 1
    assert matcher.lookup(0x6161) == (1, 1, 0x61)


@test
def test_injection_waits_for_stored_insert():
    matcher = Matcher()
    matcher.write_register(ECC_WAY, 0x80 | 3)
    matcher.insert(0x1, 0, 6, 0, 0)
    assert matcher.read_register(ECC_WAY) == (STATUS_DONE, 0x83)


@test
def test_result_address_layout():
    assert result_address(3, 2, 0x45) == 0xE45
    matcher = Matcher(ways=5)
    outcome = matcher.insert(0x99, 0x12345, 0, 0, 0)
    assert result_address(outcome["way"], outcome["bank"], outcome["bucket"]) in matcher.results


# Tests that fail against the specification as written, with the reason.
LISTED_MISSES = {
    "test_hash_near_keys_spread":
        "one nibble of K[63:0] changes only one half of the folded bucket, "
        "so near keys collide together in several banks",
}


def self_test():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %-40s %s: %s" % (function.__name__, type(error).__name__, error))
            if function.__name__ in LISTED_MISSES:
                print("     listed miss: %s" % LISTED_MISSES[function.__name__])
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
