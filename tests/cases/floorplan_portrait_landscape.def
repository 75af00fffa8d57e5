# the portrait check on an outline in the landscape's shape: the core is 296.46 x 148.23 um, wide side north
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shiojiri_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300780 152550 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5490 BY 1 STEP 54 0 ;
ROW ROW_548 asap7sc7p5t 2160 150120 N DO 5490 BY 1 STEP 54 0 ;

COMPONENTS 0 ;
END COMPONENTS

PINS 0 ;
END PINS

NETS 0 ;
END NETS

END DESIGN
