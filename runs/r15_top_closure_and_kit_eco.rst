R51 to R54: the top closed, and the kit-update ECO of both levels
=================================================================

The top was rebuilt by make from its floorplan with the two fixes of the
last round (the tree's buffers kept where the builder puts them, and a
200 ps functional budget on the scan ports), on R48's lane views. The
lane's stages were unchanged, and make left them as they were. Figures are
from the stage reports in ``build/top/reports`` unless a line names a
sign-off run.

R51: the top rebuilt, the routed ECO rejected
---------------------------------------------

The tree stage now ends with an arrival spread of 39.2 ps at SS and 28.9 ps
at FF (R49: 59.9 ps at SS), so the tree is back to the builder's balance.
Global route ended at +20.0 ps setup, but with one hold miss at FF that its
repair rounds had not left:

.. code-block:: text

   round 2: setup 20.0 ps, hold 10.1 ps at FF, 10.6 ps at SS
   ...
   hold_wns_ps.FF -9.3

The stage repairs slew and capacitance once more after its timing rounds,
and the legalization that follows moved the path below zero. It is a scan
input behind the late leaf of the gated sample clock, which reaches
``_7102_/CLK`` 72 ps after its branch buffer:

.. code-block:: text

     2    1.8   17.0   30.5  280.8 v u_tap_engine/_3931_/QN (SDFHx1_ASAP7_75t_L)
     1    0.8   15.2   45.3  326.1 v hold1970/Y (HB4xp67_ASAP7_75t_R)
                15.2    0.1  326.2 v _7102_/SI (SDFHx1_ASAP7_75t_L)
   ...
     9   42.6   13.6   21.2  250.2 ^ clkbuf_1_1_0_u_input_stage.sample_clk/Y (BUFx12_ASAP7_75t_L)
    12    8.8   15.3   72.0  322.2 ^ clkbuf_leaf_10_u_input_stage.sample_clk/Y (BUFx8_ASAP7_75t_L)
   ...
                             -10.4   slack (VIOLATED)

The detailed route (14 threads, 49 minutes, 33.9 GB peak) ended with one
marker, a short between ``u_tracker/u_matrix/g_sum[2].u_table_sum/_0626_``
and VDD on M3, setup +42.9 ps. Extracted, hold read -10.4 ps at FF on the
same path, so the routed ECO stage ran its mend. Its router stopped twice
on a scan-enable pin without an access point (DRT-1231,
``u_tracker/u_jacobian/_15714_/SE`` and ``u_tracker/u_matrix/_14461_/SE``),
and the third attempt stayed at 217 markers from its third to its
sixteenth iteration, 213 of them M1 and M2 spacing between clock nets of
the link's FIFO words and the rails. The stage rejected the mend, as it
must with more markers than the route, and the routed database went on
with the hold miss and the short.

Fix: after its last slew repair, the global route stage repairs hold once
more, with the rounds' 10 ps margin and the delay cells, whenever hold
misses at FF or SS (``flow/global_route.tcl``). The lane's global route
ended at +10.0 ps hold at FF, so the step does nothing there and the lane's
database stays as it was.

R53: the kit-update ECO of the signed-off lane
----------------------------------------------

``make eco-lane eco-abstract-lane`` on R48's routed lane (12 threads),
with the lists, decomposition table and scaled RC of ``make kit-update``.

========================================  ============  ============
point                                     setup SS      hold FF
========================================  ============  ============
R48 routed, kit rules (sign-off)          +29.5 ps      +7.2 ps
R48 routed, scaled rules (trial)          +15.3 ps      +4.6 ps
swaps and rebuilds, global route          -95.8 ps      +6.0 ps
after repair, global route, no overflow   +5.0 ps       +6.0 ps
routed, extracted with the scaled rules   +5.4 ps       +4.7 ps
========================================  ============  ============

- Banned instances 32,871 before and 0 after: 31,921 combinational
  instances swapped to their twins, 78 SLVT scan flip-flops to LVT, and
  872 instances of types without a twin rebuilt as two cells each (805
  A2O1A1I, 53 AOI311 and OAI311, 7 AOI32 and OAI32).
- 34,498 cells and 53,509 nets changed. Cells 64,018 to 65,073, cell area
  5,848.6 to 6,354.8 um2, utilization 53.9% to 58.2%.
- The outline, the 328 pins and both register files are unchanged; the
  stage stops on a difference, and the ECO lane's LEF is byte for byte
  the frozen lane's.
- Run time: repair 8 minutes (2.7 GB), route 14 minutes (17.3 GB peak),
  final 1 minute, then the GDS and the three views.

The first route of this run kept the wires of the 11,803 nets whose pins
had not changed. The router stopped on ``u_fir/_39382_/D``, a pin without
an access point on one of those nets (DRT-1231), in its second iteration.
The stage then destroyed that net's wires and routed again in the same
session, which went from 18,731 markers to 1,395 by its fourth iteration
and stayed there to its sixteenth. Since four fifths of the nets change
anyway, the repair session now destroys every signal wire and the route
session routes all nets from the repair's guides, with no retry
(``flow/kit_eco.tcl``). That route ended with no marker.
