import pytest

from engine_model import (ADDR_DELAY, ADDR_DROPPED, ADDR_FRAMING, ADDR_ID, ADDR_INTERVAL, ADDR_LATENCY,
                          ADDR_STATUS, ADDR_WEIGHT_SET, Engine, pack_weight, point_beats, round_shift, sat16,
                          weight_address)

SATURATED = 1 << 3


def send_point(engine, point, last_at=None):
    beats = point_beats(point, engine.clusters)
    last_at = len(beats) - 1 if last_at is None else last_at
    for b, data in enumerate(beats[:last_at + 1]):
        engine.beat(data, b == last_at)


def flat_point(engine, value):
    return [value] * engine.nc


def clear_set(engine, weight_set=0):
    for k in range(16):
        for c in range(engine.nc):
            engine.write(weight_address(weight_set, k, c), pack_weight((0, 0)))


def test_round_halves_up():
    assert round_shift(5, 1) == 3
    assert round_shift(-5, 1) == -2
    assert round_shift(-6, 2) == -1
    assert round_shift(-4000, 6) == -62
    assert round_shift(8000, 6) == 125


def test_saturation():
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768
    assert sat16(-32768) == -32768


def test_single_cluster_word():
    engine = Engine()
    clear_set(engine)
    engine.write(weight_address(0, 3, 0), pack_weight((256, 0)))
    engine.beat(0, True)
    send_point(engine, [(4096, 0)] + [(0, 0)] * 11)
    send_point(engine, [(4096, 0)] + [(0, 0)] * 11)
    word = engine.sample((1000, -500))

    # 1000 * 256 / 32 = 8000, then 8000 / 64 = 125; -4000 / 64 = -62.5 rounds up to -62
    assert word[3] == (125, -62)
    assert all(word[k] == (0, 0) for k in range(16) if k != 3)


def test_saturates_both_ways():
    engine = Engine()
    for k in range(16):
        for c in range(12):
            engine.write(weight_address(0, k, c), pack_weight((511 if k < 8 else -512, 0)))
    engine.beat(0, True)
    send_point(engine, flat_point(engine, (32767, 0)))
    send_point(engine, flat_point(engine, (32767, 0)))
    word = engine.sample((2047, 0))
    assert word[0] == (32767, 0)
    assert word[15] == (-32768, 0)


def test_interpolation_step():
    engine = Engine()
    engine.write(ADDR_INTERVAL, 2)
    engine.beat(0, True)
    send_point(engine, flat_point(engine, (100, 0)))
    send_point(engine, flat_point(engine, (103, -3)))
    seen = [engine.coefficients()[0] for _ in range(4)]

    # floor((100 * 4 + 3 j) / 4) and floor(-3 j / 4)
    assert seen == [(100, 0), (100, -1), (101, -2), (102, -3)]


def test_interval_applies_at_next_boundary():
    engine = Engine()
    engine.write(ADDR_INTERVAL, 1)
    engine.beat(0, True)
    for value in (0, 8, 16, 24):
        send_point(engine, flat_point(engine, (value, 0)))
    first = engine.coefficients()[0]
    engine.write(ADDR_INTERVAL, 2)
    rest = [engine.coefficients()[0][0] for _ in range(5)]
    assert first == (0, 0)
    assert rest == [4, 8, 10, 12, 14]


def test_underrun_holds_target():
    engine = Engine()
    engine.beat(0, True)
    send_point(engine, flat_point(engine, (10, 0)))
    send_point(engine, flat_point(engine, (20, 0)))
    assert [engine.coefficients()[0][0] for _ in range(3)] == [10, 20, 20]
    assert engine.read(ADDR_STATUS) & 1
    send_point(engine, flat_point(engine, (30, 0)))

    # the interval already started stays flat, the next one starts from the old target
    assert [engine.coefficients()[0][0] for _ in range(3)] == [20, 20, 30]
    engine.write(ADDR_STATUS, 1)
    assert engine.read(ADDR_STATUS) & 3 == 2


def test_flush_beat_after_reset():
    engine = Engine()
    send_point(engine, flat_point(engine, (1, 0)))
    assert engine.read(ADDR_STATUS) >> 16 == 0
    assert engine.read(ADDR_FRAMING) == 0
    send_point(engine, flat_point(engine, (2, 0)))
    send_point(engine, flat_point(engine, (3, 0)))
    assert engine.read(ADDR_STATUS) & 2
    assert engine.coefficients()[0] == (2, 0)


def test_early_tlast_starts_new_point():
    engine = Engine()
    engine.beat(0, True)
    send_point(engine, flat_point(engine, (7, 0)), last_at=2)
    assert engine.read(ADDR_FRAMING) == 1
    send_point(engine, flat_point(engine, (8, 0)))
    send_point(engine, flat_point(engine, (9, 0)))
    assert engine.coefficients()[0] == (8, 0)


def test_missing_tlast_discards_to_next_tlast():
    engine = Engine()
    engine.beat(0, True)
    beats = point_beats(flat_point(engine, (7, 0)), engine.clusters)
    for data in beats:
        engine.beat(data, False)
    assert engine.read(ADDR_FRAMING) == 1
    send_point(engine, flat_point(engine, (8, 0)))
    send_point(engine, flat_point(engine, (9, 0)))
    send_point(engine, flat_point(engine, (10, 0)))
    assert engine.read(ADDR_FRAMING) == 1
    assert engine.coefficients()[0] == (9, 0)


def test_delay_and_reset_values():
    engine = Engine()
    engine.write(ADDR_DELAY + 4, 0x7FF)
    engine.write(ADDR_INTERVAL, 15)
    engine.write(ADDR_WEIGHT_SET, 0x13)
    assert engine.read(ADDR_DELAY + 4) == 0x3FF
    assert engine.read(ADDR_INTERVAL) == 10
    assert engine.read(ADDR_WEIGHT_SET) == 3
    assert engine.read(ADDR_DELAY + 12) == 0
    engine.reset()
    assert engine.read(ADDR_DELAY + 4) == 0
    assert engine.read(ADDR_INTERVAL) == 0


@pytest.mark.parametrize("delay", [0, 1, 2])
def test_delayed_sample(delay):
    engine = Engine()
    engine.write(ADDR_DELAY, delay)
    clear_set(engine)
    engine.write(weight_address(0, 0, 0), pack_weight((32, 0)))
    engine.beat(0, True)
    send_point(engine, [(4096, 0)] + [(0, 0)] * 11)
    send_point(engine, [(4096, 0)] + [(0, 0)] * 11)
    seen = [engine.sample((64 * (n + 1), 0))[0][0] for n in range(4)]
    assert seen == [0] * delay + [n + 1 for n in range(4 - delay)]


def test_latency_register():
    engine = Engine()
    engine.write(ADDR_INTERVAL, 4)
    engine.write(ADDR_WEIGHT_SET, 9)
    engine.write(ADDR_DELAY + 2, 300)
    others = [ADDR_ID, ADDR_INTERVAL, ADDR_WEIGHT_SET, ADDR_STATUS, ADDR_DROPPED, ADDR_FRAMING, ADDR_DELAY + 2]
    before = [engine.read(address) for address in others]
    assert engine.read(ADDR_LATENCY) == 28

    # read-only, and the same after a core reset
    engine.write(ADDR_LATENCY, 0xFFFF_FFFF)
    engine.write(ADDR_LATENCY, 0)
    assert engine.read(ADDR_LATENCY) == 28
    assert [engine.read(address) for address in others] == before
    engine.reset()
    assert engine.read(ADDR_LATENCY) == 28
    assert engine.read(ADDR_LATENCY + 1) == 0


def limiting_engine():
    engine = Engine()
    for k in range(16):
        for c in range(engine.nc):
            engine.write(weight_address(0, k, c), pack_weight((511, 0)))
    engine.beat(0, True)
    send_point(engine, flat_point(engine, (32767, 0)))
    send_point(engine, flat_point(engine, (32767, 0)))
    return engine


def test_saturated_needs_a_limited_part():
    engine = limiting_engine()

    # -1368 comes to -32768 exactly, 1368 to 32768, one beyond the limit
    assert engine.sample((-1368, 0))[0] == (-32768, 0)
    assert not engine.read(ADDR_STATUS) & SATURATED
    assert engine.sample((1368, 0))[0] == (32767, 0)
    assert engine.read(ADDR_STATUS) & SATURATED


def test_saturated_is_sticky_until_cleared():
    engine = limiting_engine()
    engine.sample((0, 2047))
    engine.sample((10, 10))
    assert engine.read(ADDR_STATUS) & SATURATED

    # a write of 0 to bit 3 keeps it, and a write of 1 to bit 3 leaves UNDERRUN alone
    assert engine.read(ADDR_STATUS) & 1
    engine.write(ADDR_STATUS, 0xFFFF_FFF7)
    assert engine.read(ADDR_STATUS) & (SATURATED | 1) == SATURATED
    engine.sample((10, 10))
    assert engine.read(ADDR_STATUS) & 1
    engine.write(ADDR_STATUS, SATURATED)
    assert engine.read(ADDR_STATUS) & (SATURATED | 1) == 1
    engine.sample((10, 10))
    assert not engine.read(ADDR_STATUS) & SATURATED


def test_saturated_cleared_by_core_reset():
    engine = limiting_engine()
    engine.sample((2047, 0))
    assert engine.read(ADDR_STATUS) & SATURATED
    engine.reset()
    assert engine.read(ADDR_STATUS) == 0
