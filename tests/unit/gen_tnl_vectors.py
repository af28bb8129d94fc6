#!/usr/bin/env python3
"""Write tests/cases/transform_light.hex, the records of the transform_light unit bench.

One record a line, 672 bits: the operation in bits 671:664 and its fields
below. The bench runs them in order.

  01 store write   7:0 index, 39:8 data, 43:40 strobes
  02 store read    7:0 index, 39:8 expected data
  03 state         0 active bank, 6:4 light count; applied when the unit is empty
  04 vertex        5:0 slot, 327:8 vertex, 647:328 expected entry,
                   655:648 idle cycles before it is offered
  05 drain         wait for every expected entry and for empty
  06 lane request  31:0 cycles to wait, then raise lane_req and wait for the grant
  07 lane op       per lane i, bits 128i+127:128i: a, b, c, expected result
  08 lane release  wait for the lane results, then drop lane_req
  09 measure       0 start, 1 stop; 39:8 least vertices a second (in 0.1 M) over the window
  FF end
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "transform_light.hex")
SEED = 7031
MAX_LANES = 3

rng = random.Random(SEED)
records = []


def f(value):
    return fp32.from_float(value)


def record(op, payload):
    records.append((op << 664) | payload)


def store_write(index, data, strobes=0xF):
    record(0x01, index | (data << 8) | (strobes << 40))


def store_read(index, data):
    record(0x02, index | (data << 8))


def state(bank, lights):
    record(0x03, bank | (lights << 4))


def drain():
    record(0x05, 0)


# arithmetic of the interface page

def transform(vertex, store, lights):
    x, y, z, w, nx, ny, nz = vertex[:7]
    position = [x, y, z, w]
    clip = []
    for r in range(4):
        p = fp32.mul(x, store[4 * r])
        for k in range(1, 4):
            p = fp32.fma(position[k], store[4 * r + k], p)
        clip.append(p)
    user = []
    for k in range(2):
        q = fp32.mul(x, store[16 + 4 * k])
        for c in range(1, 4):
            q = fp32.fma(position[c], store[16 + 4 * k + c], q)
        user.append(q)
    normal = [nx, ny, nz]
    terms = []
    for j in range(min(lights, 4)):
        base = 32 + 16 * j
        e = fp32.mul(nx, store[base])
        e = fp32.fma(ny, store[base + 1], e)
        terms.append(fp32.relu(fp32.fma(nz, store[base + 2], e)))
    del normal
    sums = []
    for ch in range(3):
        acc = store[37 + 2 * ch]
        for j, m in enumerate(terms):
            acc = fp32.fma(m, store[36 + 16 * j + 2 * ch], acc)
        sums.append(acc)
    return clip, user, sums


def pack(acc, vertex_channel):
    sign, kind, _, _ = fp32.split(acc)
    if kind == fp32.NAN or sign or kind == fp32.ZERO:
        q16 = 0
    elif kind == fp32.INF or fp32.to_float(acc) >= 1.0:
        q16 = 65536
    else:
        q16 = fp32.floor_scaled(acc, 16)
    c8 = (q16 * 255 + 32768) >> 16
    p = c8 * vertex_channel + 128
    return (p + (p >> 8)) >> 8


def below(a, b):
    if fp32.is_nan(a) or fp32.is_nan(b):
        return True
    return fp32.to_float(a) < fp32.to_float(b)


def outside(d):
    return fp32.is_nan(d) or fp32.to_float(d) < 0


def not_finite(x):
    return fp32.split(x)[1] in (fp32.NAN, fp32.INF)


def negate(a):
    return a ^ 0x80000000


def entry(vertex, store, lights):
    clip, user, sums = transform(vertex, store, lights)
    x, y, z, w = clip
    flags = 0
    flags |= below(x, negate(w)) << 0
    flags |= below(w, x) << 1
    flags |= below(y, negate(w)) << 2
    flags |= below(w, y) << 3
    flags |= below(z, negate(w)) << 4
    flags |= below(w, z) << 5
    flags |= outside(user[0]) << 6
    flags |= outside(user[1]) << 7
    flags |= any(not_finite(v) for v in clip) << 8
    flags |= not_finite(user[0]) << 9
    flags |= not_finite(user[1]) << 10
    color = vertex[9]
    lit = (color >> 24) << 24
    for ch in range(3):
        lit |= pack(sums[ch], (color >> (8 * ch)) & 0xFF) << (8 * ch)
    words = clip + user + [vertex[7], vertex[8], lit, flags]
    value = 0
    for k, word in enumerate(words):
        value |= word << (32 * k)
    return value


def vertex_bits(vertex):
    value = 0
    for k, word in enumerate(vertex):
        value |= word << (32 * k)
    return value


def send(slot, vertex, store, lights, gap=0):
    payload = slot | (vertex_bits(vertex) << 8) | (entry(vertex, store, lights) << 328) | (gap << 648)
    record(0x04, payload)


# stimulus

def random_store(lights):
    store = [rng.getrandbits(32) for _ in range(256)]
    scale = rng.choice([0.5, 1.0, 3.0])
    for i in range(16):
        store[i] = f(rng.uniform(-scale, scale))
    for i in range(16, 24):
        store[i] = f(rng.uniform(-1.0, 1.0))
    for j in range(4):
        direction = [rng.gauss(0, 1) for _ in range(3)]
        length = math.sqrt(sum(v * v for v in direction)) or 1.0
        for k in range(3):
            store[32 + 16 * j + k] = f(direction[k] / length)
        for ch in range(3):
            store[36 + 16 * j + 2 * ch] = f(rng.uniform(0.0, 0.9))
    for ch in range(3):
        store[37 + 2 * ch] = f(rng.uniform(-0.1, 0.5))
    return store


def random_vertex():
    position = [rng.uniform(-2.0, 2.0) for _ in range(3)] + [rng.uniform(0.5, 2.0)]
    normal = [rng.gauss(0, 1) for _ in range(3)]
    length = math.sqrt(sum(v * v for v in normal)) or 1.0
    normal = [v / length for v in normal]
    texture = [rng.uniform(0, 1), rng.uniform(0, 1)]
    return [f(v) for v in position + normal + texture] + [rng.getrandbits(32)]


def special_vertices():
    vertices = []
    base = random_vertex()
    for index, value in [(0, fp32.QNAN), (3, fp32.QNAN), (1, fp32.POS_INF), (2, fp32.NEG_INF),
                         (3, fp32.POS_ZERO), (3, fp32.NEG_ZERO), (0, 0x00000001), (4, 0x80000001),
                         (6, fp32.QNAN), (5, fp32.POS_INF)]:
        v = list(base)
        v[index] = value
        vertices.append(v)
    # on the frustum planes
    v = list(base)
    v[0:4] = [f(1.0), f(-1.0), f(0.0), f(1.0)]
    vertices.append(v)
    # large values, overflow in the transform
    v = list(base)
    v[0:4] = [f(3.0e38), f(3.0e38), f(-3.0e38), f(1.0)]
    vertices.append(v)
    # colors 0 and 255
    for color in (0x00000000, 0xFFFFFFFF, 0x80FF00FF):
        v = list(base)
        v[9] = color
        vertices.append(v)
    return vertices


def load_bank(store, strobes_test=False):
    for index, value in enumerate(store):
        if strobes_test and index % 7 == 3:
            # two halves written with complementary strobes
            store_write(index, value & 0x00FF00FF, 0x5)
            store_write(index, value & 0xFF00FF00, 0xA)
        else:
            store_write(index, value)


def strobe_checks(store):
    """Read-modify-write of single bytes, and the other half of the word kept."""
    for index in (200, 201, 254):
        store[index] = rng.getrandbits(32)
        store_write(index, store[index])
    for index, data, strobes in [(200, 0x55667788, 0x5), (201, 0xDEADBEEF, 0x8),
                                 (254, 0x01020304, 0x0), (200, 0xA1B2C3D4, 0x2)]:
        mask = 0
        for k in range(4):
            if strobes >> k & 1:
                mask |= 0xFF << (8 * k)
        store[index] = (store[index] & ~mask) | (data & mask)
        store_write(index, data, strobes)
        store_read(index, store[index])
        store_read(index ^ 1, store[index ^ 1])


def main():
    slot = 0

    def next_slot():
        nonlocal slot
        slot = (slot + 1) % 64
        return slot

    # bank 1 idle after reset: fill it with strobed writes and read it back
    active = 0
    stores = [None, None]
    stores[1] = random_store(4)
    load_bank(stores[1], strobes_test=True)
    strobe_checks(stores[1])
    for index in range(0, 256, 5):
        store_read(index, stores[1][index])

    # every light count, the next bank written while this one runs
    for lights in [1, 0, 2, 3, 4, 5, 0, 1]:
        active ^= 1
        state(active, lights)
        store = stores[active]
        vertices = [random_vertex() for _ in range(20)] + special_vertices()
        stores[active ^ 1] = random_store(4)
        pending = list(stores[active ^ 1])
        for n, vertex in enumerate(vertices):
            gap = rng.choice([0, 0, 0, 1, 4, 40]) if n % 5 == 4 else 0
            send(next_slot(), vertex, store, lights, gap)
            # interleave store writes of the idle bank with the traffic
            for _ in range(10):
                if pending:
                    index = 256 - len(pending)
                    store_write(index, pending.pop(0))
        for index, value in enumerate(pending, start=256 - len(pending)):
            store_write(index, value)
        store_read(37, stores[active ^ 1][37])
        drain()

    # user-plane rows of 2^127 make some distances infinite while the clip
    # position stays finite (flags 9 and 10)
    huge = stores[active ^ 1]
    for index, value in ((16, f(2.0 ** 127)), (21, f(-(2.0 ** 127)))):
        huge[index] = value
        store_write(index, value)
    active ^= 1
    state(active, 2)
    for x, y in ((2.5, 0.5), (0.5, 2.5), (-2.5, -2.5), (1.0, 1.0), (2.5, 2.5), (-2.5, 3.0)):
        vertex = random_vertex()
        vertex[0], vertex[1] = f(x), f(y)
        send(next_slot(), vertex, huge, 2)
    drain()

    # single vertices with the unit idle in between, and the ambient reread
    active ^= 1
    state(active, 0)
    for _ in range(3):
        send(next_slot(), random_vertex(), stores[active], 0, gap=30)
        drain()

    # the clipper borrows the lanes while batches run
    active ^= 1
    state(active, 1)
    for round_number in range(4):
        for n in range(12):
            send(next_slot(), random_vertex(), stores[active], 1)
        record(0x06, [0, 3, 17, 40][round_number])
        payload = 0
        for _ in range(6):
            payload = 0
            for lane in range(MAX_LANES):
                a, b, c = (f(rng.uniform(-4, 4)) for _ in range(3))
                result = fp32.fma(a, b, c)
                payload |= (a | (b << 32) | (c << 64) | (result << 96)) << (128 * lane)
            record(0x07, payload)
        record(0x08, 0)
        for n in range(6):
            send(next_slot(), random_vertex(), stores[active], 1)
    drain()

    # sustained rate with one light, no gaps
    record(0x09, 0)
    for _ in range(1200):
        send(next_slot(), random_vertex(), stores[active], 1)
    record(0x09, 1 | (500 << 8))
    drain()

    record(0xFF, 0)
    output = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
    with open(output, "w") as out:
        out.write("// generated by tests/unit/gen_tnl_vectors.py\n")
        for value in records:
            out.write(f"{value:0168x}\n")
    print(f"wrote {len(records)} records to {output}")


if __name__ == "__main__":
    main()
