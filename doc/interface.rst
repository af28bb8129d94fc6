Geometry engine interface
=========================

This page gives everything that can be seen at the ports of ``geometry_engine``:
the port list, the stream formats, the register map, the arithmetic that
produces every output bit, and the outcome wherever two requests meet on one
address or resource. The testbench and the reference model are written from it.

Ports
-----

Every port except the clocks, the resets, the test controls (``scan_en``,
``test_mode``) and ``vout_ready`` has a register directly behind it.
``vout_ready`` goes through logic first. It sets the output FIFO's read
decision, and through it the read enable of the FIFO's memories and the
enables of the output registers behind ``vout_valid``, ``vout_first`` and
``vout_data``. Its timing inside the block is in the integration notes,
under "Port timing".

============================ ===== ======== ==============================================
port                         dir   clock    use
============================ ===== ======== ==============================================
``clk``                      in             core clock, 1.25 ns
``clk_axi``                  in             AXI4-Lite clock, 2.5 ns, rising with every other ``clk`` rising edge
``rst_n``                    in    async    core reset, active low
``rst_axi_n``                in    async    AXI reset, active low
``vin_valid``                in    clk      input beat valid
``vin_ready``                out   clk      input beat accepted when both are high
``vin_first``                in    clk      marks beat 0 of a vertex
``vin_data[127:0]``          in    clk      input beat
``vout_valid``               out   clk      output beat valid
``vout_ready``               in    clk      output beat accepted when both are high
``vout_first``               out   clk      marks beat 0 of the first vertex of a triangle, and beat 0 of a marker record
``vout_data[127:0]``         out   clk      output beat
``axi_awvalid``              in    clk_axi  write address channel
``axi_awready``              out   clk_axi
``axi_awaddr[11:0]``         in    clk_axi
``axi_wvalid``               in    clk_axi  write data channel
``axi_wready``               out   clk_axi
``axi_wdata[31:0]``          in    clk_axi
``axi_wstrb[3:0]``           in    clk_axi
``axi_bvalid``               out   clk_axi  write response channel
``axi_bready``               in    clk_axi
``axi_bresp[1:0]``           out   clk_axi  ``00`` OKAY, ``10`` SLVERR
``axi_arvalid``              in    clk_axi  read address channel
``axi_arready``              out   clk_axi
``axi_araddr[11:0]``         in    clk_axi
``axi_rvalid``               out   clk_axi  read data channel
``axi_rready``               in    clk_axi
``axi_rdata[31:0]``          out   clk_axi
``axi_rresp[1:0]``           out   clk_axi
``sts_idle``                 out   clk_axi  the block holds no work and serves no AXI access (`Status flag`_)
``sts_irq``                  out   clk_axi  ``IRQ_STATUS & IRQ_ENABLE`` is not zero, registered at each ``clk_axi`` edge
``scan_en``                  in    shift    scan shift enable, also the clock gates' test enable
``test_mode``                in    shift    test mode, holds every clock gate open
``scan_in[15:0]``            in    shift    chain inputs
``scan_out[15:0]``           out   shift    chain outputs (low until the chains are stitched)
============================ ===== ======== ==============================================

The AXI4-Lite ports have no ``prot`` signals, because the block treats every
access alike. The integrator leaves ``AWPROT`` and ``ARPROT`` unconnected.

Streams
-------

Both streams use a valid/ready handshake: a beat moves on a rising edge of
``clk`` where valid and ready are both high. Valid, once raised, stays high
with stable data until the beat moves. Ready may rise and fall freely.

Input vertex
~~~~~~~~~~~~

A vertex is three beats. ``vin_first`` is high on beat 0 and low on beats 1
and 2. Floating-point fields are IEEE 754 binary32 (FP32).

====== ============ ===================================================
beat   bits         field
====== ============ ===================================================
0      15:0         ``index``, unsigned, local to the draw
0      16           ``draw_end``: this is the last vertex of the draw
0      17           ``new_state``: this vertex starts a draw on new state
0      18           ``draw_start``: this vertex starts a draw
0      31:19        reserved, ignored
0      63:32        position x (object space)
0      95:64        position y
0      127:96       position z
1      31:0         position w
1      63:32        normal x (unit length, object space)
1      95:64        normal y
1      127:96       normal z
2      31:0         texture s
2      63:32        texture t
2      95:64        vertex color: R in 71:64, G in 79:72, B in 87:80, A in 95:88
2      127:96       reserved, ignored
====== ============ ===================================================

Vertices form a triangle list: every three vertices of a draw make one
triangle, in arrival order. ``draw_end`` on a vertex that is not the third of
its triangle ends the draw and drops the partial triangle. When the input
expects beat 0 and sees a beat without ``vin_first``, it accepts and drops
the beat. When it expects beat 1 or 2 and sees ``vin_first``, the partial
vertex is dropped and the beat is taken as beat 0 of a new vertex. The
dropped vertex's ``draw_start`` and ``new_state`` act at its beat 0, and its
``draw_end`` does not act.

Vertex fetch sets ``draw_start`` on the first vertex of every draw. A vertex
with ``new_state`` starts a draw too, with or without ``draw_start``. A draw
is open from its first vertex until its ``draw_end`` vertex. When a vertex
that starts a draw arrives while a draw is open, the engine first ends the
open draw as if its last accepted vertex had carried ``draw_end``: the
partial triangle is dropped, the cache forgets every index and the marker
record is sent. The new vertex then starts its own draw. This is how the
engine recovers when vertex fetch is reset in mid-draw and starts over
(draw A is cut short after vertex 100, and draw B begins with
``draw_start``: A's triangles so far and A's marker leave, then B's, and no
index of B can hit an entry of A). In ordinary traffic the engine does not
need the mark, because a vertex that follows a ``draw_end`` vertex opens the
next draw whether or not it carries ``draw_start``. After a core reset the
mark is required (see `Resets`_).

Output vertex and marker record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An output vertex is two beats. Triangles leave as three consecutive
vertices. ``vout_first`` is high on beat 0 of the first vertex of each
triangle.

====== ============ ===================================================
beat   bits         field
====== ============ ===================================================
0      31:0         screen x, signed fixed point, 8 fraction bits
0      63:32        screen y, signed fixed point, 8 fraction bits
0      95:64        depth z, unsigned fixed point, 24 fraction bits
0      127:96       1/w (FP32)
1      31:0         s/w (FP32)
1      63:32        t/w (FP32)
1      95:64        lit color, RGBA8 in the input's byte order
1      96           ``triangle_end``: third vertex of a triangle
1      97           ``draw_end``: set only in a marker record
1      98           ``marker``: this is a marker record
1      127:99       zero
====== ============ ===================================================

Every draw ends with a marker record: two beats, all zero but ``marker`` and
``draw_end``, with ``vout_first`` high on its beat 0. It follows the output of
the draw's last triangle whether or not that triangle produced any output.

Arithmetic
----------

The outputs are defined bit for bit by the operations below. The reference
model (``model/``) computes exactly these operations, and the bench compares
every output bit with it.

FMA
~~~

``fma(a, b, c)`` is the FP32 fused multiply-add:

1. An input denormal is read as a zero of the same sign.
2. If any input is a NaN, or a zero is multiplied by an infinity, or an
   infinite product meets an infinite addend of the other sign, the result
   is the quiet NaN ``0x7FC00000``.
3. Otherwise an infinite product or addend gives that infinity.
4. Otherwise ``a*b + c`` is computed exactly and rounded once to 24
   significant bits, to nearest with ties to even, with an unbounded
   exponent range. A result whose magnitude is then below 2^-126 becomes a
   zero with the result's sign. A result at or above 2^128 becomes an
   infinity of its sign.
5. An exact zero sum is +0, except that (-0) + (-0) is -0. The sign of a
   zero product is the exclusive OR of the input signs.

``relu(r)`` gives ``r`` when ``r`` is greater than zero, and +0 otherwise
(NaN, -0 and negative values give +0). It is a result option of the lane, not
a separate operation. Below, ``sub(a, b)`` is ``fma(b, -1.0, a)`` and
``mul(a, b)`` is ``fma(a, b, +0)``.

Reciprocal
~~~~~~~~~~

``rcp(x)`` is 1/x rounded to nearest with ties to even, with a result below
2^-126 in magnitude flushed to a zero of its sign. A denormal input is read as
a signed zero, ±0 gives ±infinity, ±infinity gives ±0, and a NaN gives
``0x7FC00000``.

Transform and lighting
~~~~~~~~~~~~~~~~~~~~~~

The constants come from the active bank of the store (`Constant store`_).
Row ``r`` of the clip-space position, for r = 0 to 3 (x, y, z, w), is::

    p = mul(x, M[r][0])
    p = fma(y, M[r][1], p)
    p = fma(z, M[r][2], p)
    clip[r] = fma(w, M[r][3], p)

User-plane distance ``k`` (0 or 1) uses the object-space position::

    q = mul(x, P[k][0])
    q = fma(y, P[k][1], q)
    q = fma(z, P[k][2], q)
    user[k] = fma(w, P[k][3], q)

For each of the first ``LIGHTS.count`` lights ``j`` (0 to 4 lights)::

    e = mul(nx, L[j].x)
    e = fma(ny, L[j].y, e)
    m[j] = relu(fma(nz, L[j].z, e))

and for each channel ``ch`` of red, green and blue, starting from the
ambient term and taking the lights in order::

    acc[ch] = A[ch]
    acc[ch] = fma(m[j], C[j][ch], acc[ch])    for j = 0 .. count-1

Color packing
~~~~~~~~~~~~~

Each channel sum becomes an 8-bit value and is modulated by the vertex
color ``vc`` in fixed point::

    q   = 0 if acc is NaN or acc <= 0, 1 if acc >= 1, else acc
    q16 = floor(q * 65536)                      (0 to 65536)
    c8  = (q16 * 255 + 32768) >> 16             (0 to 255)
    p   = c8 * vc[ch] + 128
    out[ch] = (p + (p >> 8)) >> 8               (round(c8 * vc / 255))

Alpha is the vertex alpha, unchanged.

Outcodes and plane distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight planes, in clipping order, and the distance of a clip-space vertex
to each:

===== ============= ========================
plane name          distance
===== ============= ========================
0     left          ``fma(x, +1.0, w)``
1     right         ``fma(x, -1.0, w)``
2     bottom        ``fma(y, +1.0, w)``
3     top           ``fma(y, -1.0, w)``
4     near          ``fma(z, +1.0, w)``
5     far           ``fma(z, -1.0, w)``
6     user 0        ``user[0]``
7     user 1        ``user[1]``
===== ============= ========================

A vertex is outside a plane when the distance is below zero or is a NaN.
+0 and -0 are inside. Outcode bit ``i`` is set when the vertex is outside
plane ``i``. Bits 6 and 7 count only while ``PLANES`` enables that plane.

Clipping
~~~~~~~~

For a triangle (v0, v1, v2) with outcodes o0, o1, o2:

- if any vertex has a NaN or an infinity in x, y, z or w, or in ``user[k]``
  while ``PLANES`` enables plane ``k``, the triangle is rejected and
  counted (see `Non-finite triangles`_);
- else if ``o0 & o1 & o2`` is not zero, the triangle is rejected;
- else if ``o0 | o1 | o2`` is zero, it is accepted as it is;
- else it is clipped against each plane whose bit is set in
  ``o0 | o1 | o2``, in plane order, as below.

The polygon starts as [v0, v1, v2]. For one plane, with the distances ``d``
of the current polygon's vertices to that plane, the new polygon is built by
walking ``i`` from 0 to n-1 with ``cur = P[i]`` and ``nxt = P[(i+1) mod n]``:
when ``cur`` is inside it is appended, and when exactly one of ``cur`` and
``nxt`` is inside, their intersection is appended. The intersection is always
computed from the inside vertex ``a`` toward the outside vertex ``b``,
whatever the order of the two in the polygon, so two triangles that share
an edge and walk it in opposite directions get the same point on it::

    t = mul(d_a, rcp(sub(d_a, d_b)))
    for each of x, y, z, w, user[0], user[1], s, t:
        v = fma(t, sub(b, a), a)
    t8 = 0 if t is NaN or t <= 0, 256 if t >= 1, else floor(t * 256)
    for each of R, G, B, A (as 8-bit integers):
        v = a + ((t8 * (b - a) + 128) >> 8)      (arithmetic shift)

Distances are recomputed for every vertex of the current polygon at each
plane (user-plane distances are the interpolated ``user[k]``). A polygon left
with fewer than three vertices produces nothing. The clipped polygon
[u0 .. un-1] leaves as the fan (u0, uk, uk+1) for k = 1 to n-2. The polygon
never holds more than 11 vertices.

Every triangle that the clipper sends on, accepted or from a fan, is
discarded when any of its vertices has ``w`` that is not greater than zero
(w <= 0 or NaN), so no w reaches the divide below or at zero.

The first rule keeps a vertex that is not finite out of the clipper. Its
distances would be infinite or NaN, so every crossing edge would give
``t = 0`` or a NaN, and ``0 x infinity`` would put a NaN into a vertex with
a valid ``w``. The fixed-point conversion would then draw that vertex at the
viewport's offset.

Divide and viewport
~~~~~~~~~~~~~~~~~~~

With the active viewport registers (FP32) ``SX, OX, SY, OY, SZ, OZ``::

    iw = rcp(w)
    X  = fix(fma(mul(x, iw), SX, OX), signed, 8 fraction bits)
    Y  = fix(fma(mul(y, iw), SY, OY), signed, 8 fraction bits)
    Z  = fix(fma(mul(z, iw), SZ, OZ), unsigned, 24 fraction bits)
    s/w = mul(s, iw)
    t/w = mul(t, iw)
    1/w = iw

``fix(v, kind, f)`` scales ``v`` by 2^f exactly, rounds to the nearest
integer with ties to even, and saturates to the 32-bit range of the kind
(signed: -2^31 to 2^31-1; unsigned: 0 to 2^32-1). A NaN gives 0, and an
infinity saturates.

Register map
------------

The AXI4-Lite window is 4 KiB. Addresses are byte addresses, and every
register is 32 bits wide and 32-bit aligned. ``axi_wstrb`` selects the bytes
written. Bits that are not listed read as zero and ignore writes.

======= =================== ====== =============================================================
offset  name                access fields
======= =================== ====== =============================================================
0x000   ``ID``              RO     31:16 ``0x4745``; 15:8 the lane count; 7:0 the revision, ``0x04``: ``0x47450204`` with two lanes, ``0x47450304`` with three
0x004   ``STATUS``          RO     0 ``idle`` (the core side of ``sts_idle``); 1 ``commit_pending``; 2 ``active_bank``; 3 ``waiting`` (a ``new_state`` vertex waits for the switch, with every vertex before it taken in and the open draw ended)
0x008   ``COMMIT``          WO     writing with bit 0 set makes a commit pending; reads 0
0x00C   ``IRQ_STATUS``      RW1C   0 ``draw_done`` (a marker record left ``vout``); 1 ``commit_done`` (the banks switched); 2 ``nonfinite`` (a triangle was rejected as not finite)
0x010   ``IRQ_ENABLE``      RW     bits 2:0 enable the matching ``IRQ_STATUS`` bits
0x014   ``DRAW_COUNT``      RO     marker records that left ``vout`` since the core reset, 32-bit, wraps
0x018   ``NONFINITE_COUNT`` RO     15:0 triangles rejected as not finite since core reset, holds at 0xFFFF
0x040   ``LIGHTS``          RW     idle bank: 2:0 light count, 0 to 4 (5 to 7 act as 4)
0x044   ``PLANES``          RW     idle bank: 0 enables user plane 0; 1 enables user plane 1
0x048   ``VP_SX``           RW     idle bank: viewport scale x (FP32)
0x04C   ``VP_OX``           RW     idle bank: viewport offset x
0x050   ``VP_SY``           RW     idle bank: viewport scale y
0x054   ``VP_OY``           RW     idle bank: viewport offset y
0x058   ``VP_SZ``           RW     idle bank: viewport scale z
0x05C   ``VP_OZ``           RW     idle bank: viewport offset z
0x400   ``STORE[0..255]``   RW     idle bank of the constant store, one FP32 word each
======= =================== ====== =============================================================

Every other address in 0x000 to 0x3FF reads 0 and ignores writes, with an
OKAY response. Addresses 0x800 to 0xFFF give SLVERR and change nothing.

``ID`` has this form from release 2.2, whose revision is ``0x03``
(``0x47450203`` and ``0x47450303``). Releases 1.2 to 2.1 read
``0x47450002`` in both designs and release 1.1 ``0x47450001``, so bits 15:8
at 0 mark a release before 2.2, whose lane count the register does not
give.

Release 1.1 has neither ``IRQ_STATUS`` bit 2 nor ``NONFINITE_COUNT``: there
bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads 0 and ignores writes, and
0x018 reads 0 like any other free address.

Non-finite triangles
~~~~~~~~~~~~~~~~~~~~

Geometry that is not finite points at a fault upstream, so the block makes
every triangle that the first clipping rule rejects visible (see
`Clipping`_). Such a triangle sets ``IRQ_STATUS.nonfinite`` and adds one to
``NONFINITE_COUNT``, in the same core cycle, once per triangle. The count
stops at 0xFFFF until the next core reset, while the bit still sets, and
``sts_irq`` rises when ``IRQ_ENABLE`` bit 2 is set. Both include every
triangle of a draw by the time its ``draw_done`` sets, and every triangle
that has entered the block once ``sts_idle`` is 1. The triangle itself is dropped as before: it
produces no output, and when it ends a draw the draw's marker record still
goes out.

Only the first rule counts. A triangle rejected by its outcodes alone, a
triangle discarded after clipping for ``w`` that is not greater than zero,
and a value that becomes non-finite in clipping or in the divide do not
count. A vertex used by several triangles counts once for each triangle
that the first rule rejects.

The registers from 0x040 and the store are per-draw state, double-buffered.
Software writes the idle bank, then writes ``COMMIT``. A read of one of them
returns the idle bank. The active copies are not visible over AXI. At the
switch the two banks swap roles, for the registers exactly as for the
store's two macros: the old active bank becomes the idle one, so software
writes every per-draw value again before the next ``COMMIT``.

Constant store
~~~~~~~~~~~~~~

``STORE[i]`` is at 0x400 + 4i. The ambient term sits in the odd words of
light 0's color so that one 64-bit read gives both operands of the first
color operation.

=========== ====================================================
index       content
=========== ====================================================
0 to 15     ``M[r][c]`` at 4r + c, row-major
16 to 19    user plane 0: ``P[0][0..3]``
20 to 23    user plane 1: ``P[1][0..3]``
24 to 31    reserved
32 + 16j    light j direction x, for j = 0 to 3
33 + 16j    light j direction y
34 + 16j    light j direction z
36 + 16j    light j color red ``C[j][0]``
38 + 16j    light j color green ``C[j][1]``
40 + 16j    light j color blue ``C[j][2]``
37, 39, 41  ambient red, green, blue ``A[0..2]`` (light 0's block)
other       reserved, stored and read back, never used
=========== ====================================================

Draws and state
---------------

A draw is the vertices from the one that starts it up to and including
one with ``draw_end``. A vertex with ``new_state`` is held at the input, with ``vin_ready`` low after its
beat 0, until a commit is pending and every unit from the cache to the
viewport is empty (the previous draw's marker record has left the viewport).
The banks then switch, ``commit_pending`` clears, ``commit_done`` is set in
``IRQ_STATUS``, and the vertex goes on. A draw without ``new_state`` keeps
the active bank. The post-transform cache forgets every index at each
``draw_end``, and when an open draw is ended by the start of the next,
because indices are local to a draw.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - AXI write to the idle bank (0x040 to 0x05C, 0x400 to 0x7FF)
       while a commit is pending
     - SLVERR, nothing changes. The request must be reissued after
       ``commit_done``.
   * - AXI write to ``COMMIT`` while a commit is pending
     - OKAY, no further effect.
   * - AXI read of the idle bank while a commit is pending
     - OKAY, returns the idle bank as it stands.
   * - AXI write and read in flight together
     - One at a time; when both address channels are valid in the same
       cycle the read goes first. The order is otherwise that of arrival.
       A write arrives with its address.
   * - write and read of one register
     - A read issued after a write's response sees the written value.
   * - ``IRQ_STATUS`` write-1-to-clear in the cycle an event sets
       the same bit
     - The event wins: the bit stays set. This holds for each of the
       three bits.
   * - ``NONFINITE_COUNT`` or ``IRQ_STATUS`` read while a rejected
       triangle is on its way through the block
     - The read returns the value with or without that triangle. Inside
       the block a read takes the register's value in the core cycle in
       which the core side takes the request, so a triangle counted in
       that cycle shows only in the next read. Once ``sts_idle`` is 1 the values are
       exact.
   * - write to ``NONFINITE_COUNT``
     - OKAY, no effect.
   * - cache hit on a slot whose result is still in the lanes
     - The hit is taken. The triangle waits in assembly order until the
       slot is written, then goes on.
   * - miss while every free slot is pending or referenced
     - Cannot happen: at most 32 slots are held (see the specification).
   * - clipper and sequencer on the lanes
     - The clipper asks; the sequencer finishes the vertices it has issued
       and grants the lanes. No new vertex enters the lanes, and the input
       stalls once its buffer is full, until the clipper releases them.
   * - ``new_state`` vertex and a pending commit not yet written
     - The vertex waits. ``STATUS.waiting`` is set.
   * - vertex that starts a draw while a draw is open
     - The open draw ends first, with its marker record, as under
       `Input vertex`_. A ``new_state`` vertex then waits for that marker
       to leave the viewport like any other.
   * - output FIFO full
     - The viewport, then the clipper, assembly and the input stall.
       The lanes always drain into the cache.

Resets
------

Each clock domain has its own reset, synchronised in that domain. A reset
lasts at least 4 cycles of its own clock. The synchronised reset holds the
port handshakes of its side inactive from the first cycle at which it is
asserted inside the block (two edges after the reset input falls) until two
edges after the input rises.

Core reset alone (``rst_n``)
  Every unit of the core domain empties: the input buffer, cache tags, the
  lanes, the clipper, the viewport and the output FIFO. The active bank goes
  to 0, the active and idle copies of ``LIGHTS``, ``PLANES`` and the viewport
  registers go to 0, ``commit_pending`` clears, ``DRAW_COUNT``,
  ``NONFINITE_COUNT`` and all three bits of ``IRQ_STATUS`` clear. A
  triangle rejected before the reset is never counted, and never sets
  ``nonfinite``, after it. The store macros keep their contents. ``vin_ready``
  and ``vout_valid`` are low during the reset. After it the input drops beats
  until ``vin_first``, and then drops whole vertices until one starts a draw
  (``draw_start`` or ``new_state``). Triangle assembly begins with that
  vertex, with no draw open and no marker owed, so a reset in mid-draw
  never builds a triangle from vertices of two triangles. The AXI side
  answers a request that was in flight to the core with SLVERR and read
  data 0, also when the core answers in the cycle in which the reset rises,
  and accepts no new request until the core is out of reset. Triangle setup must drop a partial triangle on the next
  ``vout_first``.

  The AXI slave sees the core reset only at its own ``clk_axi`` edges. It
  raises a ready at an edge where the core reset read 0, and the handshake
  completes one ``clk_axi`` cycle later. When the core reset rises at that
  edge or at the core edge inside that cycle, the address is still taken,
  in the first ``clk_axi`` cycle of the reset. The slave answers it with
  SLVERR and read data 0 without passing it to the core, so nothing
  changes. The same holds for a write whose data is still awaited while
  the core reset lasts: its data is taken after the reset, and it is
  answered SLVERR. A store write that was in flight when the core reset rose and is
  answered with SLVERR may or may not have written the store, whose macros
  keep their contents through the reset. From the next ``clk_axi`` edge the
  readies stay low until the edge after the core reset reads 0, and the
  next access is served normally. A ready cannot be withdrawn in that cycle, because the only
  earlier sign of the reset is the raw ``rst_n`` or the synchroniser's
  first flop.

AXI reset alone (``rst_axi_n``)
  The AXI slave returns to idle and every AXI ready and valid output is low
  during the reset. All three bits of ``IRQ_ENABLE`` clear. A request that the core had
  already taken is completed in the core; its response is lost. The core's
  stream traffic is not disturbed.

The first access after either reset ends is served normally.

Clocks
------

``clk_axi`` is the core clock divided by two, with rising edges aligned to
every other ``clk`` rising edge. Paths between the two are timed as
synchronous single-cycle paths, so a register write crosses by a four-phase
request and acknowledge handshake without synchronisers. In scan shift both
clock ports carry the tester's 100 MHz shift clock.

Because the crossings have no synchronisers, they hold only while the two
clock ports stay close. A rising edge of ``clk_axi`` may reach its port at
most 50 ps before or after the matching ``clk`` edge reaches its own, at
every corner. The constraints add these 50 ps to the uncertainty of every
path between the two clocks, in both directions, so those paths carry 90 ps
for setup and 60 ps for hold.

Status flag
-----------

``sts_idle`` tells the chip that the block has nothing to do. It is a
``clk_axi`` register. At each ``clk_axi`` edge it takes 1 when all of the
following hold, and 0 otherwise:

- the input buffer holds no beat, a ``new_state`` vertex waiting for its
  commit included, and no vertex is partly received (a vertex that the
  input drops after a core reset does not count),
- the cache, the lanes, the clipper, the viewport and the output FIFO are
  empty, and the cache has settled its tags (it takes 2 core cycles after
  a core reset and after each vertex's commit),
- the core is out of reset,
- the AXI slave serves no access, from the edge at which it raises a ready
  for an address to the handshake of the response, and the core side holds
  no request.

The first three are registered on ``clk`` one cycle earlier and read as
``STATUS.idle``. The flag resets to 0 with the AXI reset. A ``new_state``
vertex that waits for ``COMMIT`` is work, so the flag and ``STATUS.idle``
stay 0 until the commit, and software must write ``COMMIT`` without
waiting for idle (``STATUS.waiting`` shows the held vertex). A ``COMMIT``
written while no ``new_state`` vertex has arrived leaves the flag at 1,
since the block needs no clock until the vertex comes, and
``STATUS.commit_pending`` shows it.

The flag lags the block. A beat that the input keeps makes it fall at the
second or third core edge after the one that took it, the first
``clk_axi`` edge after the core-side register has seen the beat. A beat
that the input drops at once (a stray beat, or a vertex dropped after a
core reset) leaves no work and may leave the flag at 1. An address makes it fall at the
edge that completes the address handshake, one ``clk_axi`` edge before
the slave raises its request to the core side. Once the last unit is empty
and settled it rises at the second or third core edge, and after an AXI
access at the first ``clk_axi`` edge after the response's handshake at the
earliest. ``DRAW_COUNT``, ``NONFINITE_COUNT`` and ``IRQ_STATUS`` are exact
once the flag is 1.

The chip may stop ``clk`` while the flag is 1, with a glitch-free gate at
its clock source that leaves ``clk_axi`` running, so that the edges of
``clk`` that remain still fall on every other ``clk_axi`` edge. The
chip's controller works on the source clock:

- It captures ``sts_idle`` at each ``clk_axi`` edge, since the port's
  budget allows no earlier capture.
- Its run condition is 1 in a cycle in which the captured flag is 0,
  ``vin_valid`` is 1 or ``rst_n`` is 0. The gate's enable is the run
  condition, or the run condition in any of the 6 cycles before.
- ``vin_valid`` acts in the same cycle. ``vin_ready`` keeps the value it
  had when ``clk`` stopped, so a beat offered then is taken at the next
  edge, which must reach the block. Vertex fetch therefore stays on the
  ungated clock, and its ``vin_valid`` register to the gate's enable is a
  single-cycle path of the chip.
- ``rst_n`` comes from the chip's reset synchroniser on the source clock,
  and a reset lasts at least 4 edges that reach the block.
- The gate's delay is matched on ``clk_axi`` (an always-enabled gate of the
  same kind), so that the two clock ports stay within their 50 ps.

The 6 cycles cover the flag's lag after a beat (up to 3 core edges), its
capture at the next ``clk_axi`` edge (up to 2 more) and one cycle of
margin. AXI accesses and ``rst_axi_n`` need no term, because the slave runs
on ``clk_axi`` and the flag falls at the address handshake, before the
request is raised to the core side.

Integration notes
-----------------

How the block is placed, connected, clocked, reset, tested and powered in
the chip, with its views and what they leave out, is described in
`Geometry engine integration <integration.rst>`_.
