* A resistor where the reduction expects transistors only
.SUBCKT AOI22x1_ASAP7_75t_R A1 A2 B1 B2 VDD VSS Y
M0 Y A1 na VSS nmos_rvt
R1 na VSS 10
.ENDS
