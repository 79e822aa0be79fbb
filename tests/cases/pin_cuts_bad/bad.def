VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_cuts_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 140000 16000 ) ( 142000 17000 ) ;
COMPONENTS 1 ;
    - cell OAI21x1_ASAP7_75t_R + PLACED ( 140778 16200 ) N ;
END COMPONENTS
NETS 1 ;
    - a2 ( cell A2 )
      + ROUTED M1 ( 141021 16317 ) ( * 16353 )
      NEW M1 ( 141021 16317 ) RECT ( -16 28 -9 47 )
      NEW M1 ( 141021 16317 ) RECT ( -16 -11 -9 10 )
      NEW M2 ( 140553 16317 ) ( 141021 * ) VIA12
      NEW M2 ( 141021 16353 ) ( 141273 * ) ;
END NETS
END DESIGN
