R33 to R38: the lane of R32 and the top of R34 judged by whole runs
=====================================================================

Both levels on the flow of commit b52dcb9 (the last slew pass at global
route, the top's rail stacks with their lower cuts on the tracks), RTL of
the freeze (8f4964b), sign-off 1.6d.

R33 and R35: ``signoff run signoff/peq_lane.toml``, whole, on R32
-----------------------------------------------------------------

R33: six jobs, ``--record``, default folder. Verdict SIGNOFF FAIL, 23
passed: electrical passed, and its row in ``tb/pending`` (written for
R27's 14 slew pins) was then stale, which the run fails. The row was
removed, the others were given R32's figures, and R35 ran the same
configuration again with four jobs (the top's detailed route had the
other cores): SIGNOFF OPEN, 24 passed; open routing, ir, slack.

===========  =====================================================
check        result (R35; R33 read the same figures)
===========  =====================================================
slack        open: setup -11.5 ps at SS in func, the same input as
             R29 (``trk_matrix[43]`` to ``u_unitary/_36110_/D``):
             its port buffer ``input110`` is an HB3xp67 delay cell
             driving the whole 15 fF wire to the flip-flop (164 ps,
             0.29 ns slew at D); hold +5.4 ps. Flat timing of the
             whole design, where the real driver stands in for the
             input delay, passes (below).
electrical   pass: no pin over the slew limit (R29: 14)
routing      open: 4 M1 spacing markers and 1 V3 cut-spacing marker,
             all in the row at y 56.43 um at A2O1A1Ixp33 cells in R0
             (``u_fir/_25924_``, ``u_fir/_34581_``); the router
             reported only the V3 marker. Its own ``check_drc`` on
             the flow's ``8_route.odb`` (window 60 to 66 um by 54 to
             59 um, one thread) finds the two M1 markers there as
             well, so they are the router's pin-access shapes and
             not a sign-off artefact. R27 had 6 in the same row at
             other cells of the same type.
ir           open: 0.81% on VDD, 0.71% on VSS against 0.5%, worst
             at ``clkbuf_macro_1644`` beside the register files (as
             R29)
lvs, drc,    pass
equiv, rtl,
crossings,
gatesim,
bench,
coverage,
mutants,
power,
parasitics
===========  =====================================================

Power 37.9 mW; 12,562 timed endpoints. The run took 30 min with six jobs
and 50 min with four beside the top's router.

R34: ``make final-top`` on the lane's R32 views
-----------------------------------------------

The top from its floorplan (the lane's views had changed), on the flow of
b52dcb9: the M8/M9 mesh fed from the bumps, the rails' via stacks to M7
with ``-ongrid`` for V2 to V5 and a 78 nm cut pitch for V6, the link's
registers named after their signals.

=====================  ==================================================
stage                  figures
=====================  ==================================================
placement              setup +6.6 ps at SS, 36,685 cells, 81.5%
clock tree             setup +11.7 ps, hold +8.5 ps at FF; insertion
                       485.6 ps at SS, spread 43.3 ps; 345 clock and
                       887 hold buffers
global route           two repair rounds: setup +10.1 ps, hold +10.0 ps
                       at FF and +18.5 ps at SS; 38,140 cells, SLVT 2.1%
detailed route         14 threads: 14,524 markers after the first pass,
                       then 3,736, 3,649, 285, 42, 25, 21, 17, 17, 6,
                       6, and 2 in passes 12 to 16; peak memory 33.5 GB
                       (R28: killed at 49 GB); setup +12.5 ps, hold
                       +10.0 ps at FF in the route stage's estimate
finish (extracted)     setup +12.9 ps at SS, hold +1.5 ps at FF; 3 slew
                       pins over 0.32 ns at SS (tracker matrix, worst
                       0.340 ns)
=====================  ==================================================

The two markers left: M2 spacing between the input FIFO's gated clock of
word 1 and its own clock net at (157.82, 107.51), and M3 spacing between
VSS and ``net1616`` at (238.72, 105.00), beside a rail stack. Keeping
V2 to V5 on the tracks removed R28's 59 M3 shorts at the stacks: after
the fifth pass R34 had 17 M3 shorts and 15 M3 spacing markers left
against R28's 71, and they cleared in the following passes.

``--only`` runs on R34 before the whole run
-------------------------------------------

To find stale rows before the long run, the checks that carry a row were
run in a folder of their own (``--only
lvs,electrical,slack,crossings,routing,ir,equiv,rtl,levels,goals``, seven
jobs), and ``drc`` in another. Figures:

===========  =====================================================
check        result on R34
===========  =====================================================
crossings    open: the synchroniser entry named the Gray pointers
             as ``u_link.u_input_fifo.read_gray`` and so on, which
             matches no register; synthesis names them
             ``read_gray[3]_reg``. With ``[*]_reg`` in the four names
             (``signoff/peq_top.toml``) an ``--only crossings`` run
             passed all 8 items, the qualified entries of both FIFOs
             included. Row removed.
lvs          pass (8 items): the via cells named after the level
             removed R26's finding. Row removed.
slack        pass, 36 items: setup +14.1 ps, hold +6.0 ps, both
             modes, on the lanes' views
ir           VDD 2.48% (17.4 mV), pass; VSS 2.65% (18.6 mV) against
             2.5%, open; both worst at the tap register file
             ``u_tap_engine/u_tap_ram.u_ram`` in the column. R26, fed
             at the die's edges, read 4.10% and 4.23%.
electrical   open: 3 pins over the slew limit at SS (R22: 10)
routing      open: 1 M3 spacing marker (VSS and ``net1616``)
equiv, rtl   open: the lanes' 16 ``scan_in`` pins (``tool:`` row
             for equiv); rtl leaves 250 of 2,529 registers'
             next states undecided
levels       open: the lane's whole run R35 is OPEN
goals        open, ``tool:`` row (``die_aspect`` names ``width_um``)
===========  =====================================================

R36: ``signoff run signoff/peq_top.toml``, whole, on R34
--------------------------------------------------------

Eight jobs, ``--record``, default folder, with the rows corrected after
the ``--only`` runs (crossings and lvs removed). Verdict SIGNOFF OPEN, 22
passed; open equiv and goals (``tool:`` rows), rtl, routing, ir, drc,
electrical, levels. Each open check failed exactly as in the ``--only``
runs above: setup +14.1 ps, hold +6.0 ps; 174.4 mW with the lanes'
power; 12,294 timed endpoints. ``drc`` ran the deck on 133 of the die's
665 windows and found the same V4 and M5 markers as the ``--only drc``
run. The run took 71 min beside the ``--only drc`` run and a CI dry run.
The ``drc`` row of ``tb/pending`` still had R22's text when the run
read it; its figures were updated from the ``--only drc`` run.

The V4 markers come with the fix of R31: ``-ongrid {M3 M4 M5 M6}`` put
all the stacks' intermediate cuts on the tracks, and the V4 cuts, on the
48 nm M4/M5 track pitch, stand 24 nm apart where the deck asks 33 nm
(``VIA45_1_7_78_78_M3_M4_M5_M6``). V2 and V3 need the M3 tracks (R28's
shorts); V4 and V5 need the 78 nm pitch. Next: ``-ongrid`` for M3 alone,
or the stack split at M5, tried at the power grid stage and read with
``check_drc`` on a window before routing.

R37: the V4 spacing, power grid stage only
------------------------------------------

The top's power grid stage run again on R34's floorplan with two forms of
the rails' stack to M7 (scripts outside make, two threads each), and the
cut spacing inside each generated via measured from the database (the
smallest gap between two cuts of one layer in one via):

==========================  =======  =======  =======  =======  =======
``-ongrid`` of the M2-M7    V2       V3       V4       V5       V6
connection
==========================  =======  =======  =======  =======  =======
``{M3 M4 M5 M6}`` (R34)     54 nm    54 nm    24 nm    34 nm    46 nm
``{M3 M4 M6}``              54 nm    54 nm    54 nm    34 nm    46 nm
``{M3}``                    54 nm    54 nm    54 nm    34 nm    46 nm
==========================  =======  =======  =======  =======  =======

Both forms give V4 the 78 nm cut pitch (54 nm gaps) and leave the others
as in R34; V5's 34 nm is in the register files' grid vias, which R36's
deck passed. Not routed: ``{M3 M4 M6}`` keeps the M4 and M6 shapes on
their tracks as well as M3's, so it is the form to route next.

R38: the router on a routed lane in a fresh session (trial outside make)
------------------------------------------------------------------------

``detailed_route`` (12 threads, three passes) on R32's ``8_route.odb``
with no change, to see why the routed ECO's trial R30 reported 562,484
markers. Pin access and track assignment ran again, but the passes
started from the stored wires: 107 markers after the first pass
(a route from scratch: 11,523), and 107 after the second and third. So
the router does not throw away a routed database that it reads; R30's
count came from that trial's own steps (a full global route before the
repairs, which gave every net new guides, or the new cells' nets), which
were not separated. The 107 markers against R32's 1 also show that
rerouting in a new session is not free of cost.

Own checks on R32 and R34
-------------------------

========================  ==============================================
check                     result
========================  ==============================================
``make check-flat``       pass, all four runs: func SS setup +9.3 ps
                          (``u_lane3/u_unitary/_36510_`` to
                          ``scan_out[13]``), func FF hold +2.6 ps
                          (``u_lane3/u_fir/_38921_`` to
                          ``u_lane3/_0957_/SI``), shift SS setup
                          +706.6 ps, shift FF hold +2.6 ps; no
                          unannotated net, no unconstrained endpoint.
                          The lane's own -11.5 ps at ``trk_matrix[43]``
                          is against the lane's 0.7 ns input budget; in
                          the whole design the tracker's register drives
                          that input and the path passes.
``make check-ir``         fail: 3.29% on VDD (lane 0.81, top 2.48) and
                          3.36% on VSS (0.71, 2.65) against 3% per rail
                          (R29 and R26: 4.90% and 4.94%)
``make check-targets``    pass: lane utilization 53.7%, die aspect 1.882,
                          no plain channel (every gap between lanes holds
                          cells or a macro: the column 12.0 um, the band
                          40.5 um), SLVT 3.6% lane, 2.1% top, 3.4% in
                          all; xp33 gates 149,721 and SLVT flip-flops 320
                          in all (for the kit update)
``make check-scan-lane``  pass: 4 lane chains (759, 759, 759, 758 flops)
                          on R32's placed database
``make check-scan-top``   pass: 17 top chains on R34's and R32's placed
                          databases
========================  ==============================================

Thread counts
-------------

The router's result depends on its thread count. R32's detailed route
ran with ``ROUTE_THREADS=12`` set by hand, R34's with the stage's 14.
The Makefile now passes these counts per level (12 for the lane, 14 for
the top), so that make from a clean checkout routes both levels with the
counts of the databases judged here. The change touches
``flow/detail_route.tcl``'s comment, so the next make reruns both routes;
that a rerun gives the same databases was not tested.
