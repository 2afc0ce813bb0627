VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - g2 NOR2x1_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
    - \u_core.q_reg\[0\] DFFHQNx1_ASAP7_75t_R
      + PLACED ( 5000 2000 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 7000 2000 ) N ;
END COMPONENTS
END DESIGN
