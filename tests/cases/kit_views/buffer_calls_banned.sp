* Buffer made of two inverters of the smallest drive
.SUBCKT INVxp33_ASAP7_75t_L A Y VDD VSS
MP Y A VDD VDD pmos_lvt l=20e-9 nfin=1
MN Y A VSS VSS nmos_lvt l=20e-9 nfin=1
.ENDS INVxp33_ASAP7_75t_L

.SUBCKT BUFx2_ASAP7_75t_L A Y VDD VSS
X1 A middle VDD VSS INVxp33_ASAP7_75t_L
X2 middle Y VDD VSS
+ INVxp33_ASAP7_75t_L
.ENDS BUFx2_ASAP7_75t_L
