VERSION 5.8 ;
DESIGN top ;
COMPONENTS 3 ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - g2 NOR2x1_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
END COMPONENTS
END DESIGN
