import argparse
import sys

# FORMATS
FP32_FRACTION_BITS = 23
BF16_FRACTION_BITS = 7
EXPONENT_BIAS = 127
MAX_FINITE_EXPONENT = 254
FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0

# BLOCK SIZES
MERGE_ENTRIES = 16
ROW_CODES = 16
CENTROID_DIMENSIONS = 4
DIMENSIONS = ROW_CODES * CENTROID_DIMENSIONS
BEATS = 4
BEAT_DIMENSIONS = DIMENSIONS // BEATS

# REGISTER MAP
ADDRESS_ID = 0x0000
ADDRESS_SLOT = (0x0004, 0x0008)
ADDRESS_STATUS = 0x0010
ADDRESS_LOOKUP_COUNT = 0x0020
ADDRESS_NONRESIDENT_COUNT = 0x0034
ADDRESS_MISS_LEVEL = 0x0038
STATUS_LOOKUP_STALL = 1 << 2
ID_VALUES = {1: 0x454D4301, 2: 0x454D4302, 3: 0x454D4303}
REVISION = 3
ID_VALUE = ID_VALUES[REVISION]
MASK_32 = 0xFFFFFFFF


# FLOATING POINT
def round_to_float(sign, magnitude, exponent, fraction_bits):
    """Encode sign * magnitude * 2**exponent with round-to-nearest-even.

    Rounding is done as IEEE 754 would, with gradual underflow, and a result
    that lands in the subnormal range is then flushed to zero of its sign.
    """
    width = 1 + 8 + fraction_bits
    signed_zero = sign << (width - 1)
    if magnitude == 0:
        return signed_zero

    leading = magnitude.bit_length() - 1 + exponent
    quantum = max(leading, 1 - EXPONENT_BIAS) - fraction_bits
    shift = quantum - exponent
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -shift

    if kept >> (fraction_bits + 1):
        kept >>= 1
        quantum += 1

    if kept < (1 << fraction_bits):
        return signed_zero

    biased = quantum + fraction_bits + EXPONENT_BIAS
    if biased > MAX_FINITE_EXPONENT:
        return signed_zero | (0xFF << fraction_bits)
    return signed_zero | (biased << fraction_bits) | (kept - (1 << fraction_bits))


def fp32_fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_is_nan(bits):
    _, exponent, fraction = fp32_fields(bits)
    return exponent == 0xFF and fraction != 0


def fp32_add(a, b):
    """FP32 addition with the block's flush-to-zero and NaN rules."""
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN

    a_sign, a_exponent, a_fraction = fp32_fields(a)
    b_sign, b_exponent, b_fraction = fp32_fields(b)

    # infinities
    if a_exponent == 0xFF and b_exponent == 0xFF:
        return a if a_sign == b_sign else FP32_NAN
    if a_exponent == 0xFF:
        return a
    if b_exponent == 0xFF:
        return b

    # subnormal inputs read as signed zero
    a_zero = a_exponent == 0
    b_zero = b_exponent == 0
    if a_zero and b_zero:
        return (a_sign & b_sign) << 31
    if a_zero:
        return b
    if b_zero:
        return a

    # exact sum, then one rounding
    a_magnitude = (1 << 23) | a_fraction
    b_magnitude = (1 << 23) | b_fraction
    low = min(a_exponent, b_exponent)
    a_value = a_magnitude << (a_exponent - low)
    b_value = b_magnitude << (b_exponent - low)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    if total == 0:
        return 0
    return round_to_float(int(total < 0), abs(total), low - EXPONENT_BIAS - FP32_FRACTION_BITS, FP32_FRACTION_BITS)


def bf16_to_fp32(bits):
    return (bits & 0xFFFF) << 16


def fp32_to_bf16(bits):
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 0xFF:
        return BF16_NAN if fraction else (sign << 15) | 0x7F80
    if exponent == 0:
        return sign << 15
    magnitude = (1 << 23) | fraction
    return round_to_float(sign, magnitude, exponent - EXPONENT_BIAS - FP32_FRACTION_BITS, BF16_FRACTION_BITS)


def pool_dimension(values):
    """Sum BF16 values in order into FP32 from +0.0 and round the sum to BF16."""
    total = 0
    for value in values:
        total = fp32_add(total, bf16_to_fp32(value))
    return fp32_to_bf16(total)


# FIELD PACKING
def row_codes(row_data):
    return [(row_data >> (8 * s)) & 0xFF for s in range(ROW_CODES)]


def centroid_values(centroid):
    return [(centroid >> (16 * d)) & 0xFFFF for d in range(CENTROID_DIMENSIONS)]


def codebook_write_fields(fill_data):
    centroid = fill_data & ((1 << 64) - 1)
    code = (fill_data >> 64) & 0xFF
    slot = (fill_data >> 72) & 1
    subvector = (fill_data >> 73) & 0xF
    return subvector, slot, code, centroid


def codebook_write_data(subvector, slot, code, centroid):
    return (subvector << 73) | (slot << 72) | (code << 64) | centroid


def pack_beat(values):
    data = 0
    for j, value in enumerate(values):
        data |= (value & 0xFFFF) << (16 * j)
    return data


class ModelError(Exception):
    pass


class MissLevel:
    """Miss-merge entries in use (live) and the highest live since reset or the last write (peak).

    One call of edge() is one clk edge. Its steps are applied first, so a write
    in the same edge leaves peak at the raised or lowered live.
    """

    def __init__(self):
        self.live = 0
        self.peak = 0

    def edge(self, taken=0, released=0, written=False):
        live = self.live + taken - released
        if not 0 <= live <= MERGE_ENTRIES:
            raise ModelError(f"{live} merge entries in use, outside 0 to {MERGE_ENTRIES}")
        self.live = live
        self.peak = live if written else max(self.peak, live)

    def reset(self):
        self.live = 0
        self.peak = 0

    def value(self):
        return (self.peak << 8) | self.live


class StallFlag:
    """STATUS.lookup_stall. One call of edge() is one clk edge, at which a stall wins over a clear."""

    def __init__(self):
        self.value = False

    def edge(self, stalled=False, cleared=False):
        self.value = stalled or (self.value and not cleared)

    def reset(self):
        self.value = False


class EmbeddingCacheModel:
    """Transaction model of embedding_cache at its ports.

    The cache itself is transparent to the pooled output, so rows are kept by
    {table, row}. A lookup is served the last row loaded for its key. Misses
    and fills are given to the model only as the merge entries they take and
    release, which revision 2 reports in MISS_LEVEL. A lookup held off is given
    only as an edge at which it was offered with lookup_ready low, which
    revision 3 reports in STATUS.lookup_stall. STATUS bits 0 and 1 are not
    modelled and read 0.
    """

    def __init__(self, revision=REVISION):
        if revision not in ID_VALUES:
            raise ModelError(f"no revision {revision}")
        self.revision = revision
        self.codebook = {}
        self.rows = {}
        self.bag_values = [[] for _ in range(DIMENSIONS)]
        self.miss_level = MissLevel()
        self.stall_flag = StallFlag()
        self.core_reset()

    def core_reset(self):
        """rst_n: registers and counters return to reset values, rows and codebooks stay."""
        self.slot_valid = [False, False]
        self.slot_table = [0, 0]
        self.lookup_count = 0
        self.nonresident_count = 0
        self.miss_level.reset()
        self.stall_flag.reset()

    # register port
    def write_register(self, address, data):
        if address in ADDRESS_SLOT:
            slot = ADDRESS_SLOT.index(address)
            self.slot_valid[slot] = bool((data >> 31) & 1)
            self.slot_table[slot] = data & 0xF
        elif address == ADDRESS_MISS_LEVEL and self.revision >= 2:
            self.miss_level.edge(written=True)
        elif address == ADDRESS_STATUS:
            self.stall_flag.edge(cleared=self.clears_stall(data))

    def clears_stall(self, status_data):
        return self.revision >= 3 and bool(status_data & STATUS_LOOKUP_STALL)

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUES[self.revision]
        if address in ADDRESS_SLOT:
            slot = ADDRESS_SLOT.index(address)
            return (int(self.slot_valid[slot]) << 31) | self.slot_table[slot]
        if address == ADDRESS_LOOKUP_COUNT:
            return self.lookup_count & MASK_32
        if address == ADDRESS_NONRESIDENT_COUNT:
            return self.nonresident_count & MASK_32
        if address == ADDRESS_MISS_LEVEL and self.revision >= 2:
            return self.miss_level.value()
        if address == ADDRESS_STATUS and self.revision >= 3:
            return STATUS_LOOKUP_STALL if self.stall_flag.value else 0
        return 0

    # miss and fill link
    def miss(self):
        """A miss that takes a merge entry (a miss that joins one takes none)."""
        self.miss_level.edge(taken=1)

    def row_fill(self):
        """A row fill that claims a request releases its entry, stale or not."""
        self.miss_level.edge(released=1)

    # fill port
    def codebook_write(self, fill_data):
        subvector, slot, code, centroid = codebook_write_fields(fill_data)
        self.codebook[(slot, subvector, code)] = centroid

    def load_row(self, table, row, row_data):
        self.rows[(table & 0xF, row & 0xFFFFFFF)] = row_data & ((1 << 128) - 1)

    def resident_slot(self, table):
        for slot in (0, 1):
            if self.slot_valid[slot] and self.slot_table[slot] == table:
                return slot
        return None

    # lookup port
    def lookup_stall(self, status_write=None):
        """An edge with lookup_valid high and lookup_ready low, and any STATUS write performed at it."""
        cleared = status_write is not None and self.clears_stall(status_write)
        self.stall_flag.edge(stalled=True, cleared=cleared)

    def lookup(self, table, row, bag, last):
        """Take one lookup and return the bag's four beats if it closes the bag."""
        self.lookup_count += 1
        slot = self.resident_slot(table)
        if slot is None:
            self.nonresident_count += 1
        else:
            key = (table, row)
            if key not in self.rows:
                raise ModelError(f"lookup of table {table} row {row:#x} before its row was loaded")
            codes = row_codes(self.rows[key])
            for subvector, code in enumerate(codes):
                entry = (slot, subvector, code)
                if entry not in self.codebook:
                    raise ModelError(f"slot {slot} subvector {subvector} code {code} was never written")
                for d, value in enumerate(centroid_values(self.codebook[entry])):
                    self.bag_values[CENTROID_DIMENSIONS * subvector + d].append(value)
        if not last:
            return []
        return self.close_bag(bag)

    def close_bag(self, bag):
        sums = [pool_dimension(values) for values in self.bag_values]
        self.bag_values = [[] for _ in range(DIMENSIONS)]
        beats = []
        for beat in range(BEATS):
            data = pack_beat(sums[BEAT_DIMENSIONS * beat:BEAT_DIMENSIONS * (beat + 1)])
            beats.append((bag, beat, data))
        return beats


# TRANSACTION FILES
def run_transactions(lines, out, revision=REVISION):
    """Apply a transaction list and print the pooled beats and register reads.

    Input lines (numbers in hex without prefix, # starts a comment):
      register ADDRESS DATA
      read ADDRESS
      codebook FILL_DATA
      row TABLE ROW ROW_DATA
      lookup TABLE ROW BAG LAST
      miss                       a miss that takes a merge entry
      fill                       a row fill that claims a request
      stall [DATA]               a lookup offered while lookup_ready is low, with a
                                 write of DATA to STATUS performed at the same edge
      reset                      rst_n
    Output lines: pool BAG BEAT DATA, read ADDRESS DATA
    """
    model = EmbeddingCacheModel(revision)
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            kind, fields = words[0], [int(word, 16) for word in words[1:]]
            if kind == "register" and len(fields) == 2:
                model.write_register(*fields)
            elif kind == "read" and len(fields) == 1:
                out.write(f"read {fields[0]:04x} {model.read_register(fields[0]):08x}\n")
            elif kind == "miss" and not fields:
                model.miss()
            elif kind == "fill" and not fields:
                model.row_fill()
            elif kind == "stall" and len(fields) <= 1:
                model.lookup_stall(*fields)
            elif kind == "reset" and not fields:
                model.core_reset()
            elif kind == "codebook" and len(fields) == 1:
                model.codebook_write(fields[0])
            elif kind == "row" and len(fields) == 3:
                model.load_row(*fields)
            elif kind == "lookup" and len(fields) == 4:
                for bag, beat, data in model.lookup(*fields):
                    out.write(f"pool {bag:04x} {beat} {data:064x}\n")
            else:
                raise ModelError(f"cannot parse '{line.strip()}'")
        except (ValueError, ModelError) as error:
            raise ModelError(f"line {number}: {error}") from error
    return model


def main():
    parser = argparse.ArgumentParser(description="Expected pooled output of embedding_cache for a transaction list.")
    parser.add_argument("transactions", nargs="?", help="transaction file (default: standard input)")
    parser.add_argument("--revision", type=int, choices=sorted(ID_VALUES), default=REVISION,
                        help=f"design revision (default: {REVISION})")
    arguments = parser.parse_args()
    try:
        if arguments.transactions:
            with open(arguments.transactions) as source:
                run_transactions(source, sys.stdout, arguments.revision)
        else:
            run_transactions(sys.stdin, sys.stdout, arguments.revision)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
