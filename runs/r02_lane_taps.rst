R02: first placed lane and the choice of TAPS
=============================================

The plan sets ``TAPS`` from the first placed lane, to the value that brings
the lane nearest 28,000 placed cells (DR-12).

The lane was placed at ``TAPS`` 3 in an outline of 188.352 x 82.080 um with
the Booth mapping of R01: 74,384 cells, 6,731 um2 of cells, 47.2%
utilization. ``repair_timing`` closed setup before legalization, but
legalization gave back about 20 ps (WNS -20.4 ps, TNS -0.33 ns). With a
20 ps repair margin the placed lane met setup at SS (WNS +1.3 ps) with 0.4%
SLVT cells.

One ``TAPS`` step is worth about 12,000 cells here, not the 3,500 that the
plan assumed, and every legal value is well above 28,000. ``TAPS`` 2 is the
nearest, so the design uses it (``rtl/peq_pkg.sv``), and the planned lane
size is corrected to the measured one rather than cut or padded.

At ``TAPS`` 2 the lane synthesized to 62,115 cells (FIR 19,953, unitary
18,536, gradient 11,591, projection 6,118, accumulators 4,200, slicer 1,059),
1.11 times the specification's 56,000. Placed in a smaller outline,
166.752 x 75.600 um, it held 62,203 cells and 5,613 um2 at 49.0%
utilization, WNS +4.0 ps and TNS 0 at SS, SLVT 0.4%.

=============  ========  ======  =========  ======  ======
TAPS, outline  cells     area    util. (%)  WNS ps  TNS ns
=============  ========  ======  =========  ======  ======
3, 188 x 82    74,384    6,731   47.2       +1.3    0
2, 167 x 76    62,203    5,613   49.0       +4.0    0
=============  ========  ======  =========  ======  ======

Worst setup slack at each unit's registers in the placed lane at ``TAPS``
2, against the pipeline table of the specification (DR-07):

===============  ==============================  ========
unit             stages (edge after ``t``)        WNS ps
===============  ==============================  ========
edge registers   window, matrix, taps, outputs   +104.2
FIR              products t+2, t+3; tree t+4..6  +23.5
unitary          products t+7, sums t+8          +4.0
slicer           decision and error t+9          +120.1
projection       products t+10, sums t+11        +18.8
gradient         back-rotation t+10 .. t+12      +13.5
accumulators     term added t+13                 +63.0
===============  ==============================  ========

The unitary stage's single 12x10 Booth product per cycle is the lane's
critical stage.

Not checked in this run: hold, clock tree, routing. The 49% placed
utilization is meant to reach about 53% once the clock tree, hold buffers
and routing repair are in.
