VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( 5000 * ) ;
    - b\[0\] ( u3 B ) ( tie L_LO ) + USE SIGNAL ;
    - c ( u4 A ) ( u5 Y ) + USE SIGNAL
      + ROUTED Metal3 ( 7000 2000 ) ( * 9000 ) ;
END NETS
END DESIGN
