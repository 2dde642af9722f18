# Deliberately bad: hand-written placed tile with four SLVT cells of eleven and three hold buffers.
VERSION 5.8 ;
DESIGN psu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_1 NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_2 INVx2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_3 XOR2x2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_4 AND2x2_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - u_5 SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_6 SDFHx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_7 BUFx2_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
END COMPONENTS
END DESIGN
