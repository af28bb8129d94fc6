Scan inputs far from their buffers
==================================

The views' read-back of the two-lane rebuild (layout ``two3``) put the
largest difference between the Liberty model and the routed block at
``scan_in[6]``: the model read its setup 24.4 ps easier than the block at
SS, 0.6 ps short of the check's 25 ps tolerance. We traced it on the routed
layout with OpenSTA (``final.def``, the SS SPEF and the functional SDC) and
found the cause in the tree stage's port buffering.

Cause
-----

The pin of ``scan_in[6]`` sits on the south edge at x = 151 um. Its net
went 84 um north to ``load_slew4710``, a buffer that placement's repair had
put on the long scan link to the chain's first flop, and not to a port
buffer at the pin::

   Fanout    Cap   Slew  Delay   Time   Description
        1   12.5  101.2   48.6  848.9 ^ scan_in[6] (in)
                  102.7    0.0  848.9 ^ load_slew4710/A (BUFx4_ASAP7_75t_R)
        1   18.7   86.9   90.1  939.0 ^ load_slew4710/Y (BUFx4_ASAP7_75t_R)

With the SDC's BUFx2 driving 12.5 fF, the edge at the buffer takes 101 ps
and the buffer 90 ps. The model's setup is one value taken with an ideal
input edge, so the block reads the port slower than the model. The tree
stage runs ``buffer_ports``, but it leaves out an input whose net already
drives a buffer. Seven scan inputs (``scan_in[5]`` to ``scan_in[11]``) had
such a repair buffer, 37 to 88 um from the pin, and every other input had
its port buffer within 6.5 um. The derivative had eight.

Fix
---

Our first fix (commit ``9b3c8f9``, layout ``two4``) moved ``buffer_ports``
into the placement stage, ahead of repair. It gave every input its buffer
at the pin and the views a largest difference of 7.5 ps. Its whole
sign-off run ``sign15`` passed every check but one goal: the workload power
was 93.676 mW against the goal of 93.66 mW. The placement had changed a
little, and the tree builder then made another tree, with 667 clock buffers
instead of 550, which added 0.135 mW. The power check's per-instance table
shows the clock buffers as the only group that grew.

The fix that stands (commit ``8c2d83b``) leaves placement alone. The tree
stage now first takes out any buffer that is the only load of an input
port (7 on two lanes, 8 on three), and ``buffer_ports`` then puts a port
buffer at each of those pins. The flops do not move, so the tree is the
one of ``two3``: 550 clock buffers with the same fanouts, and 3,176 hold
buffers at the tree against 3,177. On the new layout ``two5`` the same
path starts at a buffer beside the pin::

   Fanout    Cap   Slew  Delay   Time   Description
        1    0.6   11.0    2.0  254.4 v scan_in[6] (in)
                   11.0    0.0  254.4 v input4815/A (BUFx4_ASAP7_75t_R)

Before and after
----------------

Largest judged difference of the views' read-back (model slack less block
slack, ps), and the scan inputs' own largest setup difference:

============================== ============== ============== ============== ==============
figure                         two lanes,     two lanes,     three lanes,   three lanes,
                               ``two3``       ``two5``       ``l3fin2``     ``l3c``
============================== ============== ============== ============== ==============
largest, SS                    24.4           7.6            15.8           7.4
largest, TT                    12.7           4.8            8.3            4.7
largest, FF                    5.9            3.4            3.8            3.5
scan input setup, SS           24.4           1.5            15.8           1.3
longest scan input port net    88.2 um        3.8 um         75.8 um        3.6 um
repair buffers taken out       --             7              --             8
============================== ============== ============== ============== ==============

After the fix every largest difference is a scan output's clock-to-output,
which was 7 to 9 ps before as well. ``scan_en`` keeps a net of 47.5 um (two
lanes) or 27.4 um (three) to the first buffer of its own tree. It is held
by case analysis in the functional mode, which the views describe, so
``buffer_ports`` passes it by, and it is timed only in shift mode. Every
output's port net is 6.0 um or shorter on all four layouts.

The sign-off command's slack, electrical and power checks ran on ``two5``
(run ``q_two5``): setup +77.0 ps at SS, hold +7.4 ps at FF, workload power
93.558 mW. Its slack and electrical checks ran on the derivative's ``l3c``
(run ``q_l3c``): setup +87.6 ps, hold +7.0 ps. The whole sign-off of both
layouts is the release run's (run record "Release 2.0 build").
