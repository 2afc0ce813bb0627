* Hand-written transistor netlists for the library reduction self-test.
* Topologies follow the named cells; sizes are left out.

.SUBCKT NAND4xp75_ASAP7_75t_R A B C D VDD VSS Y
M0 Y A s1 VSS nmos_rvt
M1 s1 B s2 VSS nmos_rvt
M2 s2 C s3 VSS nmos_rvt
M3 s3 D VSS VSS nmos_rvt
M4 Y A VDD VDD pmos_rvt
M5 Y B VDD VDD pmos_rvt
M6 Y C VDD VDD pmos_rvt
M7 Y D VDD VDD pmos_rvt
.ENDS

.SUBCKT AND4x1_ASAP7_75t_R A B C D VDD VSS Y
M0 yb A s1 VSS nmos_rvt
M1 s1 B s2 VSS nmos_rvt
M2 s2 C s3 VSS nmos_rvt
M3 s3 D VSS VSS nmos_rvt
M4 yb A VDD VDD pmos_rvt
M5 yb B VDD VDD pmos_rvt
M6 yb C VDD VDD pmos_rvt
M7 yb D VDD VDD pmos_rvt
M8 Y yb VSS VSS nmos_rvt
M9 Y yb VDD VDD pmos_rvt
.ENDS

.SUBCKT AOI22x1_ASAP7_75t_R A1 A2 B1 B2 VDD VSS Y
M0 Y A1 na VSS nmos_rvt
M1 na A2 VSS VSS nmos_rvt
M2 Y B1 nb VSS nmos_rvt
M3 nb B2 VSS VSS nmos_rvt
M4 p1 A1 VDD VDD pmos_rvt
M5 p1 A2 VDD VDD pmos_rvt
M6 Y B1 p1 VDD pmos_rvt
M7 Y B2 p1 VDD pmos_rvt
.ENDS

.SUBCKT AOI22x1_ASAP7_75t_SL A1 A2 B1 B2 VDD VSS Y
M0 Y A1 na VSS nmos_slvt
M1 na A2 VSS VSS nmos_slvt
M2 Y B1 nb VSS nmos_slvt
M3 nb B2 VSS VSS nmos_slvt
M4 p1 A1 VDD VDD pmos_slvt
M5 p1 A2 VDD VDD pmos_slvt
M6 Y B1 p1 VDD pmos_slvt
M7 Y B2 p1 VDD pmos_slvt
.ENDS

* Master and slave joined by transmission gates: a walk through them finds four
* n-channel devices in a row, which is no stack
.SUBCKT DFFHQNx1_ASAP7_75t_R CLK D QN VDD VSS
M0 ck CLK VSS VSS nmos_rvt
M1 ck CLK VDD VDD pmos_rvt
M2 cb ck VSS VSS nmos_rvt
M3 cb ck VDD VDD pmos_rvt
M4 db D VSS VSS nmos_rvt
M5 db D VDD VDD pmos_rvt
M6 m ck db VSS nmos_rvt
M7 m cb db VDD pmos_rvt
M8 mb m VSS VSS nmos_rvt
M9 mb m VDD VDD pmos_rvt
M10 s cb m VSS nmos_rvt
M11 s ck m VDD pmos_rvt
M12 sb s VSS VSS nmos_rvt
M13 sb s VDD VDD pmos_rvt
M14 f sb VSS VSS nmos_rvt
M15 f sb VDD VDD pmos_rvt
M16 s ck f VSS nmos_rvt
M17 s cb f VDD pmos_rvt
M18 QN s VSS VSS nmos_rvt
M19 QN s VDD VDD pmos_rvt
.ENDS

.SUBCKT DFFHQNx1_ASAP7_75t_SL CLK D QN VDD VSS
M0 ck CLK VSS VSS nmos_slvt
M1 ck CLK VDD VDD pmos_slvt
M2 cb ck VSS VSS nmos_slvt
M3 cb ck VDD VDD pmos_slvt
M4 m cb n1 VSS nmos_slvt
M5 n1 D VSS VSS nmos_slvt
M6 m ck p1 VDD pmos_slvt
M7 p1 D VDD VDD pmos_slvt
M8 QN m VSS VSS nmos_slvt
M9 QN m VDD VDD pmos_slvt
.ENDS

* Scan mux in the master's clocked input: three high in each network
.SUBCKT SDFHx1_ASAP7_75t_L CLK D QN SE SI VDD VSS
M0 ck CLK VSS VSS nmos_lvt
M1 ck CLK VDD VDD pmos_lvt
M2 cb ck VSS VSS nmos_lvt
M3 cb ck VDD VDD pmos_lvt
M4 sen SE VSS VSS nmos_lvt
M5 sen SE VDD VDD pmos_lvt
M6 n1 sen VSS VSS nmos_lvt
M7 n2 D n1 VSS nmos_lvt
M8 n3 SE VSS VSS nmos_lvt
M9 n2 SI n3 VSS nmos_lvt
M10 m ck n2 VSS nmos_lvt
M11 p1 SE VDD VDD pmos_lvt
M12 p2 D p1 VDD pmos_lvt
M13 p3 sen VDD VDD pmos_lvt
M14 p2 SI p3 VDD pmos_lvt
M15 m cb p2 VDD pmos_lvt
M16 QN m VSS VSS nmos_lvt
M17 QN m VDD VDD pmos_lvt
.ENDS

.SUBCKT SDFHx1_ASAP7_75t_SL CLK D QN SE SI VDD VSS
M0 ck CLK VSS VSS nmos_slvt
M1 ck CLK VDD VDD pmos_slvt
M2 m ck n1 VSS nmos_slvt
M3 n1 D VSS VSS nmos_slvt
M4 m SE n1 VSS nmos_slvt
M5 m SI VDD VDD pmos_slvt
M6 QN m VSS VSS nmos_slvt
M7 QN m VDD VDD pmos_slvt
.ENDS

.SUBCKT ICGx1_ASAP7_75t_R CLK ENA GCLK SE VDD VSS
M0 en ENA VSS VSS nmos_rvt
M1 en SE VSS VSS nmos_rvt
M2 en SE p1 VDD pmos_rvt
M3 p1 ENA VDD VDD pmos_rvt
M4 l CLK n1 VSS nmos_rvt
M5 n1 en VSS VSS nmos_rvt
M6 g l n2 VSS nmos_rvt
M7 n2 CLK VSS VSS nmos_rvt
M8 g l VDD VDD pmos_rvt
M9 g CLK VDD VDD pmos_rvt
M10 GCLK g VSS VSS nmos_rvt
M11 GCLK g VDD VDD pmos_rvt
.ENDS

.SUBCKT ICGx1_ASAP7_75t_SL CLK ENA GCLK SE VDD VSS
M0 en ENA VSS VSS nmos_slvt
M1 en SE VSS VSS nmos_slvt
M2 en SE p1 VDD pmos_slvt
M3 p1 ENA VDD VDD pmos_slvt
M4 GCLK en VSS VSS nmos_slvt
M5 GCLK CLK VDD VDD pmos_slvt
.ENDS

.SUBCKT AOI211x1_ASAP7_75t_R A1 A2 B C VDD VSS Y
M0 Y A1 na VSS nmos_rvt
M1 na A2 VSS VSS nmos_rvt
M2 Y B VSS VSS nmos_rvt
M3 Y C VSS VSS nmos_rvt
M4 p1 A1 VDD VDD pmos_rvt
M5 p1 A2 VDD VDD pmos_rvt
M6 p2 B p1 VDD pmos_rvt
M7 Y C p2 VDD pmos_rvt
.ENDS

.SUBCKT OAI33xp33_ASAP7_75t_R A1 A2 A3 B1 B2 B3 VDD VSS Y
M0 Y A1 na VSS nmos_rvt
M1 Y A2 na VSS nmos_rvt
M2 Y A3 na VSS nmos_rvt
M3 na B1 VSS VSS nmos_rvt
M4 na B2 VSS VSS nmos_rvt
M5 na B3 VSS VSS nmos_rvt
M6 pa1 A1 VDD VDD pmos_rvt
M7 pa2 A2 pa1 VDD pmos_rvt
M8 Y A3 pa2 VDD pmos_rvt
M9 pb1 B1 VDD VDD pmos_rvt
M10 pb2 B2 pb1 VDD pmos_rvt
M11 Y B3 pb2 VDD pmos_rvt
.ENDS

.SUBCKT TIELOx1_ASAP7_75t_R L VDD VSS
M0 h h VDD VDD pmos_rvt
M1 L h VSS VSS nmos_rvt
.ENDS
