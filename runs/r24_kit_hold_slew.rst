R96 to R98: slew repair in the kit update's routed ECO, and the design built from an empty folder
=================================================================================================

R95b (``runs/r23_leak_step.rst``) left the top's kit-update ECO of the
current RTL (commit e06e36a) at SIGNOFF FAIL: ``electrical`` failed at SS
on 4 pins over the slew limit,

::

   fail slew/func/SS: 4 pins over; worst
   u_tracker/u_matrix/g_sum[0].u_table_sum/_1080_/A2 0.3206 ns (at most 0.32)

with every other item passed (30 passed; setup +8.2 ps at SS, hold
+5.0 ps at FF).

Cause
-----

The kit update's routed ECO stage (``flow/kit_hold.tcl``) measured the
routed database under the scaled extraction and repaired setup and hold
only. It had no repair of slew or capacitance, which the frozen levels'
routed ECO stage has (``flow/eco.tcl``: ``repair_design`` with 10%
margins on a slew or capacitance miss), and its measure did not count
such misses, so a database with only a slew miss passed through. On the
top the stage changed 253 cells (245 SLVT twins from the top's hook,
``flow/hooks/top.eco.tcl``, and 8 resized) against the scaled rules'
12% more capacitance on M1 to M5, and nothing after the stage looks at
slew before sign-off.

Fix (commit 2b4e92e)
--------------------

The stage now counts slew and capacitance misses at every corner in its
measure (``drv``), as the frozen stage does; a database with any miss no
longer passes through. Its repair runs ``repair_design -slew_margin 10
-cap_margin 10`` before the setup repair and again after it (the setup
repair and a level's hook load nets anew), and the hold repair last,
since both move hold. The slew limit, the sign-off configuration and the
other targets are unchanged. The change applies to both levels; the
lane's stage measures 0 misses and passes its database through.

R96: the whole design built from an empty folder (commit 2b4e92e)
------------------------------------------------------------------

This machine's build folder started empty: ``make final-lane
abstract-lane``, then ``make final-top`` beside ``make eco-lane
eco-abstract-lane``, then ``make eco``, at commit 2b4e92e (the flow
change above was committed before the make reached the kit update's
routed ECO; no stage before it reads the changed file), and ``make eco``
again at commits 451d0c8 (R96b) and 8785072 (R96c), which change only
``flow/kit_hold.tcl``. Detailed routes
at the pinned thread counts (12 at the lane, 14 at the top); the top's
detailed route ran beside the lane ECO's mend, and the lane ECO's
``kit_keep`` session was held (stopped) while the top's route ran, for
memory. The top ECO's detailed route was held while the frozen top's
sign-off ran.

The lane, the frozen top and the lane ECO came out as before:

=====================  ==============================================
database               R96 against the earlier build
=====================  ==============================================
lane ``9_final``       ``.odb`` 4d5be48a8799e366 and netlist
                       304de91a4e37e423, byte for byte the frozen
                       lane of the hand-off manifest (R75)
lane ECO ``9_final``   ``.odb`` 7c31c5181a8da09d and netlist
                       4f3fd9aedeeb1db8, byte for byte the hand-off
                       manifest's (R82); its routed ECO measured 0 slew
                       and capacitance misses, setup +12.3 ps at SS and
                       hold +2.1 ps at FF, and passed it through
top ``9_final``        ``.odb`` ec5df2a1135346fa; every flow report
                       figure as R92's (below)
=====================  ==============================================

Checksums are SHA-256, first 16 hex digits. The top's flow reports:

=======================  ==========  ==========  ==========
stage (flow report)      setup, SS   hold, FF    cells
=======================  ==========  ==========  ==========
placement                +8.8 ps     --          40,445
clock tree               +12.3 ps    +9.5 ps     41,735
global route             +20.0 ps    +10.1 ps    42,220
detailed route           +36.3 ps    +9.5 ps     42,220
routed ECO stage         +7.9 ps     +5.1 ps     42,223
final report             +7.9 ps     +4.3 ps     42,223
=======================  ==========  ==========  ==========

The top ECO at commit 2b4e92e (R96a)
------------------------------------

``make eco`` from the lane ECO and the frozen top of R96. The top's repair
swapped or rebuilt 19,815 banned instances and read setup -16.0 ps and
hold +1.3 ps at global route, 0 overflow, as R95. Its detailed route (14
threads, 48 minutes of route time with 11 minutes held while the frozen
top's sign-off ran, peak 32.3 GB) ended with 0 markers, and the mend found
no short. The kit update's routed ECO measured 4 slew misses (the 4 pins of
R95b stand before the stage), setup -47.0 ps at SS and hold +1.2 ps at
FF, as R95. Its repair:

- ``repair_design`` before the setup repair: 3 slew misses, 1 cell
  resized and 2 buffers in 3 nets;
- the top's hook: 38 paths under 10 ps of setup slack, 245 cells to their
  SLVT twins; the setup repair then found 3 endpoints under its 5 ps
  margin (worst -0.8 ps, ``u_tracker/_10292_/D``) and reached +7.1 ps by
  its own timing with 1 Vt swap and pins swapped on 2 cells;
- ``repair_design`` after it: no miss; the hold repair: 1 hold buffer.

It changed 250 cells and routed 574 nets again; the first session
stopped on ``_7456_/SE`` (DRT-1231) as R95's did, and the second ended
with 0 markers. The final stage's scaled extraction read setup -0.4 ps
at SS (``u_tracker/_10237_`` to ``u_tracker/_10291_/D``) and hold
+5.0 ps at FF, so this database was not given to sign-off.

R96b: Vt twins keep their wires (commit 451d0c8)
------------------------------------------------

On the database before the stage with its measured parasitics
(``kit_keep.odb`` and ``kit_hold.spef``, in an OpenROAD session outside
make), ``u_tracker/_10291_/D`` read -5.0 ps before the hook's swaps and
+3.2 ps after them. The stage had routed every net of the 245 twins
again, whose parasitics after the route were then no longer those that
the repair judged; the kit's SLVT, LVT and RVT views of a cell have the
same size and pin shapes and differ only in their Vt layers. Commit
451d0c8 keeps the wires of a cell that took its Vt twin in place. The
stage then routed 11 nets again in place of 574 (246 twins in place), and
its result was the same: setup -0.4 ps at SS on the same path, hold
+5.0 ps at FF. The hypothesis was wrong, and the change stays, since it
leaves the twins' routes as extracted.

R96c: no pin swaps in the stage (commit 8785072)
------------------------------------------------

The same path on the database before the stage (after the hook's swaps)
and on R96b's final database, with each one's extraction: every stage
delay agrees within 0.8 ps but for ``u_tracker/_05721_`` (NAND2x2), 32.5 ps
before and 38.5 ps after, with the same load and input slew. The
repair had swapped that cell's inputs (``A`` and ``B`` exchange their nets
between ``kit_keep.v`` and ``9_final.v``), which put this path on the
slower input. The repair judged
the swap on the extracted parasitic networks, which end on the pins as
routed, and the stage then took a cell whose pins changed nets but whose
master and place did not as unchanged, so its wires were kept on the
pins as they were routed. Commit 8785072 gives the stage's setup repair
``-skip_pin_swap`` and routes again the nets of any cell whose pins
changed nets. A sign-off of R96a or R96b, whose LVS would have judged
those two cells' wires, was not run.

The frozen levels' routed ECO stage (``flow/eco.tcl``) also takes a cell
whose master and place are unchanged as unchanged; its runs in R96 swapped
no pins (its logs hold no ``Swapped pins``), and it was not changed
(DR-70).

``make eco`` at commit 8785072 ran the kit update's routed ECO again
(the lane's passed its database through, and the top's repair, route and
mend stood). The top's stage measured as before and repaired:

- ``repair_design`` before the setup repair: as R96a (1 resized, 2
  buffers in 3 nets);
- the hook: 245 cells to SLVT; the setup repair, without pin swaps, found
  the same 3 endpoints and reached +7.4 ps by its own timing with 3 cells
  resized (2 up, 1 Vt);
- ``repair_design`` after it: no miss; the hold repair: 1 hold buffer.

It changed 262 cells, 246 of them Vt twins in place, and routed 47 nets
again; the first session stopped on ``_7456_/SE`` (DRT-1231) and the
second ended with 0 markers. The final stage's extraction read setup
+7.8 ps at SS and hold +5.0 ps at FF (+27.4 ps at SS); 43,424 cells,
4,439.5 um2, 83.0%. Database ``9_final.odb`` c8b50f451a815d9c, netlist
7f470800bb895086.

The lane ECO's stage was run again by each of the three ``make eco``
calls and passed the same database through (``9_final.odb``
7c31c5181a8da09d each time), but the GDS rule, which compares dates,
streamed its GDS again each time; the stream differed from the signed-off
one only in date fields (1,424 bytes, same size), and the signed-off file
(797c4a3a550c6c03) was copied back over it both times.

R97: sign-off
-------------

``signoff run signoff/CONFIG.toml --record``, each with its own
``--out``, in the order that the ``levels`` check needs (the lane's runs
beside the top's layout, the frozen top's beside the top ECO's repair):

==============  ===============  ===============  ===========================
configuration   verdict          setup SS, hold   other figures
                                 FF
==============  ===============  ===============  ===========================
peq_lane        PASS, 28 passed  +35.5, +0.39 ps  as R93
peq_lane_eco    PASS, 29 passed  +13.0, +2.8 ps   as R93
peq_top         PASS, 30 passed  +7.9, +5.9 ps    as R94: port registers'
                                                  skew 44.2 ps at SS, 29.1
                                                  at TT, 22.4 at FF; IR
                                                  2.158%; 173.0 mW
peq_top_eco     PASS, 31 passed  +7.8, +5.0 ps    port registers' skew
                                                  46.5 ps at SS, 30.6 at
                                                  TT, 21.3 at FF; worst
                                                  slew at SS 0.30 ns
                                                  (u_tap_engine/_3896_/D);
                                                  IR 2.214% VDD, 2.199%
                                                  VSS; 43,424 cells,
                                                  4,439.5 um2, 83.0%;
                                                  184.9 mW; LVS 7 of 7
==============  ===============  ===============  ===========================

``runs/signoff.csv`` changed only in the top ECO's rows.

Before and after, the top's kit-update ECO of the current RTL:

===========================  ====================  ====================
sign-off item or figure      R95b (before)         R97 (after)
===========================  ====================  ====================
verdict                      SIGNOFF FAIL,         SIGNOFF PASS,
                             30 passed             31 passed
``electrical``               fail: 4 pins over     pass: 0 pins over,
                             the slew limit at     worst 0.30 ns
                             SS, worst 0.3206 ns
setup at SS                  +8.2 ps               +7.8 ps
hold at FF                   +5.0 ps               +5.0 ps
port registers' skew, SS     46.5 ps               46.5 ps
static IR drop, VDD          2.214%                2.214%
cells, cell area             43,423, 4,439.4 um2   43,424, 4,439.5 um2
power                        184.9 mW              184.9 mW
===========================  ====================  ====================

R98: own checks, release runs and hand-off
------------------------------------------

Own checks on R96 with R97's reports: ``make check-flat`` (func setup
+7.9 ps at SS, hold +4.8 ps at FF; shift +630.9 ps and +3.4 ps),
``check-ir`` (sums 2.627% VDD, 2.575% VSS), ``check-targets`` (lane
53.3%, SLVT 7.2% in all), ``check-abstract``, ``check-kit-update``,
``check-kit-views``, ``check-scan-lane`` (4 chains) and ``check-scan-top``
(17 chains) pass; at the ECO ``check-flat-eco`` (func +7.8 ps and
+5.0 ps, shift +604.2 ps and +4.7 ps), ``check-ir-eco`` (2.684%,
2.617%) and ``check-kit-eco`` (0 banned instances at both levels,
outline and pins kept) pass, and ``check-targets-eco`` fails as listed
(lane utilization 57.4%; SLVT 7.7% in all).

Release runs, ``signoff run signoff/CONFIG.toml --release``, each with its
own ``--out``, on the same databases and GDS as R97 (the lane's beside the
top's layout, the frozen top's beside the top ECO's routed ECO, the top
ECO's after its R97 run):

==============  ===============  ===========================
configuration   verdict          ``record`` check
==============  ===============  ===========================
peq_lane        PASS, 29 passed  17 of 17 items
peq_lane_eco    PASS, 30 passed  17 of 17 items
peq_top         PASS, 31 passed  18 of 18 items
peq_top_eco     PASS, 32 passed  18 of 18 items
==============  ===============  ===========================

Hand-off: ``make handoff handoff-record`` wrote
``runs/handoff_manifest.txt`` (52 files, commit 8785072). A first
``make handoff`` was started twice by mistake, the two makes writing the
top views and ``build/handoff`` at the same time; both views folders and
``build/handoff`` were then deleted and ``make handoff`` and ``make
handoff-record`` run again alone, which wrote the record. Against R90's
record (commit f766edf): the lane's files, frozen and ECO, are identical
but for the GDS and SPEF, which differ in date fields (SPEF 2 and 3 bytes
shorter); the top's LEF and SDC files are identical, and its other files,
frozen and ECO, differ (new layouts).

CI: ``.ci/run`` on a clean clone of commit 8785072 with an empty HOME:
``ci: 6 passed, 0 failed``.

Not run: further DRC window draws (``make drc-draws``), and a second
build from an empty folder to compare checksums with R96.
