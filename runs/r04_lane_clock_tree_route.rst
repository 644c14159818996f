R04: lane clock tree, global route and a first detailed route
=============================================================

The placed lane of R03 (RTL 897a560, ``TAPS`` 2) was taken through the new
clock tree and global route stages with SS and FF loaded as corners.

Clock tree (``flow/cts.tcl``, 5 min 12 s). The register files' clock pins
are held off the net while the tree is built and then joined to the leaf
beside the nearest flop, so that they are not clocked apart on a macro
tree. The tree has 398 LVT buffers. Mean insertion at the registers is
247.8 ps at SS and 141.1 ps at FF, and the register arrivals spread over
64.7 ps at SS. ``report_clock_skew`` reads 153 ps, because the clock gates
sit on a short branch and see the clock about 120 ps before the flops.

The first runs failed: CTS-0118 (with two corners loaded the builder took a
dummy load from the fast library, which has no layout cell; now
``-dont_use_dummy_load``), and then hold buffers on the input ports ate the
300 ps that the lane keeps of each crossing, leaving setup at -11.1 ps. A
setup pass after the hold pass closed it.

Global route (``flow/global_route.tcl``, 8 min 31 s). Layers M2 to M6 for
signals, adjustments M2 0.5, M3 0.3, M4 to M6 0.15. Overflow 0, use M2 54%,
M3 41%, M4 28%, M5 10%, M6 3%, wire length 323,288 um. Setup at SS was
-68.6 ps before repair; repair with incremental global routing (71 buffers,
1,476 cells resized, 1,228 of them to another Vt) brought it to 0, and
detailed placement and the last global route took back 16 ps.

==================  ===========  ===========
figure              clock tree   global route
==================  ===========  ===========
setup WNS at SS     +9.4 ps      -16.4 ps
setup TNS at SS     0            -241 ps
hold WNS at FF      -3.5 ps      -9.5 ps
cells               63,182       63,295
utilization         50.0%        50.1%
SLVT                --           2.4%
==================  ===========  ===========

The remaining setup misses run from ``u_fir`` into ``u_unitary``. The hold
misses are the ``trk_matrix`` inputs straight into the unitary stage's
flip-flops, with 0 ps of minimum input delay, which ``repair_timing -hold``
left (RSZ-0064). ``scan_en`` reaches 3,047 pins unbuffered (GRT-0281), a
fault of the placement stage.

Detailed route (``flow/detail_route.tcl``, 6 threads). Pin access took about
4 minutes and iteration 0 17.5 minutes, leaving 12,298 violations (5,358
end-of-line keep-out on M2, 2,664 recheck, 1,480 metal spacing, 1,081
shorts) at 14.5 GB. Iteration 1 reached 20% in 5 minutes, so the run could
not end within the session and was stopped; there is no routed lane and no
final DRC count. The script's reports after routing have not run.

Next: buffer ``scan_en`` in placement, mend the input-port hold misses by
delay cells, start the clock gates' branch later, then route with the
session's time to spare (about 1.5 to 2 hours at 6 threads).
