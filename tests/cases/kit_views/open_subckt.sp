* Inverter whose subcircuit is never closed
.SUBCKT INVx1_ASAP7_75t_L A Y VDD VSS
MP Y A VDD VDD pmos_lvt l=20e-9 nfin=3
MN Y A VSS VSS nmos_lvt l=20e-9 nfin=3
