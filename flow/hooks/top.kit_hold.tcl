# SETUP REPAIR OF THE ROUTED TOP
# The kit update's routed ECO of the top stopped in its setup repair as the
# frozen top's routed ECO did (RSZ-0074 on u_tracker/_02145_, R95, setup
# -47.0 ps by its extraction), so it takes the same two changes. The SLVT
# twins that they give are combinational cells, which the kit update does
# not ban (it bans xp33 combinational cells and SLVT flip-flops).
source flow/hooks/top.eco.tcl
