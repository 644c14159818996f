R17: first sign-off runs of the routed lane
===========================================

The routed lane of R16 was judged by ``signoff run signoff/peq_lane.toml``
in four partial runs, one for each of the groups timing, layout (without
power and ir), logic and decks, each with its own output folder. The
function group had passed on the same RTL before (commit 8f4964b). Power,
IR, gate-level runs and the project group were not run, so there is no
whole run and no verdict for the lane yet.

===========  ===========================================================
check        result
===========  ===========================================================
slack        pass, 36 of 36 items (both modes, SS, TT and FF)
corners      pass
parasitics   pass
constrained  pass
exceptions   pass
sdc          pass
clocks       fail: clock slew 74.1 ps at TT against 60 ps, 16 of 3,035
             pins, in both modes
electrical   fail: 74 pins over the 0.32 ns slew limit at SS (worst
             0.468 ns at ``u_fir``), 8 at TT, 7 at FF, in both modes
size         pass
structure    pass
equiv        pass
crossings    pass
rtl          pass
placement    pass
grid         pass
macros       pass
antenna      not applicable (the kit has no antenna rules)
routing      fail: 21 markers, 20 of them on M5 at the pin edge where
             supply straps meet signal pins, with shorts from VSS to
             ``trk_matrix[22]`` and ``trk_proj[32]``
lvs          fail: the same VSS short, 6 of 7 items passed
drc          not finished when the session's runs were stopped
===========  ===========================================================

Both misses in routing and lvs come from the pin placement, which puts
M5 pins on the tracks beside the M5 supply straps at the lane's south
edge. The slew misses need a repair pass after the route. Both are listed
in ``tb/pending``.
