VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
COMPONENTS 4 ;
    - reg_q SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - gate_a NAND2x1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - gate_b INVx1_ASAP7_75t_R + PLACED ( 5454 270 ) FS ;
    - FILLER_0_20 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 0 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( gate_a Y ) ( gate_b A ) + USE SIGNAL
      + ROUTED M2 ( 4500 100 ) ( 5500 * ) ;
    - n2 ( gate_b Y ) ( reg_q D ) + USE SIGNAL
      + ROUTED M2 ( 1200 100 ) ( 5600 * ) ;
END NETS
END DESIGN
