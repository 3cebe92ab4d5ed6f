VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_only ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 5 ;
    - held_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - load_0 INVx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - spare_0 INVx1_ASAP7_75t_R + FIXED ( 1080 2160 ) N ;
    - spare_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 1404 2160 ) N ;
    - eco_buffer BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( held_0 CLK ) + USE SIGNAL ;
    - held ( held_0 QN ) ( load_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1350 1215 ) ( 4455 * ) ;
    - out ( PIN out ) ( eco_buffer Y ) + USE SIGNAL ;
    - spare_tie_0_low ( spare_tie_0 L )
      ( spare_0 A ) + USE SIGNAL ;
    - eco_buffered ( load_0 Y ) ( eco_buffer A ) ( held_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
