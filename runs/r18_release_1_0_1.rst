R65 and R66: release 1.0.1's build from empty build folders
===========================================================

Release 1.0.1 was to be commit 1d93021; its build below ends with the top
ECO's sign-off failing, so it is not released. The commits after 1d93021
add run records and documents only. Each build here is a fresh clone of
that commit whose ``build`` link names a new, empty folder, run by make at
the pinned thread counts (detailed route 12 threads at the lane, 14 at the
top; kit-update route 12 and 14). Folder R is the release build, folder S
the second build. Checksums are SHA-256, first 16 hex digits; the full
ones of the hand-off files are in ``runs/handoff_manifest.txt``.

R65: folder R, ``make signoff`` from an empty folder
----------------------------------------------------

``make signoff`` in folder R, started at 21:19 and run sequentially.
While folder S's top ran its detailed route (below), folder R's make was
held (SIGSTOP on its running session, the lane's kit-update repair, from
22:54 to 23:24) so that the two routes did not share the memory. The held
stage's outputs came out as release 1.0's and as folder S's (below).

Lane. The stage databases that R59 names and the hand-off's lane files
equal release 1.0's, and every lane stage's files equal folder S's (``5_place.odb`` ``af5139d382cc90dd``, ``6_cts.odb``
``db4338f49f3b66e1``, ``9_final.odb`` ``66b5d3ba8933a281``, netlist
``0ffce88b19a780ad``, LEF ``94d8079dd17cc7e7``, Liberty SS, TT, FF
``3777a7bbc81c7443``, ``dfedb950444405c3``, ``23268b7c3f11a71b``). The
lane's detailed route ended with 0 markers.

Top, frozen. Synthesis to the global route give R61's databases (tree
``c366946ad3e3b43c``, global route ``a98c5484eb6745d4``; 38,219 cells,
3,694.9 um2, setup +20.0 ps at SS and hold +10.1 ps at FF in the stage's
report). The keep-out before the detailed route
(``flow/stack_keepout.tcl``, report ``8_route.stacks.txt``):

======================================  ======
stack crossings before                  2,178
rounds                                  1
cells moved                             1,804
stack crossings after                   0
======================================  ======

The detailed route (14 threads, 24 minutes 51 seconds, peak 31.4 GB) went
15,209, 3,548, 3,264, 170, 25, 12, 12 to 0 markers: no short, and nothing
for the routed ECO's mend (its stage passed the database on unchanged:
0 cells, 0 nets). R52's route, without a keep-out, took 49 minutes to
1 marker; R63's, with the containment rule's keep-out and other runs on
the machine, about 90 minutes to 1 marker. Flow figures: setup +42.5 ps at SS and hold +5.9 ps
at FF after the route (estimated), +31.0 ps and +4.2 ps extracted (hold
+20.2 ps at SS). The netlist is release 1.0's (``bc28f8ea10e4489d``,
7,966,800 bytes: the keep-out moves cells and changes no instance); the
DEF (``cb54321da12e49bc``) and the database (``a2f70b9bd000caff``) differ
from release 1.0's by the moved cells and their wires.

Lane ECO and top ECO. The lane's kit-update ECO equals release 1.0's
(``9_final.odb`` ``3507d050671c6dd9``, netlist ``6377b210c4a92692``, LEF
unchanged, Liberty SS, TT, FF ``3508c40a2b47c0b0``, ``abdcbb7d7eaf5647``,
``eccbcfd4b0f68f76``); its route ended with 0 markers and no short. The
top's kit-update ECO, on folder R's frozen top and the ECO lane's views:

======================================  ==============================
repair at global route                  setup +5.1 ps at SS, hold
                                        +5.0 ps at FF (round 1.2)
keep-out after the repair               381 crossings, 345 cells
                                        moved, 0 left
route (14 threads, 31 minutes,          13,358 markers after the first
peak 34.7 GB)                           iteration, 0 after the tenth;
                                        no short, no mend
final (scaled rules)                    39,247 cells, 4,036.4 um2,
                                        82.4%; setup +12.1 ps at SS,
                                        hold -3.7 ps at FF (flow's
                                        own report)
======================================  ==============================

Sign-off, ``signoff run`` with ``--record`` from ``make signoff``:

==============  ===============  ===============  ===========================
configuration   verdict          setup SS, hold   other figures
                                 FF
==============  ===============  ===============  ===========================
peq_lane        PASS, 28 passed  +29.5, +7.2 ps   as R48
peq_lane_eco    PASS, 29 passed  +9.0, +5.5 ps    as R53
peq_top         PASS, 30 passed  +31.0, +6.2 ps   port registers' skew
                                                  40.8 ps at SS, 39.5 at TT,
                                                  37.9 at FF; IR 2.18%;
                                                  0 router and DRC markers
peq_top_eco     FAIL, 30         +12.1, +2.8 ps   ``clocks`` fails: port
                passed                            registers' skew 53.0 ps at
                                                  SS (18 of 337 registers
                                                  over 50 ps), 49.5 at TT,
                                                  47.2 at FF; IR 2.24%;
                                                  0 router and DRC markers
==============  ===============  ===============  ===========================

The hold figure of the top ECO's flow report (-3.7 ps at FF, the input
paths from ``smp_data[11]`` and ``smp_data[3]``) is not sign-off's: sign-off
reads +2.8 ps at FF for the same database.

The own checks that ``make signoff`` runs after the four sign-offs:
``check-flat`` (func setup +31.0 ps at SS, hold +4.9 ps at FF; shift
+675.0 ps and +4.9 ps), ``check-ir`` (sums 2.65% on VDD, 2.59% on VSS),
``check-targets``, ``check-scan-lane``, ``check-scan-top`` (17 chains, 1,934
shifts), ``check-kit-update``, ``check-kit-views``, ``check-flat-eco``
(func +10.1 ps and +3.6 ps, shift +629.2 ps and +3.6 ps), ``check-ir-eco``
(2.71%, 2.63%) and ``check-kit-eco`` pass; ``check-targets-eco`` fails as
listed (lane utilization 58.2% after the ECO). The last line:
``signoff: 13 passed, 2 failed`` (the top ECO's sign-off and
``check-targets-eco``), after 4 h 44 min with the 30-minute hold, peak
resident memory 35.6 GB.

The top ECO's skew. The latest port register at SS is ``_7129_`` in both
tops, and its clock comes through the same cells, none of which the ECO
moved (0 of 390 clock buffers moved between the two databases). What
changed is the last wire (read outside make, in a session that loaded
each database with its SPEF at SS): the leaf net
``clknet_leaf_5_u_input_stage.sample_clk``, which clocks ``_7129_`` and
other port registers, is 59.7 um long in the frozen top and 103.5 um in
the ECO (its load 15.4 fF and 22.9 fF, its slew at ``_7129_`` 43.0 ps and
66.7 ps, the register's arrival 470.2 ps and 498.3 ps). Over the 296 clock
nets with wires, the ECO's clock wiring is 6,467 um against 6,411 um, and
this is the only net that grew by more than 10 um (by 43.8 um). The
kit-update ECO routes every net again, the clock nets too
(``flow/kit_eco.tcl``), and the new route of that one leaf net took a
detour; with the scaled rules the mean arrival of the port registers rose
by 17 ps at SS, and ``_7129_``'s by 30 ps. Release 1.0's top ECO (R54)
stood at 48.6 ps at SS and 49.9 ps at FF, within 0.1 ps of the limit.
The fix belongs to the tree's wiring: the ECO should keep the signed-off
clock nets' wires where their pins did not change, so that only the
scaled rules act on the tree. That change was not made in this build; R67 and R68
(``runs/r19_release_1_0_1_build.rst``) make it.

``runs/signoff.csv`` holds the figures that these runs' ``--record``
wrote: at the lanes the same as before, at the top and the top ECO those
of R65 (the top ECO's are the figures of its failing run).

The hand-off (``make handoff``, ``make handoff-record``) was written from
this build; ``runs/handoff_manifest.txt`` still holds release 1.0's
record, since release 1.0.1 is not signed off. Against release 1.0's
files: every lane file, frozen and ECO, is identical except GDS and SPEF,
which differ in their date fields; the frozen top's netlist, LEF and SDC
are identical; its database, DEF, GDS, SPEF and Liberty differ by the
keep-out's moved cells; every top ECO file but the SDC differs.

R66: folder S, a second top from an empty folder
------------------------------------------------

Folder S: a second clone of 1d93021 with its own empty build folder.
``make grt-top`` ran from 21:19 beside folder R (lane and top up to the
global route; both are light on memory), and ``make final-top`` started
at 22:57, after folder R's top had finished its detailed route (22:47), so
that only one top detailed route ran at a time. Every database, DEF and
netlist of the lane and of the top equals folder R's:

======================  ==================  ===============================
file                    folder R            folder S
======================  ==================  ===============================
lane, every stage       as listed in R65    the same
``1_synth.v`` (top)     a641a3d3c379f6d9    the same
``2_floorplan.odb``     a51211045b2888cc    the same
``3_pdn.odb``           799f2a1fb727b81b    the same
``4_global.odb``        f3de584355db1ddf    the same
``5_place.odb``         2af9726ddc6c634b    the same
``6_cts.odb``           c366946ad3e3b43c    the same
``7_grt.odb``           a98c5484eb6745d4    the same
``8_route.odb``         845e0d4311639eac    the same (each iteration's
                                            marker count the same)
``8_eco.odb``           845e0d4311639eac    the same
``9_final.odb``         a2f70b9bd000caff    the same
``9_final.def``         cb54321da12e49bc    the same
``9_final.v``           bc28f8ea10e4489d    the same
``8_eco.spef``,         --                  the same but for the ``*DATE``
``9_final.spef``                            line
``9_final.gds``         --                  same size (182,437,626 bytes);
                                            of 17,503,457 records, only
                                            the library's and the 249
                                            structures' date records
                                            (BGNLIB, BGNSTR) differ
======================  ==================  ===============================

So two builds of the top from empty folders at the pinned thread counts
give the same netlist, DEF and database, with the stack keep-out in the
flow, and the first stage at which the builds of release 1.0 parted (the
tree's mirroring, R61) now repeats.

Folder S then ran ``make eco-lane eco-abstract-lane``: its lane ECO
equals folder R's (database, DEF, netlist, LEF and Liberty; SPEF but for
its date line). Its ``make eco-top`` was started while folder R's sign-off
ran, and its detailed route (at 30.9 GB after 5 minutes) was killed by
the kernel for want of memory when folder R's top ECO sign-off started
its timing runs; the top ECO of folder S has not been built. The top
kit-update route's peak, 34.7 GB in folder R, is above the 25.6 GB that
R54 recorded.
