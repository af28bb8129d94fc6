"""Reference model of geometry_engine at its ports: registers, vertex stream and output beats."""

import math

from fp32 import ONE, MINUS_ONE, NAN, INF, fma, mul, sub, relu, rcp, fix, split, to_float, floor_scaled

MASK32 = 0xFFFFFFFF

# ID: 0x4745 in bits 31:16, the lane count in 15:8 and the revision in 7:0
ID_PREFIX = 0x4745
REVISION = 0x04
OKAY = 0
SLVERR = 2

# register offsets
ID = 0x000
STATUS = 0x004
COMMIT = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
DRAW_COUNT = 0x014
NONFINITE_COUNT = 0x018
LIGHTS = 0x040
PLANES = 0x044
VIEWPORT = 0x048
STORE = 0x400

# store layout
MATRIX = 0
USER_PLANE = 16
LIGHT = 32
AMBIENT = (37, 39, 41)

# beat fields
DRAW_END_BIT = 16
NEW_STATE_BIT = 17
DRAW_START_BIT = 18
TRIANGLE_END = 1 << 96
MARKER_BEAT1 = (1 << 97) | (1 << 98)

NOT_FINITE_FLAG = 1 << 8
USER_NOT_FINITE_FLAGS = (1 << 9, 1 << 10)
FRUSTUM_PLANES = 0x3F

# interrupt bits
DRAW_DONE = 1 << 0
COMMIT_DONE = 1 << 1
NONFINITE = 1 << 2
IRQ_BITS = DRAW_DONE | COMMIT_DONE | NONFINITE
COUNT_LIMIT = 0xFFFF


class ScriptError(Exception):
    """The script would hang or depend on timing that the documents leave open."""


def id_value(lanes):
    return ID_PREFIX << 16 | lanes << 8 | REVISION


def field(word, low):
    return (word >> low) & MASK32


def common_bits(low, high):
    """Mask of the bits that every value from low to high shares."""
    return ~((1 << (low ^ high).bit_length()) - 1) & MASK32


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def greater_than_zero(x):
    return to_float(x) > 0


def below(a, b):
    """Exact a < b, true when either is a NaN."""
    fa, fb = to_float(a), to_float(b)
    if math.isnan(fa) or math.isnan(fb):
        return True
    return fa < fb


def finite(x):
    return split(x)[1] not in (INF, NAN)


def outside(distance):
    value = to_float(distance)
    return math.isnan(value) or value < 0


def pack_channel(acc, vertex_channel):
    sign, kind, _, _ = split(acc)
    if kind == NAN or sign or to_float(acc) <= 0:
        q16 = 0
    elif to_float(acc) >= 1:
        q16 = 65536
    else:
        q16 = floor_scaled(acc, 16)
    c8 = (q16 * 255 + 32768) >> 16
    p = c8 * vertex_channel + 128
    return (p + (p >> 8)) >> 8


def color_step(t):
    sign, kind, _, _ = split(t)
    if kind == NAN or sign or to_float(t) <= 0:
        return 0
    if to_float(t) >= 1:
        return 256
    return floor_scaled(t, 8)


class Vertex:
    """Cache entry or polygon-buffer entry, FP32 fields as encodings."""

    ATTRIBUTES = ("x", "y", "z", "w", "u0", "u1", "s", "t")

    def __init__(self, x, y, z, w, u0, u1, s, t, color, flags=0):
        self.x, self.y, self.z, self.w = x, y, z, w
        self.u0, self.u1, self.s, self.t = u0, u1, s, t
        self.color = color
        self.flags = flags


def entry_flags(v):
    code = 0
    negative_w = v.w ^ 0x80000000
    if below(v.x, negative_w):
        code |= 1 << 0
    if below(v.w, v.x):
        code |= 1 << 1
    if below(v.y, negative_w):
        code |= 1 << 2
    if below(v.w, v.y):
        code |= 1 << 3
    if below(v.z, negative_w):
        code |= 1 << 4
    if below(v.w, v.z):
        code |= 1 << 5
    if outside(v.u0):
        code |= 1 << 6
    if outside(v.u1):
        code |= 1 << 7
    if not all(finite(value) for value in (v.x, v.y, v.z, v.w)):
        code |= NOT_FINITE_FLAG
    for k, value in enumerate((v.u0, v.u1)):
        if not finite(value):
            code |= USER_NOT_FINITE_FLAGS[k]
    return code


def plane_distance(v, plane):
    if plane == 0:
        return fma(v.x, ONE, v.w)
    if plane == 1:
        return fma(v.x, MINUS_ONE, v.w)
    if plane == 2:
        return fma(v.y, ONE, v.w)
    if plane == 3:
        return fma(v.y, MINUS_ONE, v.w)
    if plane == 4:
        return fma(v.z, ONE, v.w)
    if plane == 5:
        return fma(v.z, MINUS_ONE, v.w)
    return v.u0 if plane == 6 else v.u1


def intersect(a, b, distance_a, distance_b):
    t = mul(distance_a, rcp(sub(distance_a, distance_b)))
    values = [fma(t, sub(getattr(b, name), getattr(a, name)), getattr(a, name)) for name in Vertex.ATTRIBUTES]
    step = color_step(t)
    color = 0
    for byte in range(4):
        ca = (a.color >> (8 * byte)) & 0xFF
        cb = (b.color >> (8 * byte)) & 0xFF
        color |= (ca + ((step * (cb - ca) + 128) >> 8)) << (8 * byte)
    return Vertex(*values, color)


def not_finite(v, plane_enable):
    if v.flags & NOT_FINITE_FLAG:
        return True
    return any(v.flags & flag and plane_enable >> k & 1 for k, flag in enumerate(USER_NOT_FINITE_FLAGS))


def clip_plane(polygon, plane, cuts=None):
    distances = [plane_distance(v, plane) for v in polygon]
    inside = [not outside(d) for d in distances]
    result = []
    count = len(polygon)
    for i in range(count):
        j = (i + 1) % count
        if inside[i]:
            result.append(polygon[i])
        if inside[i] != inside[j]:
            a, b = (i, j) if inside[i] else (j, i)
            result.append(intersect(polygon[a], polygon[b], distances[a], distances[b]))
            if cuts is not None:
                cuts[plane] += 1
    return result


def clip_triangle(vertices, plane_enable, cuts=None):
    """Return how the clipper treats a triangle and the triangles that it sends on."""
    if any(not_finite(v, plane_enable) for v in vertices):
        return "not_finite", []
    mask = FRUSTUM_PLANES | (plane_enable & 3) << 6
    codes = [v.flags & mask for v in vertices]
    if codes[0] & codes[1] & codes[2]:
        return "rejected", []
    union = codes[0] | codes[1] | codes[2]
    if union == 0:
        return "accepted", [list(vertices)]
    polygon = list(vertices)
    for plane in range(8):
        if union >> plane & 1:
            polygon = clip_plane(polygon, plane, cuts)
            if len(polygon) < 3:
                return "clipped_away", []
    assert len(polygon) <= 11
    return "clipped", [[polygon[0], polygon[k], polygon[k + 1]] for k in range(1, len(polygon) - 1)]


class State:
    """One bank of per-draw state."""

    def __init__(self):
        self.lights = 0
        self.planes = 0
        self.viewport = [0] * 6


class Engine:
    def __init__(self, lanes=2):
        if not 0 < lanes < 256:
            raise ValueError("lane count %d does not fit ID bits 15:8" % lanes)
        self.lanes = lanes
        # The store macros power up unknown; None marks a word never written.
        self.store = [[None] * 256, [None] * 256]
        self.irq_enable = 0
        self.output = []
        self.stats = dict.fromkeys(("vertices", "misses", "hits", "triangles", "not_finite", "rejected",
                                    "accepted", "clipped", "clipped_away", "fan_triangles", "w_discarded",
                                    "output_triangles", "draws"), 0)
        self.plane_cuts = [0] * 8
        self.clear_core()

    # resets
    def clear_core(self):
        self.active = 0
        self.banks = [State(), State()]
        self.commit_pending = False
        self.irq_status = 0
        self.draw_count = 0
        self.phase = 0
        self.beats = []
        self.cache = {}
        self.assembly = []
        self.in_draw = False
        self.synchronised = False
        self.counts_known = True
        self.idle_known = False
        self.nonfinite_count = 0
        self.nonfinite_floor = 0
        self.nonfinite_pending = 0
        self.nonfinite_flag_floor = 0
        self.nonfinite_flag_known = True
        self.nonfinite_unordered = False

    def reset_axi(self):
        self.irq_enable = 0

    # AXI slave
    @property
    def idle_bank(self):
        return 1 - self.active

    def axi_write(self, address, data, strobe=0xF, racing=False):
        address &= 0xFFF
        data &= MASK32
        keep = strobe_mask(strobe)
        if address >= 0x800:
            return SLVERR
        per_draw = LIGHTS <= address <= VIEWPORT + 20 or address >= STORE
        if per_draw and self.commit_pending:
            return SLVERR
        state = self.banks[self.idle_bank]

        if address == COMMIT:
            if strobe & 1 and data & 1:
                self.commit_pending = True
        elif address == IRQ_STATUS:
            clear = data & keep & IRQ_BITS
            if clear & DRAW_DONE and not self.counts_known:
                raise ScriptError("clearing draw_done while markers may still leave races with them")
            if clear & NONFINITE:
                if self.nonfinite_pending:
                    # The clear may land before or after a rejection still in flight, and the bit
                    # stays open until a clear that no rejection follows.
                    if not racing:
                        raise ScriptError("clearing nonfinite while rejected triangles may still race with it")
                    self.nonfinite_flag_known = False
                else:
                    self.nonfinite_flag_known = True
                    self.nonfinite_flag_floor = 0
            self.irq_status &= ~clear
        elif address == IRQ_ENABLE:
            self.irq_enable = (self.irq_enable & ~keep | data & keep) & IRQ_BITS
        elif address == LIGHTS:
            state.lights = (state.lights & ~keep | data & keep) & 7
        elif address == PLANES:
            state.planes = (state.planes & ~keep | data & keep) & 3
        elif VIEWPORT <= address <= VIEWPORT + 20 and address % 4 == 0:
            index = (address - VIEWPORT) // 4
            state.viewport[index] = state.viewport[index] & ~keep | data & keep
        elif address >= STORE:
            index = (address - STORE) // 4
            old = self.store[self.idle_bank][index]
            if old is None:
                if strobe != 0xF:
                    raise ScriptError("partial write to an unwritten store word at 0x%03x" % address)
                old = 0
            self.store[self.idle_bank][index] = old & ~keep | data & keep
        return OKAY

    def axi_read(self, address):
        """Return (response, data, mask of the bits whose value does not depend on timing)."""
        address &= 0xFFF
        if address >= 0x800:
            return SLVERR, 0, 0
        state = self.banks[self.idle_bank]
        mask = MASK32
        if address == ID:
            data = id_value(self.lanes)
        elif address == STATUS:
            data = int(self.idle_known) | self.commit_pending << 1 | self.active << 2
            if not self.idle_known:
                mask = ~1 & MASK32
        elif address == IRQ_STATUS:
            data = self.irq_status
            if not self.counts_known:
                mask &= ~DRAW_DONE
            if not self.nonfinite_flag_known:
                mask &= ~NONFINITE
            elif self.nonfinite_pending and not self.nonfinite_flag_floor:
                mask &= ~NONFINITE
        elif address == IRQ_ENABLE:
            data = self.irq_enable
        elif address == DRAW_COUNT:
            data = self.draw_count
            if not self.counts_known:
                mask = 0
        elif address == NONFINITE_COUNT:
            data = self.nonfinite_count
            mask = common_bits(self.nonfinite_floor, self.nonfinite_count)
        elif address == LIGHTS:
            data = state.lights
        elif address == PLANES:
            data = state.planes
        elif VIEWPORT <= address <= VIEWPORT + 20 and address % 4 == 0:
            data = state.viewport[(address - VIEWPORT) // 4]
        elif address >= STORE:
            data = self.store[self.idle_bank][(address - STORE) // 4]
            if data is None:
                data, mask = 0, 0
        else:
            data = 0
        return OKAY, data & MASK32, mask

    def settle(self):
        """The script has waited for every output beat and some idle cycles."""
        if self.nonfinite_unordered:
            raise ScriptError("a rejected triangle with no output after it may still be in flight")
        self.counts_known = True
        self.idle_known = self.phase == 0 and not self.in_draw
        self.nonfinite_floor = self.nonfinite_count
        self.nonfinite_pending = 0
        if self.nonfinite_flag_known:
            self.nonfinite_flag_floor = self.irq_status & NONFINITE

    # vertex stream
    def beat(self, first, data):
        self.idle_known = False
        # A vertex starts a draw, ends an open one and ends the wait after a reset
        # at its beat 0, so it does so even when vin_first cuts it short.
        if first:
            new_state = data >> NEW_STATE_BIT & 1
            starts = new_state or data >> DRAW_START_BIT & 1
            self.phase = 0
            if not (starts or self.synchronised):
                return
            self.synchronised = True
            if starts and self.in_draw:
                self.end_draw()
            self.beats = [data]
            self.phase = 1
            if new_state:
                self.switch_state()
            return
        if self.phase == 0:
            return
        self.beats.append(data)
        self.phase += 1
        if self.phase == 3:
            self.phase = 0
            self.vertex(*self.beats)

    def switch_state(self):
        if not self.commit_pending:
            raise ScriptError("new_state without a pending commit holds the input for ever")
        self.active = self.idle_bank
        self.commit_pending = False
        self.irq_status |= COMMIT_DONE

    def vertex(self, beat0, beat1, beat2):
        index = beat0 & 0xFFFF
        draw_end = beat0 >> DRAW_END_BIT & 1

        # A repeated index is served by the entry of its first miss in the draw. The
        # cache keeps that entry only until its slot is reused, so a repeat with other
        # data is undefined unless it comes within the last 32 misses. The cases repeat
        # an index only with the same data.
        self.stats["vertices"] += 1
        if index in self.cache:
            self.stats["hits"] += 1
        else:
            self.stats["misses"] += 1
            self.cache[index] = self.transform(beat0, beat1, beat2)
        self.assembly.append(self.cache[index])
        self.in_draw = True

        if len(self.assembly) == 3:
            self.triangle(self.assembly)
            self.assembly = []
        if draw_end:
            self.end_draw()

    def end_draw(self):
        self.assembly = []
        self.cache = {}
        self.in_draw = False
        self.emit((1, 0))
        self.emit((0, MARKER_BEAT1))
        self.draw_count = (self.draw_count + 1) & MASK32
        self.stats["draws"] += 1
        self.irq_status |= DRAW_DONE

    def constant(self, index):
        value = self.store[self.active][index]
        if value is None:
            raise ScriptError("store word %d of bank %d is read before it was written" % (index, self.active))
        return value

    def transform(self, beat0, beat1, beat2):
        position = [field(beat0, 32), field(beat0, 64), field(beat0, 96), field(beat1, 0)]
        normal = [field(beat1, 32), field(beat1, 64), field(beat1, 96)]
        s, t = field(beat2, 0), field(beat2, 32)
        vertex_color = field(beat2, 64)
        state = self.banks[self.active]

        # clip-space position
        clip = []
        for row in range(4):
            p = mul(position[0], self.constant(MATRIX + 4 * row))
            for column in range(1, 4):
                p = fma(position[column], self.constant(MATRIX + 4 * row + column), p)
            clip.append(p)

        # user-plane distances
        user = []
        for plane in range(2):
            q = mul(position[0], self.constant(USER_PLANE + 4 * plane))
            for column in range(1, 4):
                q = fma(position[column], self.constant(USER_PLANE + 4 * plane + column), q)
            user.append(q)

        # diffuse lighting
        count = min(state.lights, 4)
        acc = [self.constant(index) for index in AMBIENT]
        for j in range(count):
            base = LIGHT + 16 * j
            e = mul(normal[0], self.constant(base))
            e = fma(normal[1], self.constant(base + 1), e)
            m = relu(fma(normal[2], self.constant(base + 2), e))
            for ch in range(3):
                acc[ch] = fma(m, self.constant(base + 4 + 2 * ch), acc[ch])

        # color packing
        color = vertex_color & 0xFF000000
        for ch in range(3):
            color |= pack_channel(acc[ch], vertex_color >> (8 * ch) & 0xFF) << (8 * ch)

        v = Vertex(clip[0], clip[1], clip[2], clip[3], user[0], user[1], s, t, color)
        v.flags = entry_flags(v)
        return v

    def triangle(self, vertices):
        state = self.banks[self.active]
        kind, triangles = clip_triangle(vertices, state.planes, self.plane_cuts)
        self.stats["triangles"] += 1
        self.stats[kind] += 1
        if kind == "not_finite":
            self.nonfinite_count = min(self.nonfinite_count + 1, COUNT_LIMIT)
            self.irq_status |= NONFINITE
            self.nonfinite_pending += 1
            self.nonfinite_unordered = True
        if kind == "clipped":
            self.stats["fan_triangles"] += len(triangles)
        for triangle in triangles:
            if not all(greater_than_zero(v.w) for v in triangle):
                self.stats["w_discarded"] += 1
            else:
                self.stats["output_triangles"] += 1
                for position, v in enumerate(triangle):
                    beat0, beat1 = self.viewport(v, state.viewport)
                    if position == 2:
                        beat1 |= TRIANGLE_END
                    self.emit((1 if position == 0 else 0, beat0))
                    self.emit((0, beat1))

    @staticmethod
    def viewport(v, parameters):
        sx, ox, sy, oy, sz, oz = parameters
        iw = rcp(v.w)
        x = fix(fma(mul(v.x, iw), sx, ox), True, 8)
        y = fix(fma(mul(v.y, iw), sy, oy), True, 8)
        z = fix(fma(mul(v.z, iw), sz, oz), False, 24)
        s = mul(v.s, iw)
        t = mul(v.t, iw)
        beat0 = x | y << 32 | z << 64 | iw << 96
        beat1 = s | t << 32 | v.color << 64
        return beat0, beat1

    def emit(self, beat):
        self.output.append(beat)
        self.counts_known = False
        self.idle_known = False
        self.nonfinite_unordered = False

    def output_beats(self):
        return sum(1 for word in self.output if word is not None)

    def reset_core(self):
        """Core reset from the script; whatever is in flight is abandoned."""
        self.output.append(None)
        self.clear_core()
