# planted fault for the floorplan check's chains: a spare flop that a fix has used (clocked, its D on a register
# output and its QN driving that register's D) but left with its scan input tied, beside one scan flop on the chain
# and one unused spare. No macros, rows or power grid.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shiojiri_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300780 152550 ) ;

COMPONENTS 4 ;
    - u_sequencer.first SDFHx1_ASAP7_75t_R + PLACED ( 100008 20250 ) N ;
    - spare_c01_sdfh_1 SDFHx1_ASAP7_75t_R + PLACED ( 110000 20250 ) N ;
    - spare_c01_sdfh_2 SDFHx1_ASAP7_75t_R + PLACED ( 111350 20250 ) N ;
    - spare_c01_tie TIELOx1_ASAP7_75t_R + PLACED ( 112700 20250 ) N ;
END COMPONENTS

PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 151308 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 146604 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 130476 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 170028 42 ) N ;
END PINS

NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_sequencer.first CLK ) ( spare_c01_sdfh_1 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_sequencer.first SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sequencer.first SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sequencer.first QN ) ( spare_c01_sdfh_1 D ) ;
    - spare_c01_sdfh_1_qn ( spare_c01_sdfh_1 QN ) ( u_sequencer.first D ) ;
    - spare_c01_low ( spare_c01_tie L ) ( spare_c01_sdfh_1 SE ) ( spare_c01_sdfh_1 SI ) ( spare_c01_sdfh_2 CLK )
      ( spare_c01_sdfh_2 D ) ( spare_c01_sdfh_2 SE ) ( spare_c01_sdfh_2 SI ) ;
END NETS

END DESIGN
