R01: lane synthesis mapping
===========================

The first synthesis of the lane, at the planned ``TAPS`` of 3, gave 96,690
cells with Yosys mapping every adder to gates. That is 3.5 times the plan's
28,000 and over the 84,000 that the sign-off size check allows (1.5 times
the specification's 56,000). The arithmetic dominates: the lane holds 92
multipliers (48 in the FIR, 16 in the unitary stage, 12 in the projections
and 16 in the back-rotation).

We synthesized four mappings and timed each netlist at SS without wires:

=============================================  ======  =========  ========
mapping                                        cells   area um2   WNS ps
=============================================  ======  =========  ========
kit adder map (FAx1, HAxp5)                    53,343  5,311      -86
gate-level adders                              96,690  7,836      +128
Booth multipliers, kit adder map               47,535  5,140      -45
Booth multipliers, gate-level adders (chosen)  74,313  6,460      +128
=============================================  ======  =========  ========

The kit adder map was also placed: 53,523 cells with WNS -369.9 ps and TNS
-106.5 ns after ``repair_design``, the worst paths being the unitary 12x10
products built from full-adder chains. Booth multipliers with gate-level
adders keep the netlist's slack and stay under the size limit, so the flow
uses them (``synth -booth``, no adder map, ABC mapping for delay). The cost
is 22% more cell area than the smallest mapping.
