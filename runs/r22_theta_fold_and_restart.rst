R83 to R90: acquisition from any start, the singular point, and the new top
============================================================================

The RTL freeze (``doc/plan.rst``, RTL freeze) was reopened for three
failing cases and for nothing else:

- An acquisition could end with ``theta`` beyond a singular point from
  the centre (case D, the state (-0.445, 0.286, 2.092, 1.366) rad, where
  it ended at -46 degrees), and the leak then dragged ``theta`` across 0
  while the taps took the rotation over, with symbol errors 5,000 to
  14,000 cycles after the ``CONTROL`` write (DR-62).
- With traffic from edge ``R`` and ``CONTROL`` at its reset value, the
  taps adapted on mostly wrong decisions until pilots were enabled, and
  the acquisition held them (case E, the writes 30,000 cycles after
  ``R``; DR-63).
- DR-25's listed figure did not hold at the singular point itself: with
  ``theta`` held within 0.2 degrees of 0, the taps held and no leak, a turn
  about Stokes axis 3 at 2e-5 rad per cycle read up to 36.7 LSB rms, with
  wrong symbols (case F).

Commit 17c5d5f folds ``theta`` into ``[0, pi/2)`` in every update and
restarts the tap engine's initial writes at an acquisition's first group;
commit 7d8b782 stores the matrix's half-power table as its first quadrant,
since the fold left three quadrants unreached; commit 9453d53 steps
``psi`` and ``chi`` by the inverse of their part of the Jacobian, so that
the tracker follows a turn about any axis near a singular point
(``doc/plan.rst``, Cost and gradient, Update, Acquisition, Tap engine,
Schedule). The lane's RTL, the ports and the register map are unchanged,
so the lane's layouts stand, and the top was laid out again from
synthesis, frozen and kit-update ECO.

R83: the fold and the restart in the bench
------------------------------------------

Verilator runs of ``tb/peq_tb.sv``. The new runs ``startup`` (four static
states; traffic from edge ``R``; the pilot table, ``PILOT_PHASE`` = 100
and ``CONTROL`` = 0xE written as soon as the link is ready, or 30,000
cycles after ``R`` for case E; 0.6 LSB rms of noise; held 40,000 cycles
after the write) and ``singular`` (case F) are kept out of the listed runs
and run by ``make bench-startup`` and ``make bench-singular`` at ``TAPS``
2, 3 and 4. Symbol errors from 2,100 cycles after the write, seeds 1 to 4:

===================  ==============  =================  ===========  ================
RTL, TAPS            case D          case E             third state  no early traffic
===================  ==============  =================  ===========  ================
027ad69 (before), 2  1/2/4/3         219/155/71525/318  0            0
027ad69 (before), 3  57/67/73/71     61/54/76/60        11/9/9/13    0
027ad69 (before), 4  90/102/112/105  34/28/52/32        20/27/21/38  1/1/0/1
7d8b782, 2 to 4      0               0                  0            0
===================  ==============  =================  ===========  ================

On the old RTL ``theta`` ended the acquisition at -46 degrees in case D
and at -33 degrees in the last case at ``TAPS`` = 4. The model was given
the fold and the restart; the old model against the new RTL fails five
listed runs and ``startup`` on scoreboard mismatches, and the new model
passes all twelve listed runs at ``TAPS`` 2, 3 and 4. ``collisions`` now
ends an acquisition after about 10 groups, which is where the restart's
in-flight visits show: a model in which the visit collecting at ``t+16``
does not collect fails it at slot 10,010, one in which no visit in flight
collects at slot 9,976. The plan now says that those visits collect.

The function checks (``signoff run --only
lock,design,bench,coverage,mutants``) on commit 17c5d5f failed
``coverage``: branches 81.2% (2,716 of 3,346), every miss an entry of the
half-power table that only ``theta`` addresses, out of reach once
``theta`` is folded. On 7d8b782 they pass at both levels: the top with
lines 99.95% and branches 99.94%, mutants 29 of 30 and 18 of 20 (survivors
7, 99 and 101, listed in ``tb/pending``); the lane with 100% and 100%,
mutants 29 of 30 and 19 of 20 (survivors 22 and 99). Lane mutant 0 is now
caught by ``collisions``.

``singular`` failed on both RTLs alike (the held taps keep their initial
values, so ``TAPS`` does not matter): worst windows of 26.05, 34.34, 33.58
and 35.13 LSB rms with 0, 1, 0 and 5 wrong symbols at seeds 1 to 4, and up
to 36.68 LSB with 118 wrong symbols over channel offsets of 0.0001 to
0.004 rad (0.0005 rad, seed 2). Turns about Stokes axes 1 and 2 from the
same state read 2.59 and 2.97 LSB. ``turns`` read 15.63 LSB with no wrong
symbol.

R84: the top with the fold (stopped)
------------------------------------

``make final-top`` at commit 17c5d5f on the lane's R75 views: placement
+1.2 ps, tree +11.7 ps and hold +7.3 ps at FF, global route +20.1 ps and
+10.0 ps. It was stopped in detailed route when the table change of
7d8b782 and the change of R85 made its netlist obsolete.

R85: psi and chi by the inverse Jacobian
----------------------------------------

At ``theta`` = 0 the rotation about ``cos(2 psi) sigma1 - sin(2 psi)
sigma2`` moves no angle along the gradient (``chi``'s share is
``sin(2 theta)``), so the tracker follows a turn about that axis only once
``theta`` has grown. Stepping ``psi`` and ``chi`` by the inverse of their
2x2 block of the Jacobian gives every generator direction the same loop
gain; ``phi`` and ``theta`` keep their gradient steps, and at the centre
the two forms agree. The cosecant is clamped at 16 and carried as a
mantissa table and an exponent that the step shift takes back, so the loop
stages keep their multiplier widths: the Jacobian products stage has two
more 10 x 14 products, the step shifts are registered there, and the side
pipeline has two more coefficient products and a 512-entry table. The new
model computes the tables from the plan's formulas (equal to the
generated RTL table at all 1,024 addresses).

The model's old form against the new RTL fails every listed run,
``singular`` and ``startup`` on scoreboard mismatches within 80 to 8,500
slots. With the new model, at ``TAPS`` 2, 3 and 4:

====================================  ==============================  =========================
run                                   RTL of 7915806 (before)         RTL of 9453d53
====================================  ==============================  =========================
the 12 listed runs                    pass                            pass
``startup``, seeds 1 to 4             pass                            pass
``singular``, seeds 1 to 4            26.05 / 34.34 / 33.58 / 35.13   3.23 / 3.01 / 3.13 / 3.04
                                      LSB, 0 / 1 / 0 / 5 wrong        LSB, none wrong
``singular``, offsets 0.0001 to       up to 36.68 LSB, 118 wrong      up to 3.23 LSB, none
0.004 rad, seeds 1 to 4 (TAPS 2)      (0.0005 rad, seed 2)            wrong
``singular`` about axes 1 and 2       2.59 and 2.97 LSB               2.97 and 2.89 LSB
``turns`` at 2e-5 rad per cycle       15.63 LSB, fails                2.97 LSB, passes
``turns`` at 1e-4 rad per cycle       31.03 LSB                       8.80 LSB, none wrong
``pilots`` held 40,000 cycles a       19.0 LSB at worst (R71, on      9.91 LSB at worst, none
state (TAPS 2)                        af42225)                        wrong, 2.7 LSB at the end
====================================  ==============================  =========================

The tracker's ``theta`` settles 0.04 to 0.70 degrees from 0 before the
turn, where the cosecant is at its clamp. The function sign-off items pass
at both levels: the top with 2,591 of 2,592 lines and 2,075 of 2,076
branches (the miss is the theta table's third quadrant, out of reach once
``theta`` is folded), mutants 29 of 30 and 18 of 20 (the new inverse
table's mutant is caught by ``config``); the lane with 100% and 100%,
mutants 29 of 30 and 19 of 20.

R86: the top laid out again
---------------------------

``make final-top`` at commit 9453d53 on the lane's R75 views, run in a
second worktree of the repository whose ``build`` link pointed at the
build folder later used by the main checkout. The lane's synthesis ran
again and gave the same netlist, so the lane's stages stood; its GDS was
streamed again (same geometry, new timestamps), because the GDS rule
compares dates and the worktree's checkout was newer.

=======================  ==========  ==========  ==========
stage (flow report)      setup, SS   hold, FF    cells
=======================  ==========  ==========  ==========
placement                +2.2 ps     --          40,422
clock tree               +11.0 ps    +6.5 ps     41,794
global route             +15.0 ps    +10.0 ps    42,416
detailed route           +41.1 ps    +7.2 ps     42,416
routed ECO stage         +12.2 ps    +6.0 ps     42,417
=======================  ==========  ==========  ==========

The inverse-Jacobian logic adds about 3,400 placed cells to the top (R84
placed 37,388). Detailed route took 53 minutes with 14 threads and ended
with 0 markers. The routed ECO stage read setup -12.2 ps by its own
extraction and mended it with 23 threshold swaps and one hold buffer.

``signoff run signoff/peq_top.toml --record`` (R86): 29 passed and
``levels`` failed, because no run of the lane had judged the lane's newly
streamed GDS. The lane was signed off again (R87) and the top's whole run
repeated (R86b): SIGNOFF PASS, 30 passed. Its figures: setup +12.2 ps
at SS, hold +4.0 ps at FF, port registers' skew 29.0 ps at SS, 31.1 at TT
and 31.5 at FF (at most 50), static IR drop 2.162% VDD and 2.158% VSS,
4,065.0 um2 of cells, 82.4% utilization, 173.0 mW with the lanes. The
first run read the IR drop and power without the lanes' share (1.48%,
1.65%, 23.2 mW), since it had no lane run for the new GDS. Coverage
99.96% of lines and 99.95% of branches, mutants 29 of 30 and 18 of 20.
Own checks on R75 with R86: ``make check-flat`` (func +12.2 ps and
+1.0 ps, shift +582.3 ps and +1.0 ps), ``check-ir`` on R87 and R86b (sums
2.631% and 2.576%), ``check-targets``,
``check-scan-lane``, ``check-scan-top``, ``check-kit-update``,
``check-kit-views`` and ``check-abstract`` pass.

R87: the lane signed off again
------------------------------

The lane's layouts are R75's and R82's. ``signoff run --record`` with the
current RTL and bench: the lane SIGNOFF PASS, 28 passed (setup +35.5 ps,
hold +0.39 ps, as R75), and the lane ECO SIGNOFF PASS, 29 passed (setup
+13.0 ps, hold +2.8 ps, as R82). Only the workload's power moved (37.462
and 40.230 mW).

R88: the kit-update ECO
-----------------------

``make eco`` with commit 23ee6ed's legalization fallback. The changed
script made the lane's ECO run again from its repair: every stage gave the
same result (the repair's global route +5.0 ps, the route's 2 markers, 0
after the mend, the same DEF, netlist and views; only the SPEF's date
differs). Two flow faults showed on the way:

- The top's repair stopped on ``wire3641`` (DPL-0036), a slew buffer that
  repair_design had put in the die's margin above lane 2, 43 um from the
  column's rows (DR-64). After the fallback it moved to its load's place
  and was legalized 0.9 um from it.
- The lane's mend, run again, moves its 9_final files to the mend's names
  and so removed the routed ECO stage's outputs of the earlier build;
  make still held their dates and stopped at the extraction's hash.
  Commit bea16b2 removes that stage's hash with them.

The top's repair: 18,475 twin swaps, 106 sequential twins and 878
decompositions, global route setup -19.7 ps and hold -1.8 ps at FF after
the hook. On this tree the sample clock's branch read 53.9 ps after the
clock's mean at SS under the scaled rules, over the hook's 30 ps, so the
hook moved its gate (DR-59) and added 4 delay cells. The first detailed
route was killed by the kernel at 33 GB, with a sign-off run of the top
and a scan check beside it, and was started again alone.

The second route ended with 0 markers, and the mend and the keep stage
passed. The routed ECO stage (``flow/kit_hold.tcl``) then stopped
(DPL-0033): its legalization locked every cell that kept its name, so
``u_tracker/_05078_``, upsized by the setup repair, overlapped its
neighbour. The stage now leaves resized cells free (commit 6dced6c,
DR-65); R89 ran it.

R89: the top's kit-update ECO finished and signed off
-----------------------------------------------------

``make eco`` alone at commit 5e83d52 (flow of 6dced6c). The changed
``flow/kit_hold.tcl`` made both levels' routed ECO stages run again:

- The lane's found nothing to mend (setup +12.3 ps at SS, hold +2.1 ps at
  FF by its own extraction, 0 ECO cells, 0 router markers); its database,
  DEF, netlist, SPEF and views are unchanged, and its GDS was streamed
  again (the GDS rule compares dates).
- The top's read setup -15.5 ps at SS (9 endpoints in ``u_tracker``) and
  hold +6.9 ps at FF by its own extraction. The repair resized 6 cells
  (5 up, 1 threshold swap) and swapped the pins of 1; the legalization
  moved 5 cells, at most 0.1 um; detailed route ended with 0 markers.
  Its report after the stage: setup +4.2 ps at SS, hold +6.9 ps at FF,
  4,455.4 um2 of cells, 83.0% utilization.

``signoff run --record``:

- The lane ECO (on its newly streamed GDS): SIGNOFF PASS, 29 passed, the
  figures of its R88 run (setup +13.0 ps, hold +2.8 ps, 40.230 mW).
- The top ECO's first run failed ``levels`` alone (30 passed): it was
  started before the lane ECO's run above ended and so read the earlier
  lane ECO report, whose run had judged the GDS before it was streamed
  again. Its power, 24.0 mW, lacked the lanes' share for the same reason.
- The top ECO again (R89b): SIGNOFF PASS, 31 passed. Setup +4.2 ps at
  SS, hold +6.9 ps at FF, port registers' skew 35.7 ps at SS, 22.9 at TT
  and 21.0 at FF (at most 50), static IR drop 2.218% VDD and 2.199% VSS,
  43,643 placed cells, 4,455.4 um2 of cells, 184.9 mW with the lanes,
  coverage 99.96% of lines and 99.95% of branches, mutants 29 of 30 and
  18 of 20, ``equiv`` 163 of 163 outputs and 2,634 of 2,634 registers
  proved equal to the synthesized netlist.

Own checks on R82 with R89: ``make check-flat-eco`` (func +5.3 ps and
+4.3 ps, shift +546.5 ps and +4.3 ps), ``check-ir-eco`` (sums 2.687% and
2.618%) and ``check-kit-eco`` (no banned instance in either level, block
instances, outlines and pins as the signed-off databases) pass.
``check-targets-eco`` fails as listed: the lane's utilization is 57.4%
against 52% to 56% (DR-44); SLVT 7.6% in the lane, 5.6% in the top, 7.3%
in all.

R90: release runs and hand-off
------------------------------

``signoff run --release`` at each configuration, each with its own
``--out``, after R87, R89 and R89b had written ``runs/signoff.csv``:
SIGNOFF PASS at all four, the lane 29 passed, the lane ECO 30, the top
31 and the top ECO 32, with the ``record`` check passing at each (17, 17,
18 and 18 figures). The top and the top ECO ran side by side (at most
about 16 GB each).

``make handoff handoff-record`` at commit f766edf: 52 files in
``runs/handoff_manifest.txt``. The top's views were written for each
corner in a session of its own (``flow/top_views.tcl``). Against the
manifest of commit 539cd86 (RTL af42225): the lanes' databases, DEF, netlists, LEF and
Liberty, frozen and ECO, are identical; the lanes' GDS and the lane ECO's
SPEF keep their sizes and differ in checksum (streamed and extracted
again; the earlier files were not kept, so no byte comparison was made); the top's database, DEF, GDS, netlist, SPEF
and Liberty differ, frozen and ECO (a new layout), and its LEF and SDC
files are identical.

``runs/peq_top.png`` is drawn again from R86 (``make images``).

CI
--

``.ci/run`` on a clean clone of commit 9fa167b with an empty HOME: 6
passed, 0 failed.
The same on a clean clone of commit a37d05d (the records of R89 and R90):
6 passed, 0 failed.
