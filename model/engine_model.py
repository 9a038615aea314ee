#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from pathlib import Path

PROBES = 16
SETS = 16
FRAME = 16
LATENCY = 28
RING_POINTS = 256
MAX_DELAY = 1023
MAX_INTERVAL = 10

ID_BASE = 0x4243_0000
ADDR_ID = 0x0000
ADDR_INTERVAL = 0x0001
ADDR_WEIGHT_SET = 0x0002
ADDR_STATUS = 0x0003
ADDR_DROPPED = 0x0004
ADDR_FRAMING = 0x0005
ADDR_LATENCY = 0x0006
ADDR_DELAY = 0x0100
ADDR_WEIGHT = 0x1000


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def pack_sample(sample):
    return ((sample[1] & 0xFFF) << 12) | (sample[0] & 0xFFF)


def unpack_sample(word):
    return (signed(word, 12), signed(word >> 12, 12))


def pack_weight(weight):
    return ((weight[1] & 0x3FF) << 16) | (weight[0] & 0x3FF)


def unpack_weight(word):
    return (signed(word, 10), signed(word >> 16, 10))


def pack_coefficient(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack_coefficient(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_word(probes):
    word = 0
    for k, (re, im) in enumerate(probes):
        word |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * k)
    return word


def unpack_word(word):
    return [(signed(word >> (32 * k), 16), signed(word >> (32 * k + 16), 16)) for k in range(PROBES)]


def point_beats(point, clusters):
    """Split one point (a value per cluster) into its stream beats."""
    beats = []
    for slot in range(clusters):
        for pair in range(2):
            low = point[(2 * pair) * clusters + slot]
            high = point[(2 * pair + 1) * clusters + slot]
            beats.append((pack_coefficient(high) << 32) | pack_coefficient(low))
    return beats


def weight_address(weight_set, probe, cluster):
    return ADDR_WEIGHT + weight_set * 256 + probe * 16 + cluster


class UninitializedWeight(Exception):
    pass


class Engine:
    def __init__(self, clusters=3):
        if clusters not in (2, 3):
            raise ValueError("clusters must be 2 or 3")
        self.clusters = clusters
        self.nc = 4 * clusters
        self.beats_per_point = 2 * clusters

        # memories keep their content through a core reset
        self.weights = [[[None] * self.nc for _ in range(PROBES)] for _ in range(SETS)]
        self.reset()

    def reset(self):
        self.interval = 0
        self.weight_set = 0
        self.delays = [0] * self.nc
        self.history = []

        self.ring = deque()
        self.discarding = True
        self.pending_beats = []

        self.primed = False
        self.u = 0
        self.position = 0
        self.target = [(0, 0)] * self.nc
        self.accumulator = [(0, 0)] * self.nc
        self.step = [(0, 0)] * self.nc

        self.underrun = False
        self.saturated = False
        self.dropped = 0
        self.framing = 0
        self.counted = 0

    # register port

    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if address == ADDR_INTERVAL:
            self.interval = min(data & 0xF, MAX_INTERVAL)
        elif address == ADDR_WEIGHT_SET:
            self.weight_set = data & 0xF
        elif address == ADDR_STATUS:
            if data & 1:
                self.underrun = False
            if data & 8:
                self.saturated = False
        elif address == ADDR_DROPPED:
            self.dropped = 0
        elif address == ADDR_FRAMING:
            self.framing = 0
        elif ADDR_DELAY <= address < ADDR_DELAY + self.nc:
            self.delays[address - ADDR_DELAY] = data & 0x3FF
        elif ADDR_WEIGHT <= address < ADDR_WEIGHT + SETS * 256:
            offset = address - ADDR_WEIGHT
            weight_set, probe, cluster = offset >> 8, (offset >> 4) & 0xF, offset & 0xF
            if cluster < self.nc:
                self.weights[weight_set][probe][cluster] = unpack_weight(data)

    def read(self, address):
        if address == ADDR_ID:
            return ID_BASE + self.clusters
        if address == ADDR_INTERVAL:
            return self.interval
        if address == ADDR_WEIGHT_SET:
            return self.weight_set
        if address == ADDR_STATUS:
            full = len(self.ring) == RING_POINTS
            return (int(self.underrun) | (int(self.primed) << 1) | (int(full) << 2) | (int(self.saturated) << 3)
                    | (len(self.ring) << 16))
        if address == ADDR_DROPPED:
            return self.dropped
        if address == ADDR_FRAMING:
            return self.framing
        if address == ADDR_LATENCY:
            return LATENCY & 0xFF
        if ADDR_DELAY <= address < ADDR_DELAY + self.nc:
            return self.delays[address - ADDR_DELAY]
        return 0

    # coefficient stream

    def ready(self):
        return len(self.ring) < RING_POINTS

    def beat(self, data, last):
        """One transferred beat of the coefficient stream."""
        if not self.ready():
            raise RuntimeError("beat transferred into a full ring")
        if self.discarding:
            if last:
                self.discarding = False
            return
        self.pending_beats.append(data)
        count = len(self.pending_beats)
        if count < self.beats_per_point:
            if last:
                self.framing = min(self.framing + 1, 0xFFFF)
                self.pending_beats = []
            return
        beats = self.pending_beats
        self.pending_beats = []
        if not last:
            self.framing = min(self.framing + 1, 0xFFFF)
            self.discarding = True
            return
        self.commit(beats)

    def commit(self, beats):
        point = [None] * self.nc
        for slot in range(self.clusters):
            for pair in range(2):
                data = beats[2 * slot + pair]
                point[(2 * pair) * self.clusters + slot] = unpack_coefficient(data)
                point[(2 * pair + 1) * self.clusters + slot] = unpack_coefficient(data >> 32)
        self.ring.append(point)
        if not self.primed and len(self.ring) >= 2:
            self.prime()

    def prime(self):
        first = self.ring.popleft()
        second = self.ring.popleft()
        self.u = self.interval
        self.position = 0
        self.target = list(second)
        self.accumulator = [(p[0] << self.u, p[1] << self.u) for p in first]
        self.step = [(b[0] - a[0], b[1] - a[1]) for a, b in zip(first, second)]
        self.primed = True

    def boundary(self):
        self.u = self.interval
        self.position = 0
        self.accumulator = [(t[0] << self.u, t[1] << self.u) for t in self.target]
        if self.ring:
            point = self.ring.popleft()
            self.step = [(p[0] - t[0], p[1] - t[1]) for p, t in zip(point, self.target)]
            self.target = list(point)
        else:
            self.underrun = True
            self.step = [(0, 0)] * self.nc

    # samples

    def drop(self):
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def coefficients(self):
        """Coefficients of the next sample, then step the interpolator."""
        if not self.primed:
            return [(0, 0)] * self.nc
        h = [(a[0] >> self.u, a[1] >> self.u) for a in self.accumulator]
        self.accumulator = [(a[0] + s[0], a[1] + s[1]) for a, s in zip(self.accumulator, self.step)]
        self.counted += 1
        self.position += 1
        if self.position == 1 << self.u:
            self.boundary()
        return h

    def sample(self, sample):
        """One accepted sample; returns its probe word as 16 (I, Q) pairs."""
        index = len(self.history)
        self.history.append(sample)
        h = self.coefficients()
        faded = []
        for c in range(self.nc):
            source = index - self.delays[c]
            x = self.history[source] if source >= 0 else (0, 0)
            product = complex_product(x, h[c])
            faded.append((round_shift(product[0], 12), round_shift(product[1], 12)))
        return self.combine(faded, self.weight_set)

    def combine(self, faded, weight_set):
        probes = []
        for k in range(PROBES):
            total_re = total_im = 0
            for partition in range(4):
                part_re = part_im = 0
                for slot in range(self.clusters):
                    c = partition * self.clusters + slot
                    if faded[c] == (0, 0):
                        continue
                    w = self.weights[weight_set][k][c]
                    if w is None:
                        raise UninitializedWeight(f"set {weight_set} probe {k} cluster {c}")
                    product = complex_product(faded[c], w)
                    part_re += product[0]
                    part_im += product[1]
                total_re += round_shift(part_re, 5)
                total_im += round_shift(part_im, 5)
            probe = (round_shift(total_re, 6), round_shift(total_im, 6))
            limited = (sat16(probe[0]), sat16(probe[1]))
            if limited != probe:
                self.saturated = True
            probes.append(limited)
        return probes


def workload(seed, samples, clusters=3, warmup=2):
    """Stimulus and expected words of the sustained workload.

    The first samples are sent before any point, so their words are zero whichever delay
    they meet, and a new delay may apply from the second frame after its write.
    """
    rng = random.Random(seed)
    engine = Engine(clusters)
    nc = engine.nc
    interval = 2
    weight_set = 5

    writes = [(ADDR_INTERVAL, interval), (ADDR_WEIGHT_SET, weight_set)]
    delays = [0] + [rng.randrange(1, 400) for _ in range(nc - 1)]
    for c, delay in enumerate(delays):
        writes.append((ADDR_DELAY + c, delay))
    for k in range(PROBES):
        for c in range(nc):
            weight = (rng.randrange(-512, 512), rng.randrange(-512, 512))
            writes.append((weight_address(weight_set, k, c), pack_weight(weight)))
    for address, data in writes:
        engine.write(address, data)

    stimulus = []
    expected = []

    def send(count):
        for _ in range(count):
            sample = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
            stimulus.append(pack_sample(sample))
            expected.append(pack_word(engine.sample(sample)))

    send(warmup)

    # one point per interval, two for priming and one spare for the last boundary
    points = (samples >> interval) + 3
    beats = [(1 << 64) | rng.getrandbits(64)]
    walk = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)) for _ in range(nc)]
    for _ in range(points):
        point = []
        for re, im in walk:
            point.append((max(-32768, min(32767, re + rng.randrange(-6000, 6001))),
                          max(-32768, min(32767, im + rng.randrange(-6000, 6001)))))
        walk = point
        for b, data in enumerate(point_beats(point, clusters)):
            beats.append(((b == 2 * clusters - 1) << 64) | data)
    for word in beats:
        engine.beat(word & ((1 << 64) - 1), bool(word >> 64))

    send(samples)
    if engine.underrun:
        raise RuntimeError("workload underruns the ring")
    return writes, beats, stimulus, expected, warmup


def write_hex(path, command, width, values):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// generated by {command}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["workload"])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=512)
    args = parser.parse_args(argv)

    command = "python3 model/engine_model.py " + " ".join(argv)
    writes, beats, samples, expected, warmup = workload(args.seed, args.samples)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "workload_sizes.hex", command, 32, [len(writes), len(beats), len(samples), warmup])
    write_hex(out / "workload_writes.hex", command, 48, [(a << 32) | d for a, d in writes])
    write_hex(out / "workload_beats.hex", command, 65, beats)
    write_hex(out / "workload_samples.hex", command, 24, samples)
    write_hex(out / "workload_expected.hex", command, 512, expected)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
