Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 40 ps setup uncertainty, from the flow's own reports unless
the notes say sign-off; hold is at FF. A dash is a figure that the stage
does not give.

======= ======== ========================= ======== ======== ======== ========= ===== =========== ==========================================
run     commit   stage                     WNS ps   TNS ps   hold ps  overflow  DRC   cell um2    notes
======= ======== ========================= ======== ======== ======== ========= ===== =========== ==========================================
synth1  8c04bd4  synthesis, LANES=2        -29      --       --       --        --    8,513       54,311 cells; `synth_first.rst`
synth1  8c04bd4  synthesis, LANES=3        -28      --       --       --        --    9,815       62,605 cells; LANES = 2 chosen
place1  024991c  global placement          +20.9    0        --       --        --    15,092 (1)  scan flops, 16 chains, clock gates
cts1    5bfee2b+ clock tree                +2.0     0        +5.3     --        --    15,770      clk_axi 230 ps early; 6,122 hold buffers; `cts_first.rst`
cts2    5bfee2b+ clock tree                +47.0    0        +5.0     --        --    15,927      macros on leaf nets; 7,780 hold buffers
cts3    5bfee2b+ clock tree                +29.5    0        +5.6     --        --    15,480      own macro leaves; 2,975 hold buffers
route1  5bfee2b+ global route              +27.5    0        -16.2    284       --    --          reserve 0.25 everywhere; `route_first.rst`
route2  5bfee2b+ detailed route            +27.0    0        +5.7     32        0     15,572      reserve by layer, M6 0.1
route3  5bfee2b+ detailed route            +27.5    0        +5.7     6         0     15,572      reserve by layer, M6 0
final1  5bfee2b+ extracted                 +32.5    0        +4.9     6         0     15,572      skew 67.4 ps SS; `final_first.rst`
final2  5bfee2b+ extracted                 +34.3    0        +6.5     --        0     15,621      SLVT barred; skew 83.7 ps SS, fails
final3  5bfee2b+ extracted                 +85.3    0        +6.7     4         0     15,616      skew 75.8 ps SS
final4  8117750+ extracted                 +33.0    0        +6.7     --        0     --          port buffers; skew 79.9 ps SS
eco1    5bfee2b+ ECO, hold +10 ps          +32.5    0        +3.6     --        0     --          1,413 buffers; `eco_exercise.rst`
final5  aae97fa  extracted                 +48.7    0        +5.7     3         0     15,650      skew 43.2/32.8/28.7 ps; 4,836 hold bufs
final6  fc370dd  extracted, after ECO      +41.5    0        +6.9     9         0     15,703      skew 45.3/31.4/27.2 ps; 5,449 hold bufs
final6  fc370dd  sign-off slack, electr.   +50.2    0        +4.8     --        --    --          sign-off's own extraction; all passed
sign2   fc370dd  whole sign-off run        +50.2    0        +4.8     --        0     10,399      28 checks pass; `signoff_first.rst`
sign3   fc370dd  whole sign-off run        +50.2    0        +4.8     --        0     10,399      SIGNOFF PASS, 29 checks; `signoff_first.rst`
synth2  b3b3207  synthesis, LANES=2        -22      --       --       --        --    8,526       54,433 cells; draw_start, non-finite, control gate
final7  b3b3207  extracted                 +55.4    0        +3.3     1         0     15,663      crossings +50 ps skew; skew 45.1/34.5/29.8 ps; 4,991 hold bufs
sign4   b3b3207  whole sign-off run        +59.6    0        +2.2     --        0     10,359      28 checks pass; record fails (wire length +2.5%)
sign5   b3b3207  whole sign-off run        +59.6    0        +2.2     --        0     10,359      SIGNOFF PASS, 28 checks, --record; `signoff_second.rst`
final8  6cfc3b6  extracted, after ECO      +55.4    0        +11.3    1         0     15,758      ECO keeps 8 ps hold: 1,242 buffers; 6,233 hold bufs
sign6   6cfc3b6  whole sign-off run        +59.6    0        +10.5    --        0     10,454      SIGNOFF PASS, 28 checks, --record; idle 4.77% routed
hold1   d541d54  extracted, after ECO      +55.4    0        +11.3    1         0     15,758      6,233 hold bufs split by class; `hold_buffers.rst`
hold2   9e24195  extracted, after ECO      +42.8    0        +8.3     4         0     15,726      clock taps, not kept; skew 52.8 ps SS; 5,917 hold bufs
place2  e43245b  global placement          +13.4    0        --       --        --    15,060 (1)  fixed outline; same DEF as before; `outline_fixed.rst`
synth3  08bd112  synthesis, LANES=2        -2       --       --       --        --    8,530       54,537 cells; spare index codes read the last entry
final9  77b7f3e  extracted, after ECO      +36.0    0        +10.4    7         0     15,828      clean build; 6,764 hold bufs; skew 59.1/44.1/35.3 ps
sign7   77b7f3e  whole sign-off run        +39.5    0        +9.8     --        0     10,524      SIGNOFF PASS, 28 checks, --record; `signoff_closure.rst`
rel1    b9acdcd  release run, clean build  +39.5    0        +9.8     7         0     10,524      SIGNOFF PASS at release bars, 29 checks; `release.rst`
place3  0c414f6  global placement          +8.9     0        --       --        --    15,066 (1)  pins grouped by interface; `pin_groups.rst`
pad1    ff95a46  extracted, after ECO      +38.0    0        +8.1     --        0     15,651      misses only after the tree; 4,544 hold bufs; `hold_release11.rst`
dev1    61c7b60  extracted, after ECO      +21.0    0        +7.4     --        0     15,592      scan order by clock leaf; 3,759 hold bufs
mac1    61c7b60+ extracted, after ECO      +22.0    0        +5.5     --        0     15,563      macro branch for every unit, not kept; 3,477 hold bufs
dev2    6bd9eaa  extracted, after ECO      +43.8    0        +5.1     --        0     15,568      one ECO round left 5.1 ps; rounds next
dev3    4fa3d7b  extracted, after ECO      +45.6    0        +7.7     --        0     15,537      pins grouped, ECO rounds; 3,324 hold bufs
mac2    f24d015  extracted, after ECO      +73.2    0        +8.0     --        0     15,534      branch where nearer; 3,148 hold bufs; skew 40.5/31.3/25.8 ps
mac3    f24d015+ extracted, after ECO      +46.5    0        +8.1     --        0     15,536      macros aimed at their writers, not kept; 3,161 hold bufs
dev5    82927be  extracted, after ECO      +54.2    0        +8.0     --        0     15,533      last leaf towards scan_out; 3,154 hold bufs
sign8   041e9d6  whole sign-off run        +64.2    0        +6.7     --        0     10,229      FAIL: gatesim, equiv, rtl (reorder moved a load); `release11.rst`
dev6    569b2e0  extracted, after ECO      +56.9    0        +8.1     --        0     15,533      reorder mended; 3,158 hold bufs; skew 39.8/30.4/25.1 ps
sign9   569b2e0  whole sign-off run        +64.1    0        +6.9     --        0     10,237      SIGNOFF PASS, 28 checks, --record; layout of dev6
rel2    98f6082  release run, clean build  +64.1    0        +6.9     5         0     10,237      SIGNOFF PASS at release bars, 29 checks; `release11.rst`
rel3    4d62f79  release run, clean build  +64.1    0        +6.9     5         0     10,237      replaced machine; same figures as rel2; `release11.rst`
nf1     0368d5f+ 1.2 ECO, extracted        +0.6     0        +8.1     --        0     --          ripple counter: -106.6 ps before repair; `eco_nonfinite.rst`
nf2     6166780  1.2 ECO, extracted        +52.7    0        +8.1     --        0     15,565      prefix counter; sign-off equiv fails on rdata_q[2]
nf3     07a768a  1.2 ECO, extracted        +52.7    0        +8.1     --        0     15,565      217 cells added, 310 nets rerouted; 3,162 hold bufs
sign10  07a768a  ECO's whole sign-off run  +59.1    0        +6.9     --        0     10,261      SIGNOFF PASS, 29 checks, --record; layout of nf3
rel4    d211b3f  release run, clean build  +59.1    0        +6.9     5         0     10,261      1.1 and 1.2 SIGNOFF PASS at release bars; 1.1 DEF as rel3
synth4  8cec8bd  synthesis, LANES=2        -20      --       --       --        --    8,556       54,691 cells; 1.2 folded into the RTL; `fold_release12.rst`
l3syn1  8cec8bd  synthesis, LANES=3        -28      --       --       --        --    9,816       62,636 cells; three-lane derivative; `lanes3_first.rst`
fold1   8cec8bd  extracted, after ECO      +39.1    0        +8.1     --        0     15,608      first two-lane build of the fold; `two_lane_rebuild.rst`
two1    0e29114  extracted, after ECO      +39.1    0        +8.1     --        0     15,608      shared stage scripts; store gate +80 ps, skew 75.4 ps SS
l3pl1   0e29114  global placement          +41.8    0        --       --        --    16,549 (1)  derivative, die 216.864 x 144.72 um, 54.5%; early check passes
l3fin1  0e29114  extracted, after ECO      +54.5    0        +8.1     --        0     17,049      derivative to GDS; skew 51.4 ps SS; 3,039 hold bufs
st1     0e29114+ clock tree                +39.1    0        +7.5     --        --    --          store gate's candidates printed, not kept
two2    0e29114+ extracted, after ECO      +24.7    0        +8.3     --        0     15,578      store gate +8.2 ps; reciprocal path 15.7 ps slower
two3    45dcec9  extracted, after ECO      +75.4    0        +8.1     3         0     15,576      setup repair to 30 ps; skew 44.6 ps SS; 3,296 hold bufs
l3fin2  45dcec9  extracted, after ECO      +69.0    0        +8.1     0         0     17,020      derivative with the same scripts; 3,039 hold bufs
sign11  091eb9e  whole sign-off run        +86.4    0        +6.8     --        0     10,272      two lanes, layout of two3: SIGNOFF PASS, 29 checks
sign12  091eb9e  whole sign-off run        +81.5    0        +7.4     --        0     11,712      three lanes, layout of l3fin2: FAIL: record has no row yet
sign13  3198a77  whole sign-off run        +86.4    0        +6.8     --        0     10,272      two lanes, new cases, --record: SIGNOFF PASS, 28 checks
sign14  e453832  whole sign-off run        +81.5    0        +7.4     --        0     11,712      three lanes, new cases, --record: SIGNOFF PASS, 28 checks
ci19    8b1b492  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 14 and 11 steps passed, 22 min
cln1    081340f  extracted, clean clone     +69.0    0        +8.1     0         0     17,020      route stage mended; final.def of both designs as signed off
ci20    442cd5e  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 14 and 11 steps passed, 20 min
two4    9b3c8f9  extracted, after ECO      +61.6    0        +8.1     3         0     15,561      port buffers in placement; views 7.5 ps; 667 clock bufs; `scan_input_edge.rst`
sign15  9b3c8f9  whole sign-off run        +69.4    0        +7.3     --        0     10,259      two lanes, layout of two4: FAIL on the power goal only, 93.676 mW
l3b     9b3c8f9  extracted, after ECO      +78.8    0        +8.1     4         0     17,066      derivative with port buffers in placement; views 7.4 ps
two5    8c2d83b  extracted, after ECO      +69.3    0        +8.1     5         0     15,563      repair buffers off input nets in the tree stage; tree of two3; views 7.6 ps
l3c     8c2d83b  extracted, after ECO      +81.1    0        +8.1     1         0     17,077      the same for the derivative; views 7.4 ps
q_two5  8c2d83b  sign-off slack, power     +77.0    0        +7.4     --        --    --          two5: power 93.558 mW
q_l3c   8c2d83b  sign-off slack            +87.6    0        +7.0     --        --    --          l3c
rel5    76da827  release run, two lanes    +77.0    0        +7.4     5         0     10,284      SIGNOFF PASS at the release bars, 28 checks; final.def as two5; `release20.rst`
rel5    76da827  release run, three lanes  +87.6    0        +7.0     0         0     11,771      SIGNOFF PASS at the release bars, 28 checks; final.def as l3c; 2 h 9 min in all
lock20  76da827  lock, clone beside it     --       --       --       --        --    --          LOCK PASS and lock 3 of 3 for both configurations
ci21    28d16c4  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 14 and 11 steps passed, 26 min beside rel5
ci22    2c3e81f  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 14 and 11 steps passed, 22 min
mut21   c2dc8fa  mutants, both lane counts --       --       --       --        --    --          default, seeds 2 and 3; 92 caught by the AXI reset probe; `mutants_release21.rst`
two6    c2dc8fa+ extracted                 +68.7    0        +8.3     --        0     15,526      2.1 RTL, no spares; 2,861 hold buffers
q_two6  c2dc8fa+ sign-off slack, power     +78.4    0        +7.5     --        --    --          two6: power 93.673 mW, over the goal
two7    c2dc8fa+ extracted                 +54.0    0        +8.1     --        0     15,622      spares; 596 clock buffers; 3,323 hold buffers; `spare_cells.rst`
q_two7  c2dc8fa+ sign-off slack, power     +64.7    0        +7.5     --        --    --          two7: power 93.684 mW, over the goal
l3d     c2dc8fa+ extracted                 +75.0    0        +8.1     --        0     17,096      derivative with spares; 2,914 hold buffers
q_l3d   c2dc8fa+ sign-off slack, power     +87.6    0        +7.4     --        --    --          l3d: power 100.5 mW
two8    ee520bc  extracted                 +46.2    0        +8.1     2         0     15,596      leaf clusters of 30 within 60 um: 488 clock buffers; 3,080 hold buffers
q_two8  ee520bc  sign-off slack, power     +53.0    0        +7.6     --        --    --          two8: power 93.611 mW
l3e     ee520bc  extracted                 +67.9    0        +8.1     3         0     17,142      the same for the derivative; 3,568 hold buffers
q_l3e   ee520bc  sign-off slack, power     +77.3    0        +7.3     --        --    --          l3e: power 100.68 mW
ci24    ee520bc  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 15 and 11 steps passed, 20 min beside rel6
rel6    ee520bc  release run, two lanes    +53.0    0        +7.6     2         0     10,292      SIGNOFF FAIL on record alone, 2.0's figures recorded; final.def as two8; derivative not run
rec21   d1559b1  record, two lanes         +53.0    0        +7.6     --        --    10,292      layouts rebuilt on a new machine; --record wrote 9 figures each, committed as f26d5e7; `release21.rst`
rec21   d1559b1  record, three lanes       +77.3    0        +7.3     --        --    11,834      the same for the derivative, final.def MD5 51459ce1af6f
rel7    f26d5e7  release run, two lanes    +53.0    0        +7.6     2         0     10,292      SIGNOFF PASS at the release bars, 29 checks; final.def as two8 and rec21
rel7    f26d5e7  release run, three lanes  +77.3    0        +7.3     3         0     11,834      SIGNOFF PASS at the release bars, 29 checks; final.def as rec21; 2 h 11 min in all
ci25    f26d5e7  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 15 and 11 steps passed, 19 min, nothing else running
rid_t1  d20234c+ 2.2 ID tests first        --       --       --       --        --    --          both lane counts: 8 of 8 fail on ID on 2.1's RTL, 8 of 8 pass patched; `revision_id_tests.rst`
rid_f1  d20234c+ 2.2 ECO design and bench  --       --       --       --        --    --          patched copies of both designs: lock 2/2, design 14/14, bench 16/16; 53.4 and 80.0 M vertices/s
m3eq1   d20234c+ mutant 3 proof, 2 lanes   --       --       --       --        --    --          two-lane default draw's mutant 3 from the reset, 1,500 s on 4 threads: no answer, stays a survivor; `mutants_release21.rst`
axe1    d20234c+ bench patch, 2.1 RTL      --       --       --       --        --    --          both lane counts by hand: 12 of 12 runs pass with the locked bench's checks and figures, reset_axi_edge passes; `axi_reset_edge.rst`
axe2    d20234c+ bench patch, wrong RTL    --       --       --       --        --    --          copies that answer OKAY or drop the read fail reset_axi_edge on both lane counts; the locked bench passes them
axe3    d20234c+ bench patch, sign-off     --       --       --       --        --    --          patched clone of both designs: design 14/14, bench 16/16; 53.4 and 80.0 M vertices/s
axe4    d20234c+ bench patch, clock stop   --       --       --       --        --    --          make clock-stop on the patched clone: 17 of 17; reset_axi_edge behind the controller passes on both lane counts
eco2a   d20234c+ ECO route, two lanes      --       --       --       --        0     --          touched nets routed with every other net held: top layer M7 to M3 clean, M2 alone stops (GRT-0229); `eco_revision_id.rst`
eco2b   d20234c+ ECO layout, two lanes     +46.2    0        +8.1     --        0     --          make eco, top layer M3, tie net routed again: layers V1 to V3, M2 to M4; eq-final equivalent; checks passed
eco2c   354f487+ ECO layout, two lanes     +46.2    0        +8.1     --        0     --          tie net kept but for 8 vias: layers V1, M2, V2, M3; final.def MD5 8c10b9665b76
eco3a   354f487+ ECO layout, three lanes   --       --       --       --        0     --          kept tie net left 3 router violations, tie net routed again: layers V1 to V3, M2 to M4; final.def MD5 d5fa6bae3d26
sign2e  354f487+ sign-off, two-lane ECO    +53.0    0        +7.6     --        0     10,292      whole run on eco2b: 28 passed, failed record (no row), open frozen layer/M1 (tool row)
rec22   c446588+ record, both ECO levels   +53.0    0        +7.6     --        --    10,292      --record on eco2c and eco3a (+77.3, +7.3, 11,834 three lanes); committed as 1203e89 and 2927fcb
rel8    6784e9c  release run, two lanes    +53.0    0        +7.6     --        0     10,292      SIGNOFF PASS at the release bars, 29 checks; final.def as rel7
rel8    1203e89  release, two-lane ECO     +53.0    0        +7.6     --        0     10,292      29 passed, failed frozen layer/M1 only (tool row); final.def as eco2c; ID 0x47450203
rel8    2927fcb  release run, three lanes  +77.3    0        +7.3     --        0     11,834      SIGNOFF PASS at the release bars, 29 checks; final.def as rel7
rel8    2927fcb  release, three-lane ECO   +77.3    0        +7.3     --        0     11,834      29 passed, failed frozen layer/M1 only (tool row); final.def as eco3a; ID 0x47450303
ci26    893a447  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 18 and 14 steps passed in 21 min, beside rel8's sign-off of the derivative
ci27    a4996b3  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 18 and 14 steps passed in 20 min, beside a sign-off run of the two-lane ECO level
open22  2927fcb  sign-off, two-lane ECO    +53.0    0        +7.6     --        0     10,292      without the release bars on rel8's layout: SIGNOFF OPEN, 29 passed, open frozen layer/M1 (tool row)
axo1    f3246df  control_axi, 2.2 RTL      --       --       --       --        --    --          new unit bench on release 2.2's RTL: 37 passed, 157 failed; `axi_order_reset.rst`
axo2    1968270  control_axi, 2.3 RTL      --       --       --       --        --    --          194 passed, 0 failed
lay23a  1968270  extracted, two lanes      +77.0    0        +8.2     4         0     15,568      make checks-design, all checks pass; 2,971 hold bufs; skew 49.8/35.8/29.7 ps; final.def MD5 f2f437a250e7
lay23b  1968270  extracted, three lanes    +59.7    0        +8.1     3         0     17,053      make checks-design, all checks pass; 2,668 hold bufs; skew 52.0/36.3/28.7 ps; final.def MD5 ae8d3947fc6f
sign23a 93f9ef7+ whole sign-off, two       +89.5    0        +7.9     --        0     10,264      lay23a, --record: SIGNOFF PASS, 28 passed; 93.466 mW; committed as f04fc12
sign23b 771bb74+ whole sign-off, three     +69.3    0        +7.3     --        0     11,745      lay23b, --record: SIGNOFF PASS, 28 passed; 100.605 mW; committed as aa1808f
mut23   1968270+ mutants, seeds 2 and 3     --       --       --       --        --    --          both lane counts: seed 2 17/20 in control, seed 3 28/30 and 18/20; new survivors 18 and 24 (23); `mutants_release23.rst`
ci28    aa1808f  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 15 and 12 steps passed in 21 min, beside rel9's sign-off of the two-lane block
rel9    771bb74  release run, two lanes    +89.5    0        +7.9     --        0     10,264      SIGNOFF PASS at the release bars, 29 checks; final.def as lay23a; `release23.rst`
rel9    aa1808f  release run, three lanes  +69.3    0        +7.3     --        0     11,745      SIGNOFF PASS at the release bars, 29 checks; final.def as lay23b; 1 h 31 min in all
f32     f3246df  2.2 ECO, frozen again     --       --       --       --        --    --          make eco on a clean clone (final.def 8c10b9665b76), --only frozen with sign-off 1.6d: layer/M1 still counts the 10 new V1 vias
ci29    ec50b53  CI, both designs          --       --       --       --        --    --          clean clone, empty home: 15 and 12 steps passed in 18 min
======= ======== ========================= ======== ======== ======== ========= ===== =========== ==========================================

(1) Design area after placement as the placer reports it, taps and scan
buffers included.

Layout rows give setup at SS and hold at FF from the stage's own timing:
placement estimates at the clock tree, global routes at route1, the flow's
extraction from final1 on. Overflow counts gcell edges over the global
router's reserve, none of them short of tracks. A commit with ``+`` is the
working tree on top of it, the layout scripts as they stood before their
next commit.
