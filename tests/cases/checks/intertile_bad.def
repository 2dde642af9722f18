# Deliberately bad: hand-written routed top in which one link jogs onto M5 and runs 12.1 um across a 10 um channel.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 140000 ) ;
COMPONENTS 4 ;
    - tile_0 psu_tile + PLACED ( 10000 70000 ) N ;
    - tile_1 psu_tile + PLACED ( 56000 70000 ) N ;
    - tile_2 psu_tile + PLACED ( 56000 0 ) FN ;
    - tile_3 psu_tile + PLACED ( 10000 0 ) FN ;
END COMPONENTS
PINS 2 ;
    - launch_rst + NET launch_rst + DIRECTION INPUT + USE SIGNAL ;
    - return_rst + NET return_rst + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - launch_rst ( PIN launch_rst ) ( tile_0 fwd_in_rst ) + USE SIGNAL ;
    - hop_0 ( tile_0 fwd_out_rst ) ( tile_1 fwd_in_rst ) + USE SIGNAL
      + ROUTED M4 ( 45950 80012 ) ( 56050 * ) ;
    - turn ( tile_1 fwd_out_rst ) ( tile_2 fwd_in_rst ) + USE SIGNAL
      + ROUTED M4 ( 91950 80012 ) ( 94000 * ) M5_M4
      NEW M5 ( 94000 80012 ) ( * 10012 ) M5_M4
      NEW M4 ( 94000 10012 ) ( 91950 * ) ;
    - hop_2 ( tile_2 fwd_out_rst ) ( tile_3 fwd_in_rst ) + USE SIGNAL
      + ROUTED M4 ( 56050 10012 ) ( 54000 * ) M5_M4
      NEW M5 ( 54000 10012 ) ( * 12012 ) M5_M4
      NEW M4 ( 54000 12012 ) ( 45950 * ) ;
    - return_rst ( tile_3 fwd_out_rst ) ( PIN return_rst ) + USE SIGNAL ;
END NETS
END DESIGN
