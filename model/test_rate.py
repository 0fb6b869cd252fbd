import pytest

import rate
from rate import CODE_CREDITS, Cache, Design, isolated_row, random_rows, sustained_rate

SIXTEEN_BANKS_8 = Design("16 banks, 8 adders", 4, 8)
SIXTEEN_BANKS_4 = Design("16 banks, 4 adders", 4, 4)
EIGHT_BANKS_8 = Design("8 banks, 8 adders", 3, 8)
EIGHT_BANKS_4 = Design("8 banks, 4 adders", 3, 4)

OTHER_CODES = tuple(range(0x40, 0x4C))  # partitions 1 to 3, all banks distinct


def row(*partition_zero_codes):
    return tuple(partition_zero_codes) + OTHER_CODES


# LATENCY
def test_conflict_free_hit_latency():
    replays, latency, beat_zero = isolated_row(SIXTEEN_BANKS_8, row(0x00, 0x01, 0x02, 0x03))
    assert (replays, latency, beat_zero) == (0, 8, 12)
    replays, latency, beat_zero = isolated_row(SIXTEEN_BANKS_4, row(0x00, 0x01, 0x02, 0x03))
    assert (replays, latency, beat_zero) == (0, 10, 14)


def test_bench_latency_figure():
    _, latency, beat_zero = isolated_row(SIXTEEN_BANKS_8, row(0x10, 0x21, 0x32, 0x43))
    assert beat_zero - 4 == latency == 8


# REPLAYS
@pytest.mark.parametrize("design, codes, replays", [
    (SIXTEEN_BANKS_8, (0x05, 0x15, 0x02, 0x03), 1),
    (SIXTEEN_BANKS_8, (0x01, 0x11, 0x21, 0x31), 6),
    (SIXTEEN_BANKS_8, (0x01, 0x09, 0x11, 0x19), 2),
    (EIGHT_BANKS_8, (0x01, 0x09, 0x11, 0x19), 6),
    (EIGHT_BANKS_8, (0x01, 0x11, 0x02, 0x12), 2),
    (SIXTEEN_BANKS_4, (0x01, 0x11, 0x21, 0x31), 6),
])
def test_isolated_row_replays(design, codes, replays):
    assert isolated_row(design, row(*codes))[0] == replays


def test_each_replay_delays_the_row_one_cycle():
    _, latency, _ = isolated_row(SIXTEEN_BANKS_8, row(0x01, 0x11, 0x21, 0x31))
    assert latency == 8 + 3


# SUSTAINED RATE
def test_rate_at_eight_adders():
    rows_per_cycle, _, stalls = sustained_rate(SIXTEEN_BANKS_8, seed=1, warm_up=1000, window=20000)
    assert 0.45 <= rows_per_cycle <= 0.5
    assert stalls == 0


def test_rate_at_four_adders():
    rows_per_cycle, _, _ = sustained_rate(SIXTEEN_BANKS_4, seed=1, warm_up=1000, window=20000)
    assert 0.22 <= rows_per_cycle <= 0.25


def test_eight_banks_lose_more_to_replays():
    design_rate, design_replays, _ = sustained_rate(SIXTEEN_BANKS_8, seed=2, warm_up=1000, window=20000)
    plan_rate, plan_replays, _ = sustained_rate(EIGHT_BANKS_8, seed=2, warm_up=1000, window=20000)
    assert plan_replays > 1.5 * design_replays
    assert 0.45 < plan_rate <= design_rate


def test_one_row_bags_are_limited_by_four_beats():
    rows_per_cycle, _, stalls = sustained_rate(SIXTEEN_BANKS_8, seed=3, warm_up=500, window=4000, bag_rows=(1, 1))
    assert rows_per_cycle == pytest.approx(0.25, abs=0.002)
    assert stalls > 0


@pytest.mark.parametrize("design", [SIXTEEN_BANKS_8, SIXTEEN_BANKS_4])
def test_code_queue_never_exceeds_its_credits(design):
    cache = Cache(design, random_rows(4))
    deepest = 0
    fewest_credits = CODE_CREDITS
    for _ in range(5000):
        cache.step()
        deepest = max(deepest, max(len(partition.row_codes_left) for partition in cache.partitions))
        fewest_credits = min(fewest_credits, min(cache.code_credits))
    assert deepest <= CODE_CREDITS
    assert fewest_credits == 0


def test_lane_buffer_depth_one_takes_a_centroid_per_period():
    lane = rate.Lane(period=2, depth=1)
    lane.buffer.append((None, 5))
    lane.start = 5
    assert not lane.has_room(5)
    assert lane.has_room(6)
