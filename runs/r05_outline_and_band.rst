R09 to R16: scan enable tree, the top's band, and the lane outline
==================================================================

Flow changes ahead of these runs (commit c6249cb): the flow no longer holds
``scan_en`` at 0, so placement repair builds its buffer tree and hold repair
covers the shift paths, and ``buffer_ports`` puts a buffer behind every
input, so that hold repair can delay the ``trk_matrix`` inputs. The scan
stitch now removes the tie and buffers that synthesis left behind each
``scan_out`` port.

R09: lane at 75.6 um, through a first detailed-route pass
---------------------------------------------------------

The lane's tree stage now closes hold (+9.0 ps at FF, -3.5 ps in R06) with
setup at +9.6 ps at SS. Global routing used M2 at 55% and M5 and M6 at 10%
and 3%, so M2 and M3 now give up more room (adjustments 0.65 and 0.5, from
0.5 and 0.3). M2 demand fell from 113,647 to 81,339 and M3 from 158,894 to
129,883, with no overflow. The first detailed-route pass (8 threads, 12.7
minutes) left 11,011 violations, 4,644 of them end-of-line keep-out on M2,
against 12,298 and 5,358 in R08. The run was stopped there, because the
utilization after global routing was 50.4%, below the 54 +- 2 points that
the requirements set for a routed partition.

R10: the top's band
-------------------

Global routes of the top on the new lane's tree-stage views, with no
congestion iteration (``-allow_congestion``), to find where it overflows:

=============================================  ==========  ==============
floorplan                                      overflow    on matrix nets
=============================================  ==========  ==============
band 24.3 um, lanes blocked M1 to M6           30,161      13,809 of 20,429 H
band 32.4 um, lanes blocked M1 to M6           15,101      12,704
band 32.4 um, lanes leave M6 to the top        4,402       1,993
=============================================  ==========  ==============

The overflow sat around the tracker at the centre of the band, where the
80-bit matrix to all four lanes, the projections, the tap broadcasts, the
east lanes' windows and the west lanes' symbols cross, and spilled into the
lanes' blocked area up to 9 um deep. With the full 50 congestion
iterations the first floorplan had not converged after 25 iterations of
about a minute each and was stopped. The lanes now route signals on M2 to
M5 only. Their M6 holds the supply straps, two of 0.288 um every 5.4 um,
and the abstract leaves the rest of M6 to the top: about 70 east-west
tracks in every 5.4 um of lane. The band is 32.4 um.

R11 to R13: lane at 71.28 um
----------------------------

The outline is now 166.752 x 71.280 um. Placed utilization is 52.3%, and
53.3% after the tree (R11).

The tree stage left hold misses of -27.5 ps at FF and -50.5 ps at SS on scan
paths from the window registers, which sit behind a clock gate and see the
clock about 80 ps before the FIR's flops (RSZ-0064). Global routing repairs
hold at both corners now and mends what repair leaves with delay cells;
after it, hold was +1.1 ps at FF and +17.3 ps at SS.

Setup after global routing was -39.3 ps, and -67.3 ps once repair could
resize the scan flip-flops (R12): a tap register's QN drives 22.5 fF
across the FIR at x1, then an inverter fans out to nine multipliers.
Repair reached +0.02 ps against its own estimates, but the nets it had
changed came back longer from the router. A second round of repair on the
new routes closed most of it (R13):

=====================  ============  ============
global route           one round     two rounds
=====================  ============  ============
setup WNS at SS        -67.3 ps      -4.4 ps
setup TNS at SS        -1,119 ps     --
hold WNS at FF         +1.1 ps       +10.0 ps
hold WNS at SS         +17.3 ps      +25.1 ps
overflow               0             0
=====================  ============  ============

M2 to M5 were used at 66%, 52%, 42% and 20%.

R14: the top on the lane's global-route views
---------------------------------------------

Views written from the lane's R13 database with global-route parasitics
stood in for its final ones, so that the top could go on while the lane
was routed. The top's tree stage met setup (+12.0 ps at SS) and hold
(+8.6 ps at FF, +28.6 ps at SS) with 957 hold buffers and a mean insertion
of 480.5 ps at SS, which includes the lanes' own 250 ps. The tree balances
the lanes' clock pins with the insertion delay of their views.

Global routing still overflowed around the tracker and under the
north-west lane's pin edge, mostly on M4 and M6: 5,630 times before any
congestion iteration at a placement density of 0.75, and 3,612 at 0.62.
With the 50 congestion iterations, the route at 0.62 reached no overflow
after 16 of them, about 1 to 2 minutes each (R15). Setup at SS was then
-235.9 ps, at the tracker's matrix registers, whose inputs had been routed
around the crowded centre of the band; after one round of repair it stood
at -196.8 ps, with hold at -143.9 ps at FF and -97.9 ps at SS. The run was
stopped there to give the lane's detailed route the machine. The top's
placement around the tracker and the matrix buses need another look
before its routing.

Not run in this series: the top's detailed route, its GDS and its
sign-off; flat timing across the hierarchy, which needs both final
netlists.

R16: the routed lane
--------------------

The lane of R13 went through the router (14 threads, 17 passes, 48
minutes, peak 19.9 GB) and the finish stage (fill of every flavour,
netlist, DEF, one extraction with the platform's rules, GDS). The router
left 21 markers, all on M4 and M5: 7 end-of-line and 7 metal spacing on
M5, 4 end-of-line keep-out on M5, 2 shorts on M5 and one spacing on M4.
Wire length is 253,694 um with 586,607 vias.

=====================  ==========================  ==========================
figure                 global route (estimated)    final (extracted SPEF)
=====================  ==========================  ==========================
setup WNS at SS        -4.4 ps                     +0.2 ps
setup TNS at SS        --                          0
hold WNS at FF         +10.0 ps                    +5.7 ps
hold WNS at SS         +25.1 ps                    +19.0 ps
cells                  63,467                      63,467 (195,072 fillers)
utilization            53.4%                       53.4%
SLVT                   2.6%                        2.8%
=====================  ==========================  ==========================

The first complete route of this database, with the same settings at 12
threads, ended with the same 21 markers; its report failed ahead of
write_db and the database was lost, so the stage now writes it first.
