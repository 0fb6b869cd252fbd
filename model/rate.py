import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

# BLOCK SIZES
PARTITIONS = 4
LANES = 4
CODE_CREDITS = 8
RESULT_CREDITS = 4
RESULT_BUFFER_ENTRIES = 2
BEATS = 4

# LINK DELAYS IN EDGES
ACCEPT_TO_DISPATCH = 2  # lookup_slice, then tag_pipeline into the dispatch register
DISPATCH_TO_QUEUE = 1  # partition input register
CODE_CREDIT_RETURN = 3  # pulse register, top input register, counter
RESULT_CREDIT_RETURN = 2  # pulse register, partition input register

# WORKLOAD
BAG_ROWS = (8, 32)
WARM_UP_CYCLES = 2000
WINDOW_CYCLES = 100000
SEEDS = (1, 2, 3, 4, 5)


@dataclass(frozen=True)
class Design:
    name: str
    bank_bits: int
    adders: int
    lane_buffer: int = 2

    @property
    def banks(self):
        return 1 << self.bank_bits

    @property
    def centroid_cycles(self):
        return 4 // (self.adders // LANES)

    def bank(self, code):
        return code & (self.banks - 1)


DESIGNS = (
    Design("16 banks on c[3:0], 8 adders", 4, 8),
    Design("16 banks on c[3:0], 4 adders", 4, 4),
    Design("8 banks on c[2:0] (256x64 plan), 8 adders", 3, 8),
    Design("8 banks on c[2:0] (256x64 plan), 4 adders", 3, 4),
)


@dataclass
class Row:
    number: int
    codes: tuple
    bag: int
    last: bool
    accepted: int = -1


class Lane:
    def __init__(self, period, depth):
        self.period = period
        self.depth = depth
        self.codes = deque()  # (row, code, arrival edge)
        self.buffer = deque()  # (row, load edge)
        self.start = None  # edge the head entered the lane register

    def has_room(self, edge):
        # Count what is still held at edge + 1, when a grant made now loads.
        held = len(self.buffer)
        if self.start is not None and self.start + self.period <= edge + 1:
            held -= 1
        return held < self.depth


class Partition:
    def __init__(self, index, design):
        self.index = index
        self.design = design
        self.lanes = [Lane(design.centroid_cycles, design.lane_buffer) for _ in range(LANES)]
        self.row_codes_left = {}
        self.result_entries = deque()  # [bag, lanes packed, complete edge]
        self.result_credits = RESULT_CREDITS
        self.replays = 0
        self.stall_cycles = 0

    def receive(self, row, edge):
        self.row_codes_left[row.number] = LANES
        for lane_index, lane in enumerate(self.lanes):
            lane.codes.append((row, row.codes[LANES * self.index + lane_index], edge))

    def arbitrate(self, edge):
        requests = {}
        for lane_index, lane in enumerate(self.lanes):
            if lane.codes and lane.codes[0][2] < edge and lane.has_room(edge):
                requests.setdefault(self.design.bank(lane.codes[0][1]), []).append(lane_index)

        # The first lane in priority order advances every cycle.
        first = edge % LANES
        freed_rows = []
        for bank, lanes in requests.items():
            winner = min(lanes, key=lambda lane_index: (lane_index - first) % LANES)
            self.replays += len(lanes) - 1
            row, _, _ = self.lanes[winner].codes.popleft()
            self.lanes[winner].buffer.append((row, edge + 1))
            self.row_codes_left[row.number] -= 1
            if self.row_codes_left[row.number] == 0:
                del self.row_codes_left[row.number]
                freed_rows.append(row)
        return freed_rows

    def result_entry(self, bag):
        for entry in self.result_entries:
            if entry[0] == bag:
                return entry
        if len(self.result_entries) < RESULT_BUFFER_ENTRIES:
            entry = [bag, 0, None]
            self.result_entries.append(entry)
            return entry
        return None

    def pool(self, edge, finished):
        """Advance the lane buffers and adders by one edge."""
        for lane in self.lanes:
            if lane.start is not None and edge == lane.start + lane.period:
                row, _ = lane.buffer.popleft()
                lane.start = None
                finished.append((row, self.index, edge + 1))
                if row.last:
                    entry = self.result_entry(row.bag)
                    entry[1] += 1
                    if entry[1] == LANES:
                        entry[2] = edge + 2

            if lane.start is None and lane.buffer and lane.buffer[0][1] <= edge:
                row = lane.buffer[0][0]
                # A bag's last centroid starts only with a result entry reserved.
                if row.last and self.result_entry(row.bag) is None:
                    self.stall_cycles += 1
                    continue
                lane.start = edge


class Cache:
    """Top dispatch, four partitions and the pooled output, all rows hits."""

    def __init__(self, design, rows):
        self.design = design
        self.rows = rows
        self.partitions = [Partition(p, design) for p in range(PARTITIONS)]
        self.code_credits = [CODE_CREDITS] * PARTITIONS
        self.code_credit_returns = deque()  # (edge, partition)
        self.result_credit_returns = deque()
        self.accepted = deque()  # rows waiting for their dispatch edge
        self.gather = [deque() for _ in range(PARTITIONS)]  # bags registered at the top
        self.output_beats = deque()  # (bag, beat)
        self.output_busy_until = -1
        self.row_finish = {}
        self.finished_rows = []  # (row, edge of its last accumulator write)
        self.beat_transfers = []  # (bag, beat, edge)
        self.edge = 0

    def lookup_ready(self):
        in_flight = len(self.accepted)
        return min(self.code_credits) - in_flight >= 1

    def step(self):
        edge = self.edge
        ready = self.lookup_ready()

        # credits returned at this edge
        while self.code_credit_returns and self.code_credit_returns[0][0] == edge:
            self.code_credits[self.code_credit_returns.popleft()[1]] += 1
        while self.result_credit_returns and self.result_credit_returns[0][0] == edge:
            self.partitions[self.result_credit_returns.popleft()[1]].result_credits += 1

        # lookup accept and dispatch
        if self.accepted and self.accepted[0].accepted + ACCEPT_TO_DISPATCH == edge:
            row = self.accepted.popleft()
            for p, partition in enumerate(self.partitions):
                self.code_credits[p] -= 1
                partition.receive(row, edge + DISPATCH_TO_QUEUE)
        if ready:
            row = next(self.rows, None)
            if row is not None:
                row.accepted = edge
                self.accepted.append(row)

        # partitions
        finished = []
        for partition in self.partitions:
            partition.pool(edge, finished)
            for row in partition.arbitrate(edge):
                self.code_credit_returns.append((edge + CODE_CREDIT_RETURN, partition.index))
        for row, _, write_edge in finished:
            count, latest = self.row_finish.get(row.number, (0, 0))
            count += 1
            latest = max(latest, write_edge)
            if count == PARTITIONS * LANES:
                del self.row_finish[row.number]
                self.finished_rows.append((row, latest))
            else:
                self.row_finish[row.number] = (count, latest)

        # result buffers into pool_gather
        for partition in self.partitions:
            entries = partition.result_entries
            if entries and entries[0][2] is not None and entries[0][2] < edge and partition.result_credits > 0:
                partition.result_credits -= 1
                self.gather[partition.index].append((entries.popleft()[0], edge))

        # pool output, one beat a cycle with pool_ready held high
        if edge >= self.output_busy_until and all(self.gather):
            bag = self.gather[0][0][0]
            present = max(queue[0][1] for queue in self.gather)
            if present < edge:
                for queue in self.gather:
                    queue.popleft()
                for beat in range(BEATS):
                    self.beat_transfers.append((bag, beat, edge + 1 + beat))
                self.output_busy_until = edge + BEATS
                for p in range(PARTITIONS):
                    self.result_credit_returns.append((edge + BEATS + RESULT_CREDIT_RETURN, p))

        self.edge += 1


def random_rows(seed, bag_rows=BAG_ROWS):
    generator = random.Random(seed)
    number = 0
    bag = 0
    while True:
        size = generator.randint(*bag_rows)
        for position in range(size):
            codes = tuple(generator.randrange(256) for _ in range(PARTITIONS * LANES))
            yield Row(number, codes, bag, position == size - 1)
            number += 1
        bag = (bag + 1) & 0x7FFF


def sustained_rate(design, seed, warm_up=WARM_UP_CYCLES, window=WINDOW_CYCLES, bag_rows=BAG_ROWS):
    cache = Cache(design, random_rows(seed, bag_rows))
    for _ in range(warm_up + window + 100):
        cache.step()
    rows = sum(1 for _, edge in cache.finished_rows if warm_up <= edge < warm_up + window)
    replays = sum(partition.replays for partition in cache.partitions)
    stalls = sum(partition.stall_cycles for partition in cache.partitions)
    return rows / window, replays, stalls


def isolated_row(design, codes, bag_rows=1):
    """Replays, accumulator latency and beat-0 transfer edge of one row sent alone at edge 0."""
    rows = iter([Row(0, tuple(codes), 0, bag_rows == 1)])
    cache = Cache(design, rows)
    for _ in range(60):
        cache.step()
    (row, write_edge), = cache.finished_rows
    replays = sum(partition.replays for partition in cache.partitions)
    beat_zero = [edge for _, beat, edge in cache.beat_transfers if beat == 0]
    return replays, write_edge - row.accepted, beat_zero[0] if beat_zero else None


def main():
    parser = argparse.ArgumentParser(description="Sustained rate of the codebook partitions for random codes.")
    parser.add_argument("--window", type=int, default=WINDOW_CYCLES)
    parser.add_argument("--warm-up", type=int, default=WARM_UP_CYCLES)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(SEEDS))
    parser.add_argument("--lane-buffer", type=int, default=2)
    arguments = parser.parse_args()

    print(f"Bags of {BAG_ROWS[0]} to {BAG_ROWS[1]} rows, uniform random codes, all hits.")
    print(f"Warm-up {arguments.warm_up} cycles, window {arguments.window} cycles, "
          f"seeds {' '.join(map(str, arguments.seeds))}, lane buffer {arguments.lane_buffer}.")
    print()
    print(f"{'design':45} {'mean':>7} {'min':>7} {'max':>7} {'replays/row':>12} {'stalls':>7}")
    for design in DESIGNS:
        design = Design(design.name, design.bank_bits, design.adders, arguments.lane_buffer)
        results = [sustained_rate(design, seed, arguments.warm_up, arguments.window) for seed in arguments.seeds]
        rates = [rate for rate, _, _ in results]
        cycles = arguments.warm_up + arguments.window + 100
        replays_per_row = sum(replays for _, replays, _ in results) / sum(rate * cycles for rate in rates)
        stalls = sum(stall for _, _, stall in results)
        print(f"{design.name:45} {sum(rates) / len(rates):7.4f} {min(rates):7.4f} {max(rates):7.4f} "
              f"{replays_per_row:12.3f} {stalls:7d}")

    print()
    print("Isolated one-row bags accepted at edge 0:")
    print(f"{'codes of partition 0':24} {'design':45} {'replays':>8} {'last write':>11} {'beat 0':>7}")
    examples = (
        ("distinct c[3:0]", (0x00, 0x01, 0x02, 0x03)),
        ("two share c[3:0]", (0x05, 0x15, 0x02, 0x03)),
        ("four share c[3:0]", (0x01, 0x11, 0x21, 0x31)),
        ("four share c[2:0]", (0x01, 0x09, 0x11, 0x19)),
    )
    for label, codes in examples:
        row = codes + tuple(range(0x40, 0x40 + 12))
        for design in DESIGNS:
            replays, latency, beat_zero = isolated_row(design, row)
            print(f"{label:24} {design.name:45} {replays:8d} {latency:11d} {beat_zero:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
