VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - routed ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 ) ;
    - open ( u2 X ) ( u3 A ) + USE SIGNAL ;
    - single ( u3 X ) + USE SIGNAL ;
END NETS
END DESIGN
