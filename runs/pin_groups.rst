Pin groups
==========

In the 1.0 hand-off ``axi_awaddr[1]`` lies at x 0.780 um on the north edge,
127 um from the nearest other AXI pin. The floorplan gave the control pins
the whole north edge as their region and nothing more, and the pin placer
places for wire length, so a pin with no sink could take any free slot.
The block reads none of ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, and
``scan_in`` has no sink until the chains are stitched after placement.
``axi_awaddr[0]`` and ``axi_araddr[1:0]`` went to the far east end of the
edge, and ``scan_in`` was spread over 33 um of the south edge. ``rst_n``,
which is read, sat alone at x 52.8 um on the other side of ``clk``.

The layout settings now list four pin groups by port pattern (vin, vout,
control and scan). The floorplan script finds each group's ports by query,
sorts them by name and gives them their region as before and one
``set_io_pin_constraint -group -order``, so each group takes consecutive
slots. The floorplan check holds every group to 1.5 pitches of 0.096 um per
pin, with no pin of another group between its ends, as the specification
gives it (Geometry engine specification, section "Floorplan").

The check was first run on the 1.0 placement, a copy of the release
build's ``scan.def`` and ``place.def`` in ``build/rel1_place``, by calling
``openroad -no_init -exit scripts/check_floorplan.tcl`` with
``LAYOUT_DIR=build/rel1_place`` and the rest of the make target's
environment (``make floorplan-check`` would place the design again in that
folder first). It failed with exit status 1. The vin pins fail as well,
because without a group they had spread over 20.7 um, more than their
18.9 um limit::

  FAIL pin_group_vin: 131 of 131 pins on the west edge, y 73.836 to 94.572 um, span 20.736 um against 18.864, 8 outside the densest stretch ...
  PASS pin_group_vout: 131 of 131 pins on the east edge, y 66.540 to 79.020 um, span 12.480 um against 18.864, other pins inside: 0
  FAIL pin_group_control: 111 of 111 pins on the north edge, x 0.780 to 206.508 um, span 205.728 um against 15.984, 5 outside the densest stretch {axi_awaddr[1] at x 0.780} {rst_n at x 52.812} {axi_awaddr[0] at x 206.028} {axi_araddr[1] at x 206.412} {axi_araddr[0] at x 206.508}, other pins inside: 1 {clk at x 103.692}
  FAIL pin_group_scan: 34 of 34 pins on the south edge, x 137.676 to 170.412 um, span 32.736 um against 4.896, 18 outside the densest stretch ...
  check_floorplan: 14 passed, 3 failed

Run ``place3`` is ``make place THREADS=4`` and ``make floorplan-check
THREADS=4`` on commit 0c414f6, which redid the floorplan and placement
(32 s) on the netlist of the release build. Every group now spans exactly
(n - 1) pitches, and the check passed with exit status 0::

  PASS pin_group_vin: 131 of 131 pins on the west edge, y 76.956 to 89.436 um, span 12.480 um against 18.864, other pins inside: 0
  PASS pin_group_vout: 131 of 131 pins on the east edge, y 66.492 to 78.972 um, span 12.480 um against 18.864, other pins inside: 0
  PASS pin_group_control: 111 of 111 pins on the north edge, x 129.756 to 140.316 um, span 10.560 um against 15.984, other pins inside: 0
  PASS pin_group_scan: 34 of 34 pins on the south edge, x 149.532 to 152.700 um, span 3.168 um against 4.896, other pins inside: 0
  check_floorplan: 17 passed, 0 failed

  place: WNS 8.9 ps, TNS 0.0 ps at SS
  Design area 15066 um^2 55% utilization.

The placement lost 13 ps of setup slack. To tell where from, two more
placements were made in their own folders: one with the layout scripts of
5c3dd30 (``build/layout_base``), whose ``place.def`` came out byte for byte
the same as the release build's, and one with the groups but without
``-order`` (``build/layout_unordered``). The worst path is the same in all
three, inside ``u_tnl`` from bit 55 of a ``result_reg`` entry to bit 267
or 271 of ``wr_entry``, with no port on it. Grouping alone took 12.0 ps
and the order 1.1 ps more. We read this as the placer's answer to a
different start rather than a cost of the pins themselves, but that was
not tested further.

==================================== ============ ============ ============
figure                               rel1, base   place3       groups,
                                                               no order
==================================== ============ ============ ============
control span (um)                    205.728      10.560       10.560
vin span (um)                        20.736       12.480       12.480
scan span (um)                       32.736       3.168        3.168
pin nets' wire length, placer (um)   2,745        4,227        3,720
placement WNS at SS (ps)             +22.0        +8.9         +10.0
placement TNS (ps)                   0            0            0
design area (um2)                    15,074       15,066       15,066
==================================== ============ ============ ============

The wire length is the pin placer's HPWL over the pin nets from the
floorplan log. The unordered placement also passed the floorplan check,
17 of 17, so the order is not needed to hold the spans. It is kept because
the integrator then finds every bus in bit order.

Nothing after placement was run: clock tree, routing, ECO, final reports,
the sign-off command, equivalence of the placed netlist and the scan shift
simulation. The slack after routing is therefore unknown. The pin table
and the note on unread pins in the integration guide (Geometry engine
integration, section "Placement and pins") still give the final DEF of
``rel1`` and change only with the next routed layout.
