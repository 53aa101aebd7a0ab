Trial synthesis of the RTL
==========================

The RTL was synthesized on its own, before layout, to check the stage budget at the SS corner and to
count cells for the choice of ``WAYS``. Every run used the SS NLDM libraries of ASAP7 with the macro
Liberty read last, a 1000 ps ``clk`` and a 3200 ps ``tb_clk`` with 30 ps uncertainty, the port budgets of
the specification (``desc_*`` arriving 400 ps after the edge, ``mir_*`` required 500 ps before it,
``tb_time`` at 1300 ps on ``tb_clk``) and the two clocks asynchronous. Registers keep their names and
polarity, and the barred cells are those of the project synthesis. Timing runs used LVT cells alone,
cell counts LVT and SLVT.

The budget per stage is 1000 ps less 98 ps clock to output, 36 ps setup and 30 ps uncertainty, less 5%
for on-chip variation, which leaves about 780 ps of logic. Synthesis was run in two ways. The default
build spends any spare time on area, so it ends near zero slack on many paths and says little about
depth. A build for speed shows how deep each stage really is. Slack "before repair" counts wire load
by fan-out with no buffers; the layout estimate of synthesis adds buffers, wires and the clock tree.

S3 to S6 alone
--------------

``fms_match`` and ``fms_update`` were synthesized first, in a wrapper that ties every stage clock to
``clk``, with their S3, S4, S5 and S6 registers. Read data was given 240 ps after the edge (218 ps macro
access and wire), other inputs 98 ps, and outputs were required 50 ps before the edge.

==========  =====  ========  =======  =========  ======================  =========================
Commit      WAYS   Build     Cells    Registers  Layout estimate         Least slack before repair
==========  =====  ========  =======  =========  ======================  =========================
9351442     6      default   5,067    612        met, 35 ps spare        S4, -70 ps
9351442     6      speed     5,683    612        period 422 ps           S4, 375 ps
027de18     6      default   5,331    750        met, 14 ps spare        S5, 45 ps
027de18     6      speed     6,003    750        period 420 ps           S4, 373 ps
027de18     7      default   5,954    814        met, 23 ps spare        S5, 37 ps
027de18     7      speed     6,865    814        period 455 ps           S4, 383 ps
==========  =====  ========  =======  =========  ======================  =========================

The first run put the start of S4 at the age limit register. S4 subtracted the age limit from ``now``,
compared the result with ``now`` to find whether the window wraps, and only then compared each way's
``last_seen``. In the default build that chain came out as ripple adders and missed by 70 ps before
repair. The wrap flag was first taken from a direct compare of the age limit with ``now`` (411df5e),
and the window start and wrap flag are now registered one cycle ahead from the time and the age limit
that S4 will see (9d99e50). An aging write still acts for the descriptor directly behind it, because
the window is formed from the limit's next value. S4 now starts at the macro data and at registers.

The S5 loop holds the deepest logic of any stage, from the forwarded compares of the operation ahead
through the adjusted free flags, the free counts of both buckets, the table choice and the way one-hot
to the write port register. S4 arrives later only because it starts behind the 218 ps macro access. It reached its register at 391 ps in the unit at ``WAYS`` = 6
(9351442) and at 568 ps in the full design at ``WAYS`` = 7, where its loads are real.

The counts of free ways and the lowest free way are formed in S5 from the flags adjusted for the
operation directly ahead, not in S4 as the plan proposed. An exact adjustment of counts formed in S4
needs the same population count over the ways that the operation ahead cleared (a way it clears need
not be free in the view of the next operation, for example after the time-valid flag drops), so the
count was placed after the adjustment. The stage still closes with about 390 ps to spare at
``WAYS`` = 7.

Full design
-----------

The full design at ``WAYS`` = 7 (RTL of commit 027de18), LVT only, gave these worst arrivals per stage,
measured from the launching edge. Required times lie at 951 to 963 ps.

======================  ==========================================  ============  ==========
Stage                   Worst path                                  Speed         Default
======================  ==========================================  ============  ==========
S0 input                ``desc_valid`` to ``s0_valid``              419 ps        418 ps
S1 hash                 S0 key or active secret to a partial        496 ps        683 ps
S4 match                macro data or S4 time to a way flag         594 ps        836 ps
S5 update               compare ahead to the write port register    568 ps        820 ps
S7 decide               S6 register to a counter                    556 ps        943 ps
time base               synchronizer to the core time               579 ps        817 ps
S8 output               ``mir_valid`` register to its port          slack 403 ps
======================  ==========================================  ============  ==========

In the speed build every stage leaves more than 360 ps. The default build met the clock by the layout
estimate with 52 ps to spare; before repair its tightest register path is a 40-bit counter, with
10 ps left, because the counter adders were built small.

The write ports first hung behind the sweep flag, which reached the enable, mask, row and data of every
macro through about 150 loads and missed by 1,400 ps before repair. The row, data, mask and enable of
every port now come from a register loaded one cycle ahead with the S5 result or the sweep (61cce90).
What remains before repair is -835 ps at the mask pins: one register drives the 63 upper mask bits of
its macro, which layout must buffer.

Cells and WAYS
--------------

Cells of the flat netlist at RTL commit 027de18, SS, LVT and SLVT. The counts include the macros and
the 42 clock gates and exclude scan, which is added in layout.

======  ========  ============  ========  ==========
WAYS    Cells     Flip-flops    Macros    Area
======  ========  ============  ========  ==========
4       28,567    3,704         8         6,207 um2
5       28,977    3,768         10        6,811 um2
6       29,445    3,832         12        7,422 um2
7       29,815    3,896         14        8,028 um2
======  ========  ============  ========  ==========

All four lie far below the planned 50,000 cells, and ``WAYS`` = 7 comes nearest, so the RTL default is
7 (commit 3839ce0, on counts at 411df5e of 29,560 against 29,196 at 6). The plan expected about 45,000
cells at ``WAYS`` = 6. The difference is almost all in the S1 hash, whose parity trees map onto
full-adder cells used as three-input XOR gates. Five of the flip-flops have an asynchronous reset or
clear: the four of the reset synchronizers and the time-valid flag.

Cells per module, from a build that keeps the hierarchy (kept borders add about 1,300 cells to the
flat count):

====================================  ===========  ===========
Module                                WAYS = 7     WAYS = 6
====================================  ===========  ===========
``fms_hash``                          18,757       18,771
``fms_match``                         3,492        3,119
``fms_config``                        2,622        2,619
``fms_decide``                        2,257        2,199
``fms`` (S0, slot pipeline)           2,003        2,005
``fms_update``                        1,310        1,207
``fms_timebase`` with synchronizers   639          635
``fms_reset_sync`` (two)              11           11
``fms_clock_gate`` (42)               42           42
``fms_sram_2p`` (macros)              14           12
total                                 31,147       30,620
====================================  ===========  ===========

Not checked here
----------------

These are estimates without layout: no placement, no extracted wires and no on-chip variation derate,
which the 780 ps budget is meant to cover. The crossing paths from ``tb_clk`` were left unconstrained
by the asynchronous clock groups. The macro write masks and the counters are the two places where
layout repair is expected to do real work.
