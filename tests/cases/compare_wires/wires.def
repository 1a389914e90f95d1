VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
VIAS 1 ;
    - via4_5_big + VIARULE M5_M4 + CUTSIZE 24 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 12 0 0 12  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 0 2016 ) ( 4000 2016 )
      NEW M5 120 + SHAPE STRIPE ( 2000 0 ) ( 2000 4000 )
      NEW M4 0 + SHAPE STRIPE ( 2000 2016 ) via4_5_big ;
END SPECIALNETS
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 585 1143 ) ( 1665 * )
      NEW M1 ( 585 1143 ) VIA12
      NEW M1 ( 1665 1143 ) VIA12
      NEW M2 ( 1665 1143 ) RECT ( -23 -9 0 9 ) ;
    - n2 ( u2 Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M2 ( 1701 1215 ) ( 1773 * )
      NEW M3 ( 1773 1215 ) ( * 2385 )
      NEW M2 ( 1773 1215 ) VIA23
      NEW M3 ( 1773 2385 ) ( * 2421 0 ) VIA34
      NEW M4 ( 1773 2400 ) ( 3900 * ) ;
    - n3 ( PIN in ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 100 1107 ) ( 549 * )
      NEW M1 ( 549 1107 ) VIA12 ;
END NETS
END DESIGN
