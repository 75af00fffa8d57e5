VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shiojiri_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 2 ;
    - u_register DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
    - u_ram fakeram_256x64 + PLACED ( 100000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 60000 0 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) ( u_register CLK ) ( u_ram clk ) + USE CLOCK ;
END NETS
END DESIGN
