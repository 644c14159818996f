# The lane's window gate takes its enable from the win_valid port, so the
# tree stage holds the clock gates where the placer put them, beside their
# enable logic (flow/cts.tcl, CLOCK GATES).
set keep_clock_gates 1
