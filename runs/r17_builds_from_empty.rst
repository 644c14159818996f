R59 to R64: builds from an empty folder, the mirroring, the supply stacks
=========================================================================

Release 1.0 had never been built from an empty build folder. A build of
its commit from an empty folder ended with a top different from R52's and a
top ECO that failed sign-off on one M3 short to VDD (38,244 cells against
R52's 38,219; the short at 217.809, 78.300 um on
``u_tracker/u_coefficients.u_table_2psi/_0369_``). These runs find where
the builds part, make the flow repeat, and keep the top's cells out of the
supply via stacks that its last router markers have always stood at.

Every build here ran by make in a build folder that started empty, at the
pinned thread counts. Folder A is the working checkout's build folder;
folders B and C belong to fresh clones of the commit named, each with its
own empty build folder, into which the lane's folder of A was copied with
its dates (the top reads only the lane's LEF, its three Liberty views and,
for the top's GDS, the lane's GDS). Checksums are SHA-256, first 16 hex
digits.

R59: the lane from an empty folder
----------------------------------

``make final-lane abstract-lane`` and ``make eco-lane eco-abstract-lane``
in folder A, from synthesis (commits d86cd5d and dc46990; no lane stage's
input differs between them). Every lane figure equals R48's and R53's, and
the files of the hand-off are identical to release 1.0's
(``runs/handoff_manifest.txt`` of d86cd5d):

======================  =======================  ==============================
file                    frozen lane              lane ECO
======================  =======================  ==============================
database, DEF, netlist  identical                identical
LEF, Liberty SS/TT/FF   identical                identical
GDS                     same size; differs in    same size; differs in
                        the date fields          the date fields
SPEF                    differs in its date      differs in its date line
                        line (one byte longer)
======================  =======================  ==============================

Two GDS files streamed from the same database differ in 844 bytes, all of
them in the date fields of the library's and the structures' headers.

R60: the top from an empty folder, release 1.0's flow
-----------------------------------------------------

``make grt-top`` in folder A on R59's lane, commit dc46990, whose top
stages up to the global route are release 1.0's (the new hooks act from
the detailed route on). The stage figures are those of the build from an
empty folder that release 1.0 was judged by, not R52's:

=====================  ==================  ==================  ==================
stage                  R51, R52 (records)  R60 (folder A)      R61 (folder B)
=====================  ==================  ==================  ==================
global placement       --                  34,896 cells,       the same database
                                           -1,101.6 ps
placement              --                  36,468 cells,       the same database
                                           +10.4 ps
tree: spread SS, FF    39.2, 28.9 ps       39.2, 28.9 ps       39.2, 28.9 ps
tree: mirrored cells   --                  16,911              16,910
global route round 1   --                  +17.7 ps, +8.5 ps   +18.4 ps, +10.1 ps
global route round 2   +20.0, +10.1 ps,    +20.1, +10.1 ps,    +20.0, +10.1 ps,
(setup SS, hold FF,    +10.6 ps            +10.0 ps            +10.6 ps
hold SS)
global route cells,    (final) 38,219,     38,244,             38,219,
cell area              3,694.9 um2         3,697.4 um2         3,694.9 um2
=====================  ==================  ==================  ==================

R61: a second top from an empty folder; the mirroring
-----------------------------------------------------

The same commit in folder B (a fresh clone with an empty build folder and
R59's lane folder copied in), run after folder A had written its tree:
synthesis, floorplan, power grid, global and detailed placement came out
byte for byte as A's, and the tree stage's database did not
(``1cee9c8f68441581`` in A, ``c366946ad3e3b43c`` in B). The two tree
databases hold the same netlist and the same cell places; their DEF files
differ in one line, the orientation of ``u_tracker/_11316_`` (S in A, FS in
B). The tree stage's last step, ``optimize_mirroring`` after the
legalization in the same session, flipped 16,911 cells in A and 16,910 in
B, from the same HPWL of 247,948.6 um. From there the global routes part:
B's repeats R51's and R52's figures, A's the build that release 1.0 was
judged by.

The step was run again outside make:

- the tree stage of A's placement once more, in a session of its own up to
  the mirroring (written before and after it): 16,911 flipped, as in A;
- ``optimize_mirroring`` alone in new sessions that read the database
  written just before it: 16,910 in each of nine runs (three at six
  threads, three at one thread, three with address randomization off,
  ``setarch -R``), all nine with the same orientations;
- ``optimize_mirroring`` alone on A's placement database in eight new
  sessions: 2,311 flipped each time, the same cells.

So the mirroring's result depends on the state of the session that ran the
legalization before it, and not only on the database. Release 1.0's top
(R52) and the build it was judged by took the two outcomes.

Fix: the placement and tree stages write their database after the
legalization and mirror in a session of their own that reads it
(``flow/place_mirror.tcl``, ``flow/cts_mirror.tcl``; commit 3f5c60a). For
the lane, both split stages give databases byte for byte as before
(``af5139d382cc90dd`` and ``db4338f49f3b66e1``, also in folders B and C),
so every later lane stage and every lane file of the hand-off stays as it
was. At the top, the split placement stage flips one cell more than
before (15,964 against 15,963), and the tree stage's database is then the
one B had (``c366946ad3e3b43c``): the R51 and R52 line.

The global placement stage also read the synchronizers' paths that
synthesis writes (``build/LEVEL/synchronizers.txt``) without listing the
file in its hash; it is now an output of synthesis and an input of the
global placement in the Makefile.

R62: the supply stacks
----------------------

The shorts that were among the top's last router markers (R49: two, which
its later passes removed; R51:
``u_tracker/u_matrix/g_sum[2].u_table_sum/_0626_``; R52:
``g_sum[1].u_table_sum/_0453_`` at 126.117, 89.100 um; the top ECO of the
build that release 1.0 was judged by: ``u_table_2psi/_0369_`` at 217.809,
78.300 um) all stood on M3 at a rail-to-M7 via stack. In R52's case both
pins that the net joined across the rail lay within the stack's columns.

The top's stacks, read from the power grid's vias (``flow/stacks.tcl``):
9,828 stacks, each with an M3 landing 0.472 um wide, the union of its V2
and V3 vias; with the M3 spacing and half the M3 width on each side
(27 nm) a landing closes 0.526 um of M3 columns at its rail. The two
straps of a pair take 1.09 um of every 5.4 um, so a keep-out of the
columns themselves would take a fifth of the band's and the column's rows,
which stand at 81.8% utilization. The keep-out is therefore drawn where a
net needs the columns: a net with a pin within a landing's columns in the
row below its rail and another in the row above. There, a placement
blockage over the columns, one row either side of the rail, lasts for one
legalization with every other cell locked, in up to three rounds; then the
moved cells' nets are routed again globally (incremental) and the
blockages are removed, so that the fill sees none.

- Frozen top: a hook before the detailed route
  (``flow/hooks/top.detail_route.tcl``).
- Kit-update ECO: a hook after the repair at global route
  (``flow/hooks/top.kit_repair.tcl``), before the route of every net. The
  route then mends a short to a stack, if one is left, in its own session:
  the cells beside the stack move out of its columns, the nets on them and
  the shorted net are routed again, and the stage stops if the mend leaves
  more markers than the route (``flow/kit_eco.tcl``).
- The frozen top's routed ECO keeps its mend of R52, now from the same
  procedures; its blockage, too, lasts for the legalization only.

Trial on folder A's global route (R60's database, outside make, four
threads): 1,266 stack crossings by 1,245 nets; 3,793 cells moved in the
first round (largest displacement 7.2 um), 4,179 after the second and
4,198 after the third, with 4 crossings left; 91 seconds. Its detailed
route was stopped after its second iteration (15,199 and 3,626 markers,
against R34's 14,524 after the first) to free the memory for the route
below. On the lane's global route the same procedure found landings of
0.100 um and 238 crossings; it does not run there.

R63: folder C's top, routed with the keep-out
---------------------------------------------

``make final-top`` in folder C (commit 3f5c60a) on its global route (the
same database as B's). The hook found 1,267 crossings and moved 4,213
cells in three rounds, leaving 3. The detailed route (14 threads, about
90 minutes while other runs shared the machine) went 15,066, 3,626, 2,971,
193, 59, 16 to 2 markers and ended with 1: a short on M3 between
``u_tracker/u_matrix/g_sum[0].u_table_sum/_0240_`` and VDD at 126.036,
97.723 um, in the same strap's stack column as R52's (125.952 to
126.496 um). Flow figures of the route: setup +42.0 ps at SS, hold +8.2 ps
at FF (estimated); extracted before the routed ECO, +34.9 ps and +5.2 ps.

The keep-out missed this net. Its pins across the rail at y 97.740 um are
``_1267_/C`` below (x 126.189 to 126.288 um, within the landing's columns,
125.962 to 126.488 um) and ``_1259_/Y`` above (125.919 to 126.072 um),
which reaches 43 nm out of the columns, so the rule, which asks for both
pins wholly within them, did not count the pair. Counted by overlap
instead, the same global route holds 2,173 crossings (1,267 by
containment); that rule was not run through a route.

The routed ECO stage's mend then moved 8 cells out of the stack's column
and routed 28 nets again (``flow/eco.tcl`` with ``flow/stacks.tcl``).
Its first session stopped on a pin without an access point (DRT-1231,
``u_tracker/u_matrix/_14461_/SE``, the pin that stopped R51's mend too),
listed the pin's net, and the second session was still routing when these
records were written. Its result, the final stage, the sign-off of this
top, its kit-update ECO (with the keep-out after the repair and the
route's mend) and the detailed route of folder B, to compare with C's,
have not been run.

R64: the keep-out counted by overlap, fenced outside every landing
------------------------------------------------------------------

Trial on folder C's global route (R61's database), outside make, four
threads, with the procedures of ``flow/stack_keepout.tcl`` as committed in
1172917 loaded by trial scripts that were not committed. The rule now
counts a pin whose extent overlaps a landing's columns; on R63's routed
database it finds 743 crossings, among them R63's short net at the rail of
97.740 um (``_1267_/C`` below, ``_1259_/Y`` above), which the containment
rule had not counted.

======================================  ============  ============  ==========
keep-out on C's global route            crossings     cells moved   seconds
                                        left
======================================  ============  ============  ==========
overlap rule, R62's moving (all cells   499, 105, 35  6,524         215
of a crossed landing's zones, landing   after rounds
anywhere), 2,178 crossings              1 to 3
overlap rule, one side of each          0 after one   1,804         23
crossing, landing outside every         round
landing's zones (committed)
======================================  ============  ============  ==========

The committed keep-out's cells moved 2,305 um in all and 15.1 um at most.
Timing after a full global route in a new session (setup at SS, setup TNS,
hold at FF, hold at SS; the global route stage's own report on the same
database, with its incremental repairs, gives +20.0 ps and +10.1 ps):

=============================================  =======  ========  =======  =======
database                                       setup    TNS       hold FF  hold SS
=============================================  =======  ========  =======  =======
C's global route, no keep-out                  +9.7 ps  0         +0.4 ps  +16.8 ps
committed keep-out                             +6.5 ps  0         +2.2 ps  +15.8 ps
R62's moving by the overlap rule, 3 rounds     -7.7 ps  -22.8 ps  +3.2 ps  +7.6 ps
=============================================  =======  ========  =======  =======

Runs of this keep-out through make (folder C's detailed route with the
hook, folder B's top for comparison) and the second session of R63's mend
were under way when the machine they ran on was shut down; their results
were lost with its build folders and are not recorded. Builds from R65 on
start from empty folders again.

R60 to R63 judged
-----------------

- The lane repeats from an empty folder to the byte, at both levels.
- The top's builds parted at the tree stage's mirroring. With the
  mirroring in a session of its own, two builds give the same databases
  through the global route; whether the detailed route and the routed ECO
  repeat at 14 threads is not yet shown for the top (the lane's do: R47
  and R48, R59).
- The stack keep-out as drawn (both pins wholly within a landing's
  columns) moves about 4,200 of the top's 38,219 cells and did not remove
  the short at the end of the route; the routed ECO's mend is still what
  removes it in the frozen flow. The kit-update ECO's route now has the
  same mend, not yet exercised.
