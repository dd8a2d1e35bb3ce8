VERSION 5.8 ;
DESIGN layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - low ( PIN low )
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 9000 )
      NEW Metal3 ( 1000 9000 ) ( 9000 9000 ) ;
    - high ( PIN high )
      + ROUTED Metal5 ( 2000 2000 ) ( 9000 2000 )
      NEW TopMetal1 ( 9000 2000 ) ( 9000 9000 ) ;
END NETS
END DESIGN
