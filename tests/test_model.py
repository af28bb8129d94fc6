"""Hand-worked checks of the reference model and of its generators."""

import os
import sys
import unittest
import unittest.mock

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402
import engine  # noqa: E402
import gen_cases  # noqa: E402
import gen_unit_vectors  # noqa: E402
from fp32 import fma, mul, sub, relu, rcp, fix, from_float as f  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
MAX = 0x7F7FFFFF
MASK32 = 0xFFFFFFFF


class FmaTest(unittest.TestCase):
    def test_ties_to_even(self):
        half_ulp = 0x33800000
        self.assertEqual(fma(fp32.ONE, fp32.ONE, half_ulp), 0x3F800000)
        self.assertEqual(fma(0x3F800001, fp32.ONE, half_ulp), 0x3F800002)
        self.assertEqual(fma(fp32.MINUS_ONE, fp32.ONE, half_ulp | 0x80000000), 0xBF800000)
        # the product's low bits break the tie
        self.assertEqual(fma(half_ulp, f(1.0 + 2**-23), fp32.ONE), 0x3F800001)

    def test_single_rounding(self):
        # (1 + 2^-12)^2 - 1 keeps the 2^-24 term that a separate multiply would lose
        a = f(1.0 + 2**-12)
        self.assertEqual(fma(a, a, fp32.MINUS_ONE), f(2**-11 + 2**-24))
        self.assertEqual(sub(mul(a, a), fp32.ONE), f(2**-11))

    def test_specials(self):
        self.assertEqual(fma(fp32.POS_ZERO, fp32.POS_INF, fp32.ONE), fp32.QNAN)
        self.assertEqual(fma(0x00000001, fp32.NEG_INF, fp32.ONE), fp32.QNAN)
        self.assertEqual(fma(fp32.POS_INF, fp32.ONE, fp32.NEG_INF), fp32.QNAN)
        self.assertEqual(fma(fp32.POS_INF, fp32.MINUS_ONE, fp32.NEG_INF), fp32.NEG_INF)
        self.assertEqual(fma(fp32.ONE, fp32.ONE, 0xFF812345), fp32.QNAN)
        self.assertEqual(fma(MAX, f(2.0), fp32.NEG_INF), fp32.NEG_INF)

    def test_zero_signs(self):
        z, nz = fp32.POS_ZERO, fp32.NEG_ZERO
        self.assertEqual(fma(nz, fp32.ONE, nz), nz)
        self.assertEqual(fma(nz, fp32.ONE, z), z)
        self.assertEqual(fma(z, fp32.MINUS_ONE, nz), nz)
        self.assertEqual(fma(nz, fp32.MINUS_ONE, nz), z)
        self.assertEqual(mul(fp32.MINUS_ONE, z), z)
        self.assertEqual(fma(f(3.0), f(5.0), f(-15.0)), z)
        self.assertEqual(fma(f(-3.0), f(5.0), f(15.0)), z)
        self.assertEqual(sub(nz, z), nz)
        self.assertEqual(sub(f(2.5), f(2.5)), z)
        # denormal inputs are signed zeros
        self.assertEqual(fma(0x80000001, fp32.ONE, nz), nz)
        self.assertEqual(fma(fp32.ONE, fp32.ONE, 0x007FFFFF), fp32.ONE)

    def test_flush_and_overflow(self):
        # (2^25 - 1) * 2^-151 rounds up to 2^-126 and stays
        self.assertEqual(fma(f(18631.0 * 2**-75), f(1801.0 * 2**-76), fp32.POS_ZERO), 0x00800000)
        self.assertEqual(fma(0x3F7FFFFF, 0x00800000, fp32.POS_ZERO), fp32.POS_ZERO)
        self.assertEqual(fma(0xBF7FFFFF, 0x00800000, fp32.POS_ZERO), fp32.NEG_ZERO)
        self.assertEqual(fma(0x00800001, fp32.ONE, 0x80800000), fp32.POS_ZERO)
        self.assertEqual(fma(MAX, fp32.ONE, f(2.0**103)), fp32.POS_INF)
        self.assertEqual(fma(MAX, fp32.ONE, f(2.0**102)), MAX)
        self.assertEqual(fma(f(2.0**64), f(-2.0**64), fp32.POS_ZERO), fp32.NEG_INF)

    def test_relu(self):
        self.assertEqual(relu(fp32.NEG_ZERO), fp32.POS_ZERO)
        self.assertEqual(relu(fp32.QNAN), fp32.POS_ZERO)
        self.assertEqual(relu(f(-2.0)), fp32.POS_ZERO)
        self.assertEqual(relu(fp32.POS_INF), fp32.POS_INF)
        self.assertEqual(fp32.lane(f(1.0), f(-2.0), f(2.0), 1), fp32.POS_ZERO)

    def test_reciprocal(self):
        self.assertEqual(rcp(f(3.0)), 0x3EAAAAAB)
        self.assertEqual(rcp(f(-0.5)), f(-2.0))
        self.assertEqual(rcp(fp32.NEG_ZERO), fp32.NEG_INF)
        self.assertEqual(rcp(0x00000005), fp32.POS_INF)
        self.assertEqual(rcp(fp32.NEG_INF), fp32.NEG_ZERO)
        self.assertEqual(rcp(0x7FA00000), fp32.QNAN)
        self.assertEqual(rcp(f(2.0**126)), 0x00800000)
        self.assertEqual(rcp(f(2.0**127)), fp32.POS_ZERO)
        self.assertEqual(rcp(0xFE800001), fp32.NEG_ZERO)

    def test_fix(self):
        self.assertEqual(fix(f(2.5), True, 0), 2)
        self.assertEqual(fix(f(3.5), True, 0), 4)
        self.assertEqual(fix(f(-2.5), True, 0), 0xFFFFFFFE)
        self.assertEqual(fix(f(480.0), True, 8), 0x1E000)
        self.assertEqual(fix(f(1e10), True, 8), 0x7FFFFFFF)
        self.assertEqual(fix(f(-1e10), True, 8), 0x80000000)
        self.assertEqual(fix(f(-1.0), False, 24), 0)
        self.assertEqual(fix(f(256.0), False, 24), 0xFFFFFFFF)
        self.assertEqual(fix(f(0.5), False, 24), 0x00800000)
        self.assertEqual(fix(fp32.QNAN, True, 8), 0)
        self.assertEqual(fix(fp32.NEG_INF, True, 8), 0x80000000)


class PackingTest(unittest.TestCase):
    def test_channels(self):
        pack = engine.pack_channel
        self.assertEqual(pack(fp32.ONE, 255), 255)
        self.assertEqual(pack(f(2.0), 77), 77)
        self.assertEqual(pack(f(0.5), 255), 128)
        self.assertEqual(pack(f(0.5), 128), 64)
        self.assertEqual(pack(f(0.1), 255), 25)
        self.assertEqual(pack(f(-0.1), 255), 0)
        self.assertEqual(pack(fp32.QNAN, 255), 0)
        self.assertEqual(pack(fp32.NEG_ZERO, 255), 0)
        self.assertEqual(pack(fp32.POS_INF, 200), 200)


def beats_of_vertex(index, position, color=0xFF336699, flags=0):
    x, y, z, w = (f(c) for c in position)
    beat0 = index | flags << 16 | x << 32 | y << 64 | z << 96
    beat1 = w | f(0.0) << 32 | f(0.0) << 64 | f(1.0) << 96
    beat2 = f(0.5) | f(0.25) << 32 | color << 64
    return beat0, beat1, beat2


def identity_engine(viewport=(320.0, 320.0, 240.0, 240.0, 0.5, 0.5), lights=0):
    model = engine.Engine()
    write_identity(model, viewport, lights)
    model.axi_write(engine.COMMIT, 1)
    return model


def write_identity(model, viewport=(320.0, 320.0, 240.0, 240.0, 0.5, 0.5), lights=0):
    model.axi_write(engine.LIGHTS, lights)
    for i, value in enumerate(viewport):
        model.axi_write(engine.VIEWPORT + 4 * i, f(value))
    for index in range(256):
        model.axi_write(engine.STORE + 4 * index, f(1.0) if index in (0, 5, 10, 15) else 0)
    model.axi_write(engine.STORE + 4 * 37, f(1.0))
    model.axi_write(engine.STORE + 4 * 39, f(0.5))
    model.axi_write(engine.STORE + 4 * 41, f(0.0))


def send(model, vertices):
    for n, (index, position, color, flags) in enumerate(vertices):
        for k, beat in enumerate(beats_of_vertex(index, position, color, flags)):
            model.beat(1 if k == 0 else 0, beat)


# beat 0 flags above the index
END, NEW_STATE, START = 1, 2, 4
MARKER = [(1, 0), (0, 3 << 97)]


def triangles(first_index, count, color=0xFF336699, flags=START):
    """Vertices of small triangles inside the view; flags go on the first one."""
    vertices = []
    for n in range(3 * count):
        position = (0.1 * (n % 3), 0.05 * (n % 5), 0.01 * n, 1.0 + 0.125 * n)
        vertices.append((first_index + n, position, color, flags if n == 0 else 0))
    return vertices


def with_end(vertices):
    index, position, color, flags = vertices[-1]
    return vertices[:-1] + [(index, position, color, flags | END)]


def vertex_beats(output):
    """Output vertices as (beat 0, beat 1) pairs, markers left out."""
    pairs = [(output[k][1], output[k + 1][1]) for k in range(0, len(output), 2)]
    return [pair for pair in pairs if not pair[1] >> 98 & 1]


class EngineTest(unittest.TestCase):
    def test_accepted_triangle(self):
        model = identity_engine()
        send(model, [(0, (0.5, 0.25, 0.5, 1.0), 0xFF336699, 2),
                     (1, (0.0, 0.0, 0.0, 2.0), 0x80FFFFFF, 0),
                     (2, (-0.5, 0.5, -0.5, 1.0), 0x00000000, 1)])
        beats = model.output
        self.assertEqual(len(beats), 8)
        first, beat0 = beats[0]
        self.assertEqual(first, 1)
        self.assertEqual(beat0 & 0xFFFFFFFF, 480 * 256)
        self.assertEqual(beat0 >> 32 & 0xFFFFFFFF, 300 * 256)
        self.assertEqual(beat0 >> 64 & 0xFFFFFFFF, 0xC00000)
        self.assertEqual(beat0 >> 96, f(1.0))
        # ambient (1, 0.5, 0) gives R = vertex R, G = half of it, B = 0
        self.assertEqual(beats[1], (0, f(0.5) | f(0.25) << 32 | 0xFF003399 << 64))
        self.assertEqual(beats[3][1] & 0xFFFFFFFF, f(0.25))
        self.assertEqual(beats[5][1] >> 96, 1)
        self.assertEqual(beats[6], (1, 0))
        self.assertEqual(beats[7], (0, 3 << 97))
        self.assertEqual(model.active, 1)
        self.assertEqual(model.irq_status, 3)

    def test_clip_left_edge(self):
        # distances 2 and -2 give t = 0.5 exactly
        model = identity_engine(viewport=(1.0, 0.0, 1.0, 0.0, 1.0, 0.0))
        send(model, [(0, (-3.0, 0.0, 0.0, 1.0), 0xFF000000, 2),
                     (1, (1.0, 0.0, 0.0, 1.0), 0xFFFFFFFF, 0),
                     (2, (1.0, 0.5, 0.0, 1.0), 0xFFFFFFFF, 1)])
        beats = [data for _, data in model.output]
        self.assertEqual(len(beats), 14)
        positions = [(beats[2 * k] & 0xFFFFFFFF, beats[2 * k] >> 32 & 0xFFFFFFFF) for k in range(6)]
        # fan (I01, v1, v2), (I01, v2, I20) with I01 = (-1, 0) and I20 = (-1, 0.25)
        minus_one = (-256) & 0xFFFFFFFF
        self.assertEqual(positions, [(minus_one, 0), (256, 0), (256, 128), (minus_one, 0), (256, 128),
                                     (minus_one, 64)])
        # color halfway between 0 and 255 is 128 (R lit by ambient 1.0)
        self.assertEqual(beats[1] >> 64 & 0xFF, 128)

    def test_w_discard_and_partial(self):
        model = identity_engine()
        send(model, [(0, (0.0, 0.0, 0.0, 0.0), 0, 2), (1, (0.1, 0.0, 0.0, 1.0), 0, 0),
                     (2, (0.0, 0.1, 0.0, 1.0), 0, 0), (3, (0.0, 0.1, 0.0, 1.0), 0, 1)])
        self.assertEqual(model.output, [(1, 0), (0, 3 << 97)])

    def test_framing(self):
        # stray beat dropped, vertex cut short by vin_first, then a whole vertex
        model = identity_engine()
        start, _, _ = beats_of_vertex(7, (0.0, 0.0, 0.0, 1.0), flags=2)
        b0, b1, b2 = beats_of_vertex(0, (0.0, 0.0, 0.0, 1.0))
        model.beat(0, start)
        self.assertEqual(model.active, 0)
        model.beat(1, start)
        self.assertEqual(model.active, 1)
        model.beat(1, b0)
        model.beat(0, b1)
        model.beat(0, b2)
        self.assertEqual(model.stats["vertices"], 1)
        self.assertEqual(list(model.cache), [0])

    def test_script_hazards(self):
        model = engine.Engine()
        b0, _, _ = beats_of_vertex(0, (0.0, 0.0, 0.0, 1.0), flags=2)
        with self.assertRaises(engine.ScriptError):
            model.beat(1, b0)
        model = identity_engine()
        self.assertEqual(model.axi_write(engine.LIGHTS, 1), engine.SLVERR)
        self.assertEqual(model.axi_write(engine.COMMIT, 1), engine.OKAY)
        self.assertEqual(model.axi_write(0x800, 1), engine.SLVERR)
        self.assertEqual(model.axi_read(0x060), (engine.OKAY, 0, 0xFFFFFFFF))
        case = gen_cases.Case("repeat", 1)
        case.write_state(gen_cases.DrawState())
        case.vertex(3, (0.0, 0.0, 0.0, 1.0), new_state=True)
        with self.assertRaises(engine.ScriptError):
            case.vertex(3, (0.5, 0.0, 0.0, 1.0))


class IdTest(unittest.TestCase):
    def test_lane_count_and_revision(self):
        for lanes, value in ((2, 0x47450204), (3, 0x47450304)):
            model = engine.Engine(lanes)
            self.assertEqual(model.axi_read(engine.ID), (engine.OKAY, value, MASK32))
            self.assertEqual(model.axi_write(engine.ID, 0), engine.OKAY)
            model.reset_core()
            model.reset_axi()
            self.assertEqual(model.axi_read(engine.ID), (engine.OKAY, value, MASK32))

    def test_two_lanes_by_default(self):
        self.assertEqual(engine.Engine().axi_read(engine.ID)[1], 0x47450204)
        self.assertEqual(gen_cases.Case("default", 1).engine.lanes, 2)

    def test_lane_count_fits_its_field(self):
        with self.assertRaises(ValueError):
            engine.Engine(256)


class DrawStartTest(unittest.TestCase):
    def test_power_up_waits_for_a_draw_start(self):
        # the first two vertices start nothing and are dropped whole
        model = identity_engine()
        model.store[0], model.banks[0] = list(model.store[1]), model.banks[1]
        model.commit_pending = False
        send(model, triangles(0, 1, flags=0)[:2])
        self.assertEqual((model.stats["vertices"], model.output), (0, []))
        send(model, with_end(triangles(10, 1)))
        self.assertEqual(model.stats["vertices"], 3)
        self.assertEqual(len(model.output), 8)

    def test_new_state_starts_a_draw_after_reset(self):
        model = identity_engine()
        send(model, with_end(triangles(0, 1, flags=NEW_STATE)))
        self.assertEqual(model.active, 1)
        self.assertEqual(len(model.output), 8)

    def test_core_reset_in_mid_draw(self):
        # v0 accepted, core reset, v1 to v5 dropped, no marker for them
        model = identity_engine()
        draw = with_end(triangles(0, 2, flags=NEW_STATE))
        send(model, draw[:1])
        model.reset_core()
        send(model, draw[1:])
        self.assertEqual(model.output, [None])
        self.assertEqual((model.draw_count, model.irq_status), (0, 0))

        # the next draw is drawn as on a fresh engine
        fresh = identity_engine()
        send(fresh, with_end(triangles(0, 1, flags=NEW_STATE)))
        for index in range(256):
            model.axi_write(engine.STORE + 4 * index, fresh.store[1][index])
        model.axi_write(engine.LIGHTS, 0)
        for i, value in enumerate((320.0, 320.0, 240.0, 240.0, 0.5, 0.5)):
            model.axi_write(engine.VIEWPORT + 4 * i, f(value))
        model.axi_write(engine.COMMIT, 1)
        send(model, with_end(triangles(0, 1, flags=NEW_STATE)))
        self.assertEqual(model.output[1:], fresh.output)
        self.assertEqual(model.draw_count, 1)

    def test_start_ends_an_open_draw(self):
        # A stops after seven vertices; B reuses A's indices with other data
        model = identity_engine()
        a = triangles(0, 3, color=0xA1000000, flags=NEW_STATE)[:7]
        b = with_end(triangles(0, 2, color=0xB1000000))
        send(model, a + b)
        beats = model.output
        self.assertEqual(len(beats), 2 * 6 + 2 + 2 * 6 + 2)
        self.assertEqual(beats[12:14], MARKER)
        self.assertEqual(beats[-2:], MARKER)
        self.assertEqual([pair[1] >> 88 & 0xFF for pair in vertex_beats(beats)], [0xA1] * 6 + [0xB1] * 6)
        self.assertEqual(model.draw_count, 2)
        self.assertEqual(model.irq_status & 1, 1)

        # B's output is B's own data, as when B is the first draw
        alone = identity_engine()
        send(alone, [(i, p, c, NEW_STATE if n == 0 else flags) for n, (i, p, c, flags) in enumerate(b)])
        self.assertEqual(beats[14:], alone.output)
        self.assertEqual(model.stats["hits"], 0)

    def test_new_state_ends_an_open_draw(self):
        model = identity_engine()
        send(model, triangles(0, 3, color=0xA2000000, flags=NEW_STATE)[:8])
        self.assertEqual(len(model.output), 12)
        write_identity(model)
        model.axi_write(engine.COMMIT, 1)
        send(model, with_end(triangles(0, 2, color=0xB2000000, flags=NEW_STATE)))
        self.assertEqual(model.output[12:14], MARKER)
        self.assertEqual(model.active, 0)
        self.assertEqual(model.draw_count, 2)

    def test_draw_after_draw_end_needs_no_mark(self):
        model = identity_engine()
        send(model, with_end(triangles(0, 1, flags=NEW_STATE)) + with_end(triangles(0, 1, flags=0)))
        self.assertEqual(len(model.output), 16)
        self.assertEqual(model.draw_count, 2)

    def test_start_acts_at_beat_0(self):
        # a draw start cut short by vin_first has still ended the open draw
        model = identity_engine()
        send(model, triangles(0, 1, flags=NEW_STATE)[:2])
        start, _, _ = beats_of_vertex(5, (0.0, 0.0, 0.0, 1.0), flags=START)
        model.beat(1, start)
        self.assertEqual(model.output, MARKER)
        send(model, with_end(triangles(0, 1, flags=0)))
        self.assertEqual(len(model.output), 10)


def clip_vertex(x, y, z, w, u0=1.0, u1=1.0):
    values = [f(v) if isinstance(v, float) else v for v in (x, y, z, w, u0, u1)]
    v = engine.Vertex(*values, f(0.5), f(0.25), 0xFF808080)
    v.flags = engine.entry_flags(v)
    return v


class NotFiniteTest(unittest.TestCase):
    def test_entry_flags(self):
        inf, ninf, nan = fp32.POS_INF, fp32.NEG_INF, fp32.QNAN
        self.assertEqual(clip_vertex(0.1, 0.2, 0.3, 1.0).flags, 0)
        # +inf x is also outside the right plane; -inf w puts every frustum bit up
        self.assertEqual(clip_vertex(inf, 0.2, 0.3, 1.0).flags, 0x102)
        self.assertEqual(clip_vertex(0.1, 0.2, 0.3, ninf).flags, 0x13F)
        self.assertEqual(clip_vertex(0.1, 0.2, 0.3, inf).flags, 0x100)
        self.assertEqual(clip_vertex(0.1, nan, 0.3, 1.0).flags, 0x10C)
        self.assertEqual(clip_vertex(0.1, 0.2, 0.3, 1.0, u0=inf).flags, 0x200)
        self.assertEqual(clip_vertex(0.1, 0.2, 0.3, 1.0, u0=ninf).flags, 0x240)
        self.assertEqual(clip_vertex(0.1, 0.2, 0.3, 1.0, u1=nan).flags, 0x480)
        self.assertEqual(clip_vertex(0.1, 0.2, 0.3, 1.0, u0=f(3e38), u1=0x00000001).flags, 0)

    def test_rejection(self):
        inner = [clip_vertex(0.3, 0.2, 0.1, 1.0), clip_vertex(-0.2, 0.4, 0.0, 1.0)]
        for bad in (clip_vertex(fp32.POS_INF, 0.1, 0.0, 1.0), clip_vertex(0.1, fp32.NEG_INF, 0.0, 1.0),
                    clip_vertex(0.1, 0.1, 0.1, fp32.POS_INF), clip_vertex(0.1, 0.1, fp32.QNAN, 1.0)):
            for plane_enable in range(4):
                self.assertEqual(engine.clip_triangle([bad] + inner, plane_enable), ("not_finite", []))

        # an infinite user distance counts only while its plane is enabled
        high = clip_vertex(0.1, 0.1, 0.5, 1.0, u0=fp32.POS_INF)
        low = clip_vertex(0.1, 0.1, 0.5, 1.0, u1=fp32.NEG_INF)
        self.assertEqual(engine.clip_triangle([high] + inner, 1)[0], "not_finite")
        self.assertEqual(engine.clip_triangle([high] + inner, 2)[0], "accepted")
        self.assertEqual(engine.clip_triangle([low] + inner, 2)[0], "not_finite")
        self.assertEqual(engine.clip_triangle([low] + inner, 1)[0], "accepted")

    def test_infinity_would_leave_a_nan_beside_a_valid_w(self):
        # without the rule, t = 0 and 0 x infinity make x a NaN with w = 1
        a, b = clip_vertex(0.3, 0.2, 0.1, 1.0), clip_vertex(fp32.POS_INF, 0.1, 0.0, 1.0)
        point = engine.intersect(a, b, engine.plane_distance(a, 1), engine.plane_distance(b, 1))
        self.assertEqual((point.x, point.w), (fp32.QNAN, f(1.0)))

    def test_infinite_position_draws_nothing(self):
        # identity matrix, object x = +infinity: only the marker leaves
        model = identity_engine()
        send(model, [(0, (0.3, 0.2, 0.1, 1.0), 0xFF000000, NEW_STATE), (1, (-0.2, 0.4, 0.0, 1.0), 0, 0)])
        b0, b1, b2 = beats_of_vertex(2, (0.0, 0.1, 0.0, 1.0), flags=END)
        model.beat(1, b0 | fp32.POS_INF << 32)
        model.beat(0, b1)
        model.beat(0, b2)
        self.assertEqual(model.output, MARKER)
        self.assertEqual(model.stats["not_finite"], 1)

    def test_nonfinite_case_tags(self):
        # Release 1.2 adds a long draw of rejected triangles and a mixed draw
        # with one triangle of each other kind.
        case = gen_cases.case_nonfinite()
        self.assertEqual(case.engine.stats["not_finite"], 1039)
        self.assertEqual(case.engine.stats["output_triangles"], 9)


def clip_plane_in_polygon_order(polygon, plane, cuts=None):
    """The wrong reading: interpolate from cur toward nxt."""
    distances = [engine.plane_distance(v, plane) for v in polygon]
    inside = [not engine.outside(d) for d in distances]
    result = []
    for i in range(len(polygon)):
        j = (i + 1) % len(polygon)
        if inside[i]:
            result.append(polygon[i])
        if inside[i] != inside[j]:
            result.append(engine.intersect(polygon[i], polygon[j], distances[i], distances[j]))
    return result


def shared_edge_points(output):
    """Per draw, the output vertices on ab: t/w = 0.75 and s/w not zero, as the bench finds them."""
    draws = [[]]
    for beat0, beat1 in [(output[k][1], output[k + 1][1]) for k in range(0, len(output), 2)]:
        if beat1 >> 98 & 1:
            draws.append([])
        elif beat1 >> 32 & MASK32 == f(0.75) and beat1 & MASK32 != 0:
            draws[-1].append((beat0, beat1 & ((1 << 96) - 1)))
    return draws[:-1]


class SharedEdgeTest(unittest.TestCase):
    def test_worked_example(self):
        # d = +1 at a and -2 at b, w = 1, a.x = 0, b.x = 3c with c = 0.0625
        one, minus_two, bx = f(1.0), f(-2.0), f(0.1875)
        t_from_a = mul(one, rcp(sub(one, minus_two)))
        t_from_b = mul(minus_two, rcp(sub(minus_two, one)))
        self.assertEqual((t_from_a, t_from_b), (0x3EAAAAAB, 0x3F2AAAAB))
        self.assertEqual(fma(t_from_a, sub(bx, 0), 0), f(0.0625))
        self.assertEqual(fma(t_from_b, sub(0, bx), bx), f(0.0625) - 1)

    def test_both_triangles_get_one_point(self):
        draws = shared_edge_points(gen_cases.case_shared_edge().engine.output)
        self.assertEqual([len(points) for points in draws], [1, 2])
        self.assertEqual(len(set(draws[0] + draws[1])), 1)
        beat0, beat1 = draws[0][0]
        self.assertEqual(beat1 & MASK32, f(0.0625))
        self.assertEqual(beat0 & MASK32, 0x01000000)

    def test_polygon_order_splits_the_point(self):
        # the check that the bench makes fails on this variant
        with unittest.mock.patch.object(engine, "clip_plane", clip_plane_in_polygon_order):
            draws = shared_edge_points(gen_cases.case_shared_edge().engine.output)
        self.assertEqual([len(points) for points in draws], [1, 2])
        self.assertEqual(len(set(draws[1])), 1)
        self.assertNotEqual(draws[0][0], draws[1][0])
        self.assertEqual(draws[1][0][1] & MASK32, f(0.0625) - 1)


class GeneratorTest(unittest.TestCase):
    def test_cases_deterministic_and_current(self):
        for lanes in (2, 3):
            with unittest.mock.patch.object(gen_cases, "LANES", lanes):
                first = [case.render() for case in gen_cases.build_all()]
                second = [case.render() for case in gen_cases.build_all()]
            self.assertEqual(first, second)
            folder = gen_cases.cases_folder(lanes)
            for build, (script, expect) in zip(gen_cases.CASE_BUILDERS, first):
                name = build.__name__[len("case_"):]
                for suffix, text in ((".script.hex", script), (".expect.hex", expect)):
                    with open(os.path.join(folder, name + suffix)) as committed:
                        self.assertEqual(committed.read(), text, "%d lanes: %s" % (lanes, name + suffix))

    def test_lane_count_changes_only_the_id_reads(self):
        renders = {}
        for lanes in (2, 3):
            with unittest.mock.patch.object(gen_cases, "LANES", lanes):
                renders[lanes] = [case.render() for case in gen_cases.build_all()]
        reads = 0
        for (script2, expect2), (script3, expect3) in zip(renders[2], renders[3]):
            self.assertEqual(expect2, expect3)
            lines2, lines3 = script2.splitlines(), script3.splitlines()
            self.assertEqual(len(lines2), len(lines3))
            for line2, line3 in zip(lines2, lines3):
                if line2.startswith("02000000"):
                    reads += 1
                    self.assertEqual(int(line2[-8:], 16), 0x47450204)
                    self.assertEqual(int(line3[-8:], 16), 0x47450304)
                else:
                    self.assertEqual(line2, line3)
        self.assertEqual(reads, 5)

    def test_release_21_cases_differ_only_in_id(self):
        # The cases in tests/cases itself are release 2.1's, kept unchanged
        # for the sign-off lock. Each must be this release's two-lane case
        # with 2.1's ID in every ID read.
        compared = 0
        for name in sorted(os.listdir(CASES)):
            if not name.endswith((".script.hex", ".expect.hex")):
                continue
            with open(os.path.join(CASES, name)) as old, open(os.path.join(gen_cases.cases_folder(2), name)) as new:
                old_lines, new_lines = old.read().splitlines(), new.read().splitlines()
            self.assertEqual(len(old_lines), len(new_lines), name)
            for old_line, new_line in zip(old_lines, new_lines):
                if new_line.startswith("02000000") and new_line != old_line:
                    self.assertEqual(old_line[:-8], new_line[:-8], name)
                    self.assertEqual(int(old_line[-8:], 16), 0x47450002, name)
                    self.assertEqual(int(new_line[-8:], 16), engine.id_value(2), name)
                else:
                    self.assertEqual(old_line, new_line, name)
            compared += 1
        self.assertEqual(compared, 28)

    def test_rate_workloads(self):
        one_light = gen_cases.case_workload(gen_cases.RATE_LIGHTS[:1]).render()
        self.assertEqual(one_light, gen_cases.case_workload().render())
        for count in (0, 2, 3, 4):
            case = gen_cases.case_workload(gen_cases.RATE_LIGHTS[:count])
            self.assertEqual(case.engine.banks[case.engine.active].lights, count)

    def test_unit_vectors_deterministic_and_current(self):
        files = gen_unit_vectors.build()
        self.assertEqual(files, gen_unit_vectors.build())
        for name, text in files.items():
            with open(os.path.join(CASES, name)) as committed:
                self.assertEqual(committed.read(), text, name)


if __name__ == "__main__":
    unittest.main()
