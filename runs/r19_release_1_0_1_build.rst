R67 to R70: the top ECO's port skew, and release 1.0.1 built from an empty folder
=================================================================================

R65 (``runs/r18_release_1_0_1.rst``) left the top's kit-update ECO at
SIGNOFF FAIL on the port registers' skew at SS (53.0 ps against 50 ps).
R67 and R68 are trials of the fix in folder R, the build folder of R65,
whose lane, frozen top and lane ECO stay in place; make reran only the top
ECO's stages, since only the top's kit-repair hook changed
(``flow/hooks/top.kit_repair.tcl``, which only the top ECO's repair hash
lists). R69 is the release build in folder T, a fresh clone with its own
empty build folder; R70 the release runs and the hand-off. Checksums are
SHA-256, first 16 hex digits. Thread counts are the pinned ones (detailed
route 12 threads at the lane and 14 at the top; kit-update route 12 and
14; other stages 6).

R67: the clock nets' guides kept (commit c71323e, folder R)
-----------------------------------------------------------

R65's top ECO lost its margin on one leaf net: the repair's global route
of every net gave ``clknet_leaf_5_u_input_stage.sample_clk`` a guide of
168,150 database units against the routed database's 97,470 (read on
``kit_repair.odb`` and on the frozen ``9_final.odb``), with the same pins.
Of the 416 clock nets, 371 keep their pins, masters, places and
orientations through the repair. Commit c71323e gives each of those its
routed database's guides back at the end of the top's repair
(``flow/hooks/top.kit_repair.tcl``, CLOCK GUIDES); its wire is still
destroyed and routed again, since a kept wire left pins without an access
point before (DRT-1231, R50 and R53).

``make eco-top`` in folder R (03:04 to 03:37; the detailed route alone on
the machine for its first 8 minutes, then beside folder T's lane):

======================================  ==============================
repair at global route                  as R65: setup +5.1 ps at SS and
                                        hold +5.0 ps at FF (round 1.2);
                                        381 stack crossings to 0, 345
                                        cells moved
clock nets                              371 with the routed guides,
                                        45 with new ones
after the hook (estimate)               setup -3.2 ps at SS, hold
                                        +5.0 ps at FF and +21.5 ps at SS
route (14 threads)                      25 min 28 s, peak 20.5 GB;
                                        13,028 markers after the first
                                        iteration, 0 after the 14th; no
                                        short, no mend
final (flow's report)                   setup +10.7 ps at SS, hold
                                        +1.9 ps at FF; 39,247 cells,
                                        4,036.4 um2, 82.4%
======================================  ==============================

``signoff run signoff/peq_top_eco.toml --only clocks`` (its own ``--out``;
no sign-off): FAIL, 15 of 16 items. The port registers' skew read
50.26 ps at SS (``_7129_`` at 0.5222 ns against a mean of 0.4719 ns, 1 of
337 registers over), 47.4 ps at TT and 44.7 ps at FF. The leaf net now
loads 16.7 fF (frozen top 15.4 fF, R65 22.9 fF), and ``_7129_``'s clock
arrives at 489.7 ps at SS in a session that loaded the database with its
SPEF (frozen top 470.2 ps, R65 498.3 ps).

What remains is the scaled rules acting on the tree. The mean that the
limit counts from is that of all 2,193 registers of ``clk`` (sign-off's
``timing/func/SS/sta.tsv``: 0.47194 ns); the 14 port registers more than
45 ps after it all stand behind the sample clock's gate
(``u_input_stage.u_sample_gate.u_icg``), whose branch of 216 registers the
frozen tree runs through five balancing buffers (``delaybuf_11_clk`` to
``delaybuf_15_clk``). In an OpenSTA session on R67's routed database and
SPEF, taking the gate's clock from the input of the last balancing buffer
moved ``_7129_``'s clock 29.7 ps earlier at SS and 18.0 ps at FF, left setup
at +10.7 ps, and took the worst hold at SS from +23.4 ps to +3.3 ps, on the
scan path ``_6961_/QN`` to ``u_tracker/u_matrix/_14412_/SI`` out of the
branch (the edited nets' parasitics in that session are not extracted).

R68: the sample clock's branch one buffer earlier (commit 74498de, folder R)
----------------------------------------------------------------------------

The hook takes the gate's clock from the input of its last balancing
buffer (that buffer keeps its other load, the branch of the output stage's
second symbol gate), and gives a delay cell to each endpoint that the
branch reaches with under 15 ps of hold at either corner and 100 ps of
setup to spare. Two runs stopped before R68 and left no outputs: at commit
de8ae76 the repair after the edit stopped with EST-0104 (the estimator
records the nets of an edit made outside the resizer while it watches the
database), and at commit f060149 the hook's name ``start`` replaced the
repair script's lap clock, which stopped the session after its last note.
Commit 74498de makes the edit between a hold repair and the next estimate,
and keeps the hook's names clear of the script's.

``make eco-top`` in folder R (04:26 to 05:34; its route was started at
04:34 beside folder T's top detailed route, stopped by hand at 04:40 for
the memory, started again at 04:41 and held until folder T's route ended
at 04:57, then run beside folder T's lane ECO route):

======================================  ==============================
repair at global route                  as R67
sample clock's gate                     clock from ``delaynet_14_clk``;
                                        216 registers behind it; delay
                                        cells on ``_6916_/SI`` and
                                        ``_6972_/SI`` (estimated hold
                                        12.4 ps and 13.6 ps)
after the hook (estimate)               setup -3.4 ps at SS, hold
                                        +3.7 ps at FF and +15.0 ps at SS
clock nets                              369 with the routed guides,
                                        47 with new ones
route (14 threads)                      48 min, peak 22.9 GB; 13,289
                                        markers after the first
                                        iteration, 0 after the 12th; no
                                        short, no mend
final (flow's report)                   setup +11.9 ps at SS, hold
                                        +1.7 ps at FF and +3.0 ps at SS;
                                        39,249 cells, 4,036.6 um2, 82.4%
======================================  ==============================

``signoff run signoff/peq_top_eco.toml --only clocks,slack`` (its own
``--out``; no sign-off): PASS at both. Port registers' skew 39.7 ps at SS
(``_7377_``), 33.9 ps at TT (``_7129_``) and 34.2 ps at FF (``_7041_``),
0 of 337 over. Setup +11.9 ps at SS (``_6913_/QN`` to
``u_tracker/_12264_/D``); hold +1.7 ps at FF, +4.9 ps at TT and +3.0 ps at
SS, in both modes on the scan path ``_6961_/QN`` to
``u_tracker/u_matrix/_14412_/SI`` out of the moved branch. The estimate
that chose the delay cells read that path above 15 ps, so it got none.

R69: release 1.0.1's build from an empty folder (folder T)
-----------------------------------------------------------

Folder T is a fresh clone of commit c71323e whose ``build`` link names a
new, empty folder; ``make signoff`` started there at 03:19 and ran
sequentially. Before the make reached the top ECO, the clone's checkout
was moved twice: to f060149 at 04:16, while the make was placing the
frozen top, and to 74498de at 04:26. The three commits differ only in
``flow/hooks/top.kit_repair.tcl``, the hook of the top ECO's repair, which
no other stage's hash lists (``KIT_SETTINGS`` in the Makefile), and the
make read that file only when it reached the top ECO's repair at 05:32.
The design and flow of the build are those of 74498de. The top's detailed
route of folder T ran beside folder R's R68 route for 6 minutes (until
04:40) and then alone; folder T's lane ECO route ran beside R68's route.

Every stage's netlist, DEF and database of folder T equals folder R's
(R65 for the lane, the frozen top and the lane ECO; R68 for the top ECO),
and their SPEF files differ only in the ``*DATE`` line:

======================  ==================  ===============================
file                    folder T            folder R
======================  ==================  ===============================
lane, every stage       as R65              the same
top ``1_synth.v`` to    as R65 and R66      the same (R65)
``9_final.odb``         (``9_final.odb``
                        a2f70b9bd000caff)
lane ECO ``9_final``    ``.odb``            the same (R65)
                        3507d050671c6dd9,
                        netlist
                        6377b210c4a92692
top ECO                 ``kit_repair.odb``  the same (R68)
                        b773071f8240761e
top ECO ``9_final``     ``.odb``            the same (R68)
                        bbede1af2d35c799,
                        ``.def``
                        a713789ca92b8095,
                        netlist
                        7f6aef1dde0e327e
======================  ==================  ===============================

The top ECO's route in folder T (alone on the machine) took 28 min 31 s,
peak 23.0 GB, with the same marker counts at each iteration as R68's. The
top's picture (``runs/peq_top.png``, ``make images``) drawn from folder T
is byte for byte R65's.

Sign-off, ``signoff run`` with ``--record`` from ``make signoff``:

==============  ===============  ===============  ===========================
configuration   verdict          setup SS, hold   other figures
                                 FF
==============  ===============  ===============  ===========================
peq_lane        PASS, 28 passed  +29.5, +7.2 ps   as R48 and R65
peq_lane_eco    PASS, 29 passed  +9.0, +5.5 ps    as R53 and R65
peq_top         PASS, 30 passed  +31.0, +6.2 ps   as R65: port registers'
                                                  skew 40.8 ps at SS, 39.5
                                                  at TT, 37.9 at FF; IR
                                                  2.18%
peq_top_eco     PASS, 31 passed  +11.9, +1.7 ps   port registers' skew
                                                  39.7 ps at SS, 33.9 at TT,
                                                  34.2 at FF; clock slew
                                                  56.5 ps at TT (limit 60);
                                                  IR 2.24%; 39,249 cells,
                                                  4,036.6 um2, 82.4%;
                                                  187.9 mW
==============  ===============  ===============  ===========================

All four read 0 router markers and 0 DRC violations on the drawn windows
(36 of the lane's 136, 133 of the top's 665). The top ECO's worst hold is
the scan path ``_6961_/QN`` to ``u_tracker/u_matrix/_14412_/SI`` out of
the moved branch, at FF (+1.7 ps), TT (+4.9 ps) and SS (+3.0 ps), in both
modes (DR-54).

The own checks that ``make signoff`` runs after the four sign-offs:
``check-flat`` (func setup +31.0 ps at SS, hold +4.9 ps at FF; shift
+675.0 ps and +4.9 ps), ``check-ir`` (sums 2.65% on VDD, 2.59% on VSS),
``check-targets``, ``check-scan-lane``, ``check-scan-top``,
``check-kit-update``, ``check-kit-views``, ``check-flat-eco`` (func
+10.1 ps and +1.1 ps, shift +624.8 ps and +1.1 ps; the hold on
``_6961_/QN`` to ``u_tracker/u_matrix/_14412_/SI``), ``check-ir-eco``
(2.71%, 2.63%) and ``check-kit-eco`` pass; ``check-targets-eco`` fails as
listed (lane utilization 58.2% after the ECO). The last line:
``signoff: 14 passed, 1 failed``, after 4 h 27 min (03:19 to 07:47), the
largest process peaking at 32.1 GB. ``runs/signoff.csv`` holds the
figures that these runs' ``--record`` wrote: at the lanes and the frozen
top the same as R65's, at the top ECO those of R69.

R70: release runs and hand-off
------------------------------

``signoff run signoff/CONFIG.toml --release`` in folder T's checkout, each
with its own ``--out``, started as soon as ``make signoff`` had passed the
configuration's ``--record`` run, and run beside the make's later runs
(``-j 6`` at the lanes and the frozen top, ``-j 8`` at the top ECO):

==============  ===============  ==============  ===========================
configuration   verdict          wall clock      ``record`` check
==============  ===============  ==============  ===========================
peq_lane        PASS, 29 passed  16 min 30 s     17 of 17 items
peq_lane_eco    PASS, 30 passed  17 min 13 s     17 of 17 items
peq_top         PASS, 31 passed  32 min 25 s     18 of 18 items
peq_top_eco     PASS, 32 passed  24 min 10 s     18 of 18 items
==============  ===============  ==============  ===========================

Hand-off: ``make handoff handoff-record`` after the release runs
wrote ``runs/handoff_manifest.txt`` (52 files, commit 74498de). Against
release 1.0's record: the lane's files, frozen and ECO, and the kit
update's files are identical but for the lane's GDS and SPEF, which
differ in their date fields; the frozen top's netlist, LEF and SDC files
are identical, and its database, DEF, GDS, SPEF and Liberty differ by the
keep-out's moved cells; the top ECO's LEF and SDC files are identical and
its netlist, database, DEF, GDS, SPEF and Liberty differ.
