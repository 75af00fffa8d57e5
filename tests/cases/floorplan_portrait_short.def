# the portrait check on an upright core 12 rows short of CORE_HEIGHT: 148.23 x 293.22 um, still near 1:2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shiojiri_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152550 297540 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2745 BY 1 STEP 54 0 ;
ROW ROW_1085 asap7sc7p5t 2160 295110 FS DO 2745 BY 1 STEP 54 0 ;

COMPONENTS 0 ;
END COMPONENTS

PINS 0 ;
END PINS

NETS 0 ;
END NETS

END DESIGN
