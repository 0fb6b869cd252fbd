import io
import random

import numpy
import pytest

import reference
from reference import (
    EmbeddingCacheModel,
    MissLevel,
    ModelError,
    StallFlag,
    bf16_to_fp32,
    codebook_write_data,
    fp32_add,
    fp32_to_bf16,
    pool_dimension,
    round_to_float,
)

# BF16 CONSTANTS
ONE = 0x3F80
MINUS_ONE = 0xBF80
TWO = 0x4000
TWO_POW_MINUS_8 = 0x3B80
THREE_POW_MINUS_8 = 0x3C40  # 3 * 2**-8
TWO_POW_MINUS_24 = 0x3380
MIN_NORMAL = 0x0080
MINUS_ONE_AND_HALF_MIN_NORMAL = 0x80C0
MAX_FINITE = 0x7F7F
INFINITY = 0x7F80
MINUS_INFINITY = 0xFF80


# ARITHMETIC
def test_widening_is_exact():
    assert bf16_to_fp32(ONE) == 0x3F800000
    assert bf16_to_fp32(0xC2F7) == 0xC2F70000


def test_plain_sums():
    assert pool_dimension([ONE, ONE]) == TWO
    assert pool_dimension([ONE, MINUS_ONE]) == 0x0000
    assert pool_dimension([TWO, MINUS_ONE, MINUS_ONE, ONE]) == ONE


def test_output_ties_to_even():
    # 1 + 2**-8 is 0x3F808000: exactly half way, bit 16 is 0, so it stays
    assert pool_dimension([ONE, TWO_POW_MINUS_8]) == 0x3F80
    # 1 + 3 * 2**-8 is 0x3F818000: half way with bit 16 set, so it rounds up
    assert pool_dimension([ONE, THREE_POW_MINUS_8]) == 0x3F82
    assert fp32_to_bf16(0x3F808001) == 0x3F81
    assert fp32_to_bf16(0x3F807FFF) == 0x3F80


def test_accumulate_rounds_in_request_order():
    # 1 + 2**-24 is an FP32 tie that rounds to 1.0, so small terms after 1.0 vanish
    assert fp32_add(0x3F800000, bf16_to_fp32(TWO_POW_MINUS_24)) == 0x3F800000
    assert pool_dimension([ONE, TWO_POW_MINUS_24, TWO_POW_MINUS_24, TWO_POW_MINUS_8]) == 0x3F80
    # the same terms first sum to 2**-23, which survives as FP32 0x3F808001
    assert pool_dimension([TWO_POW_MINUS_24, TWO_POW_MINUS_24, ONE, TWO_POW_MINUS_8]) == 0x3F81


def test_subnormal_input_reads_as_zero():
    assert pool_dimension([0x0001, ONE]) == ONE
    assert pool_dimension([0x807F]) == 0x0000
    assert fp32_add(0x00000001, 0x80000000) == 0x00000000
    assert fp32_add(0x80000001, 0x80000000) == 0x80000000


def test_subnormal_result_flushes_to_signed_zero():
    # 2**-126 - 1.5 * 2**-126 = -2**-127, subnormal, so -0
    assert pool_dimension([MIN_NORMAL, MINUS_ONE_AND_HALF_MIN_NORMAL]) == 0x8000
    assert fp32_add(0x00C00000, 0x80800000) == 0x00000000


def test_gradual_underflow_rounding_before_flush():
    # (2**23 - 0.5) * 2**-149 rounds up to the smallest normal and is kept
    assert round_to_float(0, (1 << 24) - 1, -150, 23) == 0x00800000
    # (2**23 - 1.5) * 2**-149 rounds to an even subnormal and is flushed
    assert round_to_float(1, (1 << 24) - 3, -150, 23) == 0x80000000


def test_signed_zeros():
    assert fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert fp32_add(0x00000000, 0x80000000) == 0x00000000
    assert fp32_add(0x3F800000, 0xBF800000) == 0x00000000
    assert pool_dimension([0x8000]) == 0x0000
    assert pool_dimension([]) == 0x0000


def test_nan_is_canonical():
    assert pool_dimension([0x7F81, ONE]) == 0x7FC0
    assert pool_dimension([ONE, 0xFFC1]) == 0x7FC0
    assert pool_dimension([INFINITY, MINUS_INFINITY]) == 0x7FC0
    assert pool_dimension([INFINITY, MINUS_INFINITY, INFINITY]) == 0x7FC0
    assert fp32_add(0x7F800001, 0x3F800000) == 0x7FC00000
    assert fp32_to_bf16(0xFF800001) == 0x7FC0


def test_infinity_and_overflow():
    assert pool_dimension([INFINITY, ONE]) == INFINITY
    assert pool_dimension([MINUS_INFINITY, MINUS_INFINITY]) == MINUS_INFINITY
    assert pool_dimension([MAX_FINITE, MAX_FINITE]) == INFINITY
    assert pool_dimension([MAX_FINITE | 0x8000, MAX_FINITE | 0x8000]) == MINUS_INFINITY
    assert fp32_to_bf16(0x7F7FFFFF) == INFINITY
    assert fp32_to_bf16(0x7F7F7FFF) == 0x7F7F


def random_normal_bf16(generator, low_exponent, high_exponent):
    sign = generator.getrandbits(1)
    exponent = generator.randint(low_exponent, high_exponent)
    return (sign << 15) | (exponent << 7) | generator.getrandbits(7)


def test_fp32_add_matches_ieee_in_normal_range():
    generator = random.Random(7)
    checked = 0
    for _ in range(20000):
        a = bf16_to_fp32(random_normal_bf16(generator, 60, 190))
        b = fp32_add(bf16_to_fp32(random_normal_bf16(generator, 60, 190)),
                     bf16_to_fp32(random_normal_bf16(generator, 60, 190)))
        expected = (numpy.array([a], dtype=numpy.uint32).view(numpy.float32)
                    + numpy.array([b], dtype=numpy.uint32).view(numpy.float32)).view(numpy.uint32)[0]
        exponent = (int(expected) >> 23) & 0xFF
        if exponent == 0 and int(expected) & 0x7FFFFF:
            continue
        assert fp32_add(a, b) == int(expected)
        checked += 1
    assert checked > 19000


def test_bf16_rounding_matches_bit_formula():
    generator = random.Random(11)
    for _ in range(20000):
        value = generator.getrandbits(32)
        if (value >> 23) & 0xFF in (0, 0xFF):
            continue
        expected = (value + 0x7FFF + ((value >> 16) & 1)) >> 16
        assert fp32_to_bf16(value) == expected


# TRANSACTIONS
def centroid(*values):
    return sum(value << (16 * d) for d, value in enumerate(values))


def loaded_model():
    model = EmbeddingCacheModel()
    model.write_register(0x0004, (1 << 31) | 3)
    model.write_register(0x0008, (1 << 31) | 5)
    for slot in (0, 1):
        for subvector in range(16):
            for code in (0, 1, 2):
                value = ONE if code == 1 else (TWO if code == 2 else 0)
                model.codebook_write(codebook_write_data(subvector, slot, code, centroid(value, value, value, value)))
    return model


def test_codebook_write_layout():
    model = EmbeddingCacheModel()
    model.codebook_write((0x9 << 73) | (1 << 72) | (0xA5 << 64) | 0x1111222233334444)
    assert model.codebook[(1, 9, 0xA5)] == 0x1111222233334444


def test_one_row_bag_beats():
    model = loaded_model()
    model.codebook_write(codebook_write_data(5, 0, 7, centroid(0x1234, 0x5678, 0x9ABC, 0x3DEF)))
    model.load_row(3, 0x0000101, (7 << 40) | 1)
    beats = model.lookup(3, 0x0000101, 0x1ABC, 1)
    assert [(bag, beat) for bag, beat, _ in beats] == [(0x1ABC, 0), (0x1ABC, 1), (0x1ABC, 2), (0x1ABC, 3)]
    # code 0 is 1.0 in dimensions 0..3, code 5 of row is 7, dimensions 20..23
    assert beats[0][2] == centroid(ONE, ONE, ONE, ONE)
    assert beats[1][2] == (0x3DEF9ABC56781234 << 64)
    assert beats[2][2] == 0
    assert beats[3][2] == 0


def test_bag_sums_rows_and_skips_non_resident():
    model = loaded_model()
    row_all_twos = int("02" * 16, 16)
    row_all_ones = int("01" * 16, 16)
    model.load_row(3, 0x10, row_all_ones)
    model.load_row(5, 0x20, row_all_twos)
    model.load_row(9, 0x30, row_all_twos)
    assert model.lookup(3, 0x10, 4, 0) == []
    assert model.lookup(9, 0x30, 4, 0) == []
    beats = model.lookup(5, 0x20, 4, 1)
    three = 0x4040
    assert all(data == int(f"{three:04x}" * 16, 16) for _, _, data in beats)
    assert model.lookup_count == 3
    assert model.nonresident_count == 1


def test_bag_with_every_row_skipped_is_zero():
    model = loaded_model()
    model.load_row(9, 0x30, 0)
    model.lookup(9, 0x30, 2, 0)
    beats = model.lookup(12, 0x31, 2, 1)
    assert [data for _, _, data in beats] == [0, 0, 0, 0]
    assert model.nonresident_count == 2


def test_equal_slots_use_slot_zero():
    model = loaded_model()
    model.write_register(0x0008, (1 << 31) | 3)
    model.codebook_write(codebook_write_data(0, 0, 9, centroid(ONE, 0, 0, 0)))
    model.codebook_write(codebook_write_data(0, 1, 9, centroid(TWO, 0, 0, 0)))
    model.load_row(3, 0x44, 9)
    beats = model.lookup(3, 0x44, 1, 1)
    assert beats[0][2] & 0xFFFF == ONE


def test_unloaded_row_is_an_error():
    model = loaded_model()
    with pytest.raises(ModelError):
        model.lookup(3, 0x99, 0, 1)


def test_transaction_file():
    text = "\n".join([
        "register 4 80000003",
        "codebook " + f"{codebook_write_data(0, 0, 1, centroid(ONE, TWO, 0, 0)):x}",
        "codebook " + f"{codebook_write_data(0, 0, 0, 0):x}",
    ] + [f"codebook {codebook_write_data(s, 0, 0, 0):x}" for s in range(1, 16)] + [
        "row 3 55 01",
        "lookup 3 55 7 0",
        "lookup 3 55 7 1  # second row of bag 7",
    ])
    out = io.StringIO()
    reference.run_transactions(text.splitlines(), out)
    lines = out.getvalue().splitlines()
    assert len(lines) == 4
    assert lines[0] == "pool 0007 0 " + f"{centroid(TWO, 0x4080, 0, 0):064x}"
    assert lines[1].startswith("pool 0007 1 ")


def test_transaction_file_rejects_bad_line():
    with pytest.raises(ModelError):
        reference.run_transactions(["lookup 3 55"], io.StringIO())


# REVISIONS AND MISS_LEVEL
MASK_ALL = 0xFFFFFFFF


def test_revisions_tell_apart_by_id():
    assert EmbeddingCacheModel().read_register(0x0000) == 0x454D4303
    assert EmbeddingCacheModel(revision=2).read_register(0x0000) == 0x454D4302
    assert EmbeddingCacheModel(revision=1).read_register(0x0000) == 0x454D4301
    with pytest.raises(ModelError):
        EmbeddingCacheModel(revision=4)


def test_revision_1_leaves_0x0038_unmapped():
    model = EmbeddingCacheModel(revision=1)
    model.miss()
    model.miss()
    model.write_register(0x0038, MASK_ALL)
    assert model.read_register(0x0038) == 0


def test_level_counts_taken_entries():
    model = EmbeddingCacheModel()
    for _ in range(3):
        model.miss()
    model.row_fill()
    assert model.read_register(0x0038) == (3 << 8) | 2
    model.row_fill()
    model.row_fill()
    assert model.read_register(0x0038) == 3 << 8


def test_level_write_sets_peak_to_live():
    model = EmbeddingCacheModel()
    for _ in range(5):
        model.miss()
    model.row_fill()
    model.row_fill()
    model.write_register(0x0038, MASK_ALL)
    assert model.read_register(0x0038) == (3 << 8) | 3
    model.miss()
    assert model.read_register(0x0038) == (4 << 8) | 4
    # aliases and neighbours of the register leave it alone
    for address in (0x1038, 0x003A, 0x003C):
        model.row_fill()
        model.write_register(address, 0)
    assert model.read_register(0x0038) == (4 << 8) | 1


def test_level_write_in_the_edge_of_a_step():
    level = MissLevel()
    for _ in range(4):
        level.edge(taken=1)
    level.edge(released=1)
    level.edge(taken=1, written=True)
    assert (level.live, level.peak) == (4, 4)
    level.edge(taken=1)
    level.edge(taken=1)
    level.edge(released=1, written=True)
    assert (level.live, level.peak) == (5, 5)
    level.edge(taken=1, released=1)
    assert (level.live, level.peak) == (5, 5)


def test_level_holds_sixteen_entries():
    model = EmbeddingCacheModel()
    for _ in range(16):
        model.miss()
    assert model.read_register(0x0038) == 0x1010
    with pytest.raises(ModelError):
        model.miss()
    empty = EmbeddingCacheModel()
    with pytest.raises(ModelError):
        empty.row_fill()


def test_core_reset_clears_level_and_registers():
    model = loaded_model()
    model.load_row(3, 0x10, 0)
    model.lookup(3, 0x10, 1, 1)
    for _ in range(6):
        model.miss()
    model.core_reset()
    assert model.read_register(0x0038) == 0
    assert model.read_register(0x0004) == 0
    assert model.read_register(0x0020) == 0
    assert model.read_register(0x0000) == 0x454D4303
    model.miss()
    assert model.read_register(0x0038) == 0x0101


def test_transaction_file_level():
    text = ["miss", "miss", "miss", "fill", "read 38", "register 38 0", "read 38", "reset", "read 38", "read 0"]
    out = io.StringIO()
    reference.run_transactions(text, out)
    assert out.getvalue().splitlines() == ["read 0038 00000302", "read 0038 00000202", "read 0038 00000000",
                                           "read 0000 454d4303"]
    out = io.StringIO()
    reference.run_transactions(text, out, revision=1)
    assert out.getvalue().splitlines() == ["read 0038 00000000", "read 0038 00000000", "read 0038 00000000",
                                           "read 0000 454d4301"]


# LOOKUP STALL
def test_stall_sets_and_write_of_1_clears():
    model = EmbeddingCacheModel()
    assert model.read_register(0x0010) == 0
    model.lookup_stall()
    model.lookup_stall()
    assert model.read_register(0x0010) == 0x4
    # other bits, aliases and neighbours leave it set
    for address, data in ((0x0010, 0x1), (0x0010, MASK_ALL ^ 0x4), (0x1010, 0x4), (0x0012, 0x4), (0x0014, 0x4)):
        model.write_register(address, data)
    assert model.read_register(0x0010) == 0x4
    model.write_register(0x0010, 0x5)
    assert model.read_register(0x0010) == 0
    model.write_register(0x0010, 0x4)
    assert model.read_register(0x0010) == 0


def test_stall_wins_over_clear_in_one_edge():
    flag = StallFlag()
    flag.edge(stalled=True, cleared=True)
    assert flag.value
    flag.edge(cleared=True)
    assert not flag.value
    flag.edge()
    assert not flag.value
    model = EmbeddingCacheModel()
    model.lookup_stall(status_write=0x4)
    assert model.read_register(0x0010) == 0x4


def test_core_reset_clears_stall_and_sweep_stall_sets_it():
    model = EmbeddingCacheModel()
    model.lookup_stall()
    model.core_reset()
    assert model.read_register(0x0010) == 0
    # a lookup offered during the tag sweep after the reset
    model.lookup_stall()
    assert model.read_register(0x0010) == 0x4


def test_older_revisions_read_status_bit_2_as_0():
    for revision in (1, 2):
        model = EmbeddingCacheModel(revision=revision)
        model.lookup_stall()
        model.lookup_stall(status_write=0x4)
        assert model.read_register(0x0010) == 0


def test_transaction_file_stall():
    text = ["stall", "read 10", "register 10 1", "read 10", "register 10 4", "read 10",
            "stall 4", "read 10", "stall", "reset", "read 10"]
    out = io.StringIO()
    reference.run_transactions(text, out)
    assert out.getvalue().splitlines() == ["read 0010 00000004", "read 0010 00000004", "read 0010 00000000",
                                           "read 0010 00000004", "read 0010 00000000"]
    out = io.StringIO()
    reference.run_transactions(text, out, revision=2)
    assert out.getvalue().splitlines() == ["read 0010 00000000"] * 5
    with pytest.raises(ModelError):
        reference.run_transactions(["stall 4 4"], io.StringIO())
