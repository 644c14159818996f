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

R52: the top signed off
-----------------------

Global route with the new hold step ended at +20.0 ps setup and +10.1 ps
hold at FF (one more cell than R51). The detailed route (14 threads, 49
minutes) again left one marker, a short between
``u_tracker/u_matrix/g_sum[1].u_table_sum/_0453_`` and VDD on M3 at
126.117, 89.100 um, and sign-off's ``routing`` check failed on it
(``--only routing``). The net joins an OAI32 in the row below the rail at
y 89.1 um to an OAI21 and a NAND2 above it, and the M2-to-M7 via stack on
that rail (125.952 to 126.496 um) covers both A2 pins' columns, so the
router's only way across the rail was through the stack's M3 landing.

The routed ECO stage had left router markers to sign-off (R38), and it
looked up the marked nets by the report's names, which lack the
database's escapes, so no marked net had been routed again in any earlier
mend. It now mends router markers as well, finds the nets under either
spelling, and where a net shorts to a supply via stack it puts a placement
blockage over the stack, one row either side, and legalizes the cells
under it out of the stack's column (``flow/eco.tcl``). A stop on a pin
without an access point now ends the session with the pin's net listed,
and the next session (up to three, in the Makefile) routes it again from
the routed database. The first two trials stopped in legalization: the
stack's extent took in the rail's own via array along the whole row, and
then the other cells under the blockage were still locked.

.. code-block:: text

   eco: short of u_tracker/u_matrix/g_sum[1].u_table_sum/_0453_ to a supply stack at 125.952 to 126.496 um, 9 cells to move
   eco: 9 new, resized or moved cells, 29 nets routed again
   [INFO DRT-0199]   Number of violations = 526.
   ...
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/peq_top.toml --record`` on R52 ended ``SIGNOFF PASS
peq_top: 30 passed``. The ``tb/pending`` rows ``peq_top:clocks`` and
``check_flat`` are closed.

========================================  ==============  ==============
figure                                    R49             R52
========================================  ==============  ==============
setup WNS at SS (sign-off)                +41.6 ps        +32.8 ps
hold WNS at FF (sign-off)                 +8.2 ps         +3.1 ps
port registers' skew, clk at SS           55.6 ps (fail)  43.7 ps
clock slew at TT                          50.4 ps         39.8 ps
IR drop VDD, VSS                          2.18%, 2.17%    2.18%, 2.17%
``make check-flat`` func setup at SS      -67.4 ps        +32.8 ps
``make check-flat`` func hold at FF       +6.0 ps         +2.4 ps
``make check-flat`` shift setup, hold     +679.6, +6.0    +673.7, +2.4
``make check-ir`` sum VDD, VSS            2.65%, 2.59%    2.65%, 2.59%
========================================  ==============  ==============

``make check-targets`` (lane 53.9%, aspect 1.882, SLVT 8.1%, 2.4% and 7.4%)
and ``make check-scan-top`` (17 chains, 894 to 903 flip-flops and 329)
pass on R48 and R52. DRC judged the tool's draw of 133 of the top's 665
windows; the other windows were not checked. Hold at FF is the thinnest
margin: +3.1 ps at sign-off and +2.4 ps flat.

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

R54: the kit-update ECO of the signed-off top
---------------------------------------------

``make eco-top`` on R52's routed top (14 threads), on R53's lane views.

========================================  ============  ============
point                                     setup SS      hold FF
========================================  ============  ============
R52 routed, kit rules (sign-off)          +32.8 ps      +3.1 ps
swaps and rebuilds, global route          -95.7 ps      -8.2 ps
after repair, global route, no overflow   +5.2 ps       +5.1 ps
routed, extracted with the scaled rules   +17.5 ps      +0.3 ps
========================================  ============  ============

- Banned instances 18,152 before and 0 after: 17,356 combinational
  instances swapped to their twins, 72 SLVT scan flip-flops to LVT, and
  724 instances of types without a twin rebuilt as two cells each (620
  A2O1A1I, 83 AOI311 and OAI311, 21 AOI32 and OAI32).
- 19,753 cells and 30,092 nets changed. Cells 38,219 to 39,215, cell area
  3,694.9 to 4,033.3 um2, utilization 81.8% to 82.3%.
- The outline, the 431 pins, the four lanes and both memories are
  unchanged.
- Run time: repair 4 minutes (2.6 GB), route 40 minutes (25.6 GB peak)
  from 13,863 markers after its first iteration to none, final 1 minute.

Own checks on R53 and R54:

.. code-block:: text

   make check-kit-eco        kit_eco pass (0 banned instances in either database or netlist,
                             2 and 6 block instances, outlines and 328 and 431 pins as started)
   make check-flat-eco       func setup +10.1 ps at SS, hold +5.5 ps at FF;
                             shift setup +631.6 ps, hold +5.5 ps: pass
   make check-targets-eco    lane utilization 58.2 against 52.0..56.0: fail; aspect 1.882,
                             SLVT 8.4%, 3.0% and 7.7%, 0 xp33 and 0 SLVT sequential cells: pass

The lane's routed ECO was routed a second time from the same repair
database by a ``make handoff`` call whose ``-o`` options left a grouped
target out of date. Its extraction then gave a SPEF equal to R53's but for
the date line, so the ECO route repeats exactly.

R53 and R54 judged: sign-off under the updated kit
--------------------------------------------------

``signoff/peq_lane_eco.toml`` and ``signoff/peq_top_eco.toml`` include the
levels' locked limits unchanged, take the scaled extraction rules for every
corner, the reduced cell LEF and GDS of ``make kit-views``, ``[frozen]``
with the signed-off database and ``pins``, ``pin_order`` and ``outline``,
and the frozen synthesis netlist for ``equiv``. A first lane run with the
reduced Liberty as well stopped in ``size`` and ``equiv``: the frozen
synthesis netlist holds banned cells, and 17 of its cell types then had no
timing view. The Liberty is the kit's since.

.. code-block:: text

   SIGNOFF PASS peq_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peq_top_eco: 31 passed; not applicable: antenna, rebuilt, record

================================  ==================  ==================
figure (sign-off)                 lane ECO (R53)      top ECO (R54)
================================  ==================  ==================
setup WNS at SS                   +9.0 ps             +17.5 ps
hold WNS at FF                    +5.5 ps             +6.4 ps
port registers' skew at SS        22.5 ps             48.6 ps
clock slew at TT                  37.9 ps             44.0 ps
IR drop VDD, VSS                  0.47%, 0.42%        2.24%, 2.21%
power                             41.1 mW             187.8 mW
``frozen`` pins, order, outline   0 changes           0 changes
``equiv`` registers               3,035 of 3,035      2,522 of 2,522
================================  ==================  ==================

``make check-ir-eco`` sums 2.71% on VDD and 2.63% on VSS: pass. DRC judged
the tool's draw of windows only (36 of the lane's 136, 133 of the top's
665). With ``--release``, the lane (R48) ended SIGNOFF PASS with 29 passed
and the lane's ECO with 30 passed. A run with both ``--record`` and
``--release`` is refused by the tool, so the top's ECO was run with
``--record`` alone, and its ``--release`` run was not made.
