VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 1 ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) ;
END VIAS
NETS 3 ;
    - a ( u1 A ) ( u2 Y )
      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ( 3010 * 0 )
      NEW M2 ( 3000 2000 ) RECT ( -9 0 9 20 )  ;
    - b ( u3 A ) ( u4 Y )
      + ROUTED M3 ( 5000 6000 ) ( * 8000 ) ( * 8010 0 ) NEW M3 VIRTUAL ( 5000 8010 ) ;
    - clk ( u5 A ) ( u6 Y ) + USE CLOCK
      + ROUTED M4 ( 7000 1000 ) ( 9000 * ) ( 9010 * 0 )
      NEW M3 TAPER ( 7000 1000 ) ( * 3000 ) ( * 3010 0 ) VIA34_1_2_58_52
      NEW M2 TAPER ( 7000 1000 ) RECT ( -9 0 9 20 ) ;
END NETS
END DESIGN
