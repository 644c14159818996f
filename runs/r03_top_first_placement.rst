R03: first placement of the top
===============================

The top was synthesized with the lane as a black box (34,438 cells) and
placed in a die of 345.546 x 176.040 um (aspect 1.96) with the lane's
placed abstract at the four quadrants, a 12.0 um column and a 24.3 um band.

Global placement on the RTL of commit 897a560 read WNS -886.9 ps and
TNS -414 ns. After repair the placed top had 35,844 cells, WNS -252 ps and
TNS -11.0 ns. Two paths could not be repaired by layout:

- The tracker's table stage: the three-angle address sum and the 1024-entry
  sine and cosine table in one cycle, about 1.83 ns at SS before repair
  (``u_tracker/u_matrix/g_sum[1].u_table_sum``), -99 ps after it.
- ``cfg_out_data`` was read combinationally from FIFO storage written on
  ``clk``. The path is a crossing, bounded at 1.0 ns, and the port's 1.1 ns
  output budget lay on it: -497 ps before repair, whatever the layout.

The RTL was changed (DR-19, DR-20): the table addresses are registered in
the loop's spare cycle, so the loop is 15 cycles, and each link FIFO has a
head register in its reading domain. The bench then passed every run with
``tracker_loop_cycles`` 15.

The decoder's settings bank was briefly put on a plain load enable instead
of its clock gate, while a failing bench run was misread as a simulation
race between gated and ungated registers. The failure was the bench's own
(its sender kept a moved word valid into a link reset), and the gate was
restored in 0ffb257.

Placed again on the RTL of 0ffb257 (synthesized 35,087 cells), the top held
35,677 cells, 3,397 um2 of cells and 0.4% SLVT, with WNS -14.0 ps and TNS
-51.9 ps at SS. The failing endpoints are all in the tracker. Every other unit has
slack: tap engine +25.7 ps, the top's edge registers +42.8 ps, and the
crossings' synchronizer paths over 700 ps against their 1.0 ns bound.

=========  ======  ======  =======
RTL        cells   WNS ps  TNS ps
=========  ======  ======  =======
897a560    35,844  -252    -11,000
0ffb257    35,677  -14.0   -51.9
=========  ======  ======  =======

By unit (worst setup slack at the unit's registers, against the tracker
loop table of the specification): the tracker's stages from the input
register (u6) to the matrix register (u13) -14.0 ps, the tap engine
+25.7 ps, the top's edge registers (sample, symbol, lane crossings)
+42.8 ps. The tracker's Jacobian took two cycles as DR-07 asked, and its
table stage the spare cycle (DR-19). The remaining miss is a chain of
alternating two-input gates inside the tracker, fed through a five-buffer
fanout tree; the synthesized names do not say which stage it belongs to,
and it was not traced further.

The top is placed with a target density of 0.75 and a 256 x 256 bin grid:
at 0.55 the tracker spread along the whole band, and the placer's own
512 x 512 grid diverged (GPL-0305) once the netlist changed.
