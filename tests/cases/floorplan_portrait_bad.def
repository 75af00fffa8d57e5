# placed portrait floorplan with planted faults for the floorplan check: the east bank of r1 turned away from its
# channel, the west bank of r0 3 um under the north strip, a current-block RAM with its pins on the west edge, a result
# pin on the west, no cells and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shiojiri_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152550 300780 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2745 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 2745 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 2398 BY 1 STEP 54 0 ;
ROW ROW_216_0 asap7sc7p5t 2160 60480 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_216_1 asap7sc7p5t 40932 60480 N DO 1680 BY 1 STEP 54 0 ;
ROW ROW_556 asap7sc7p5t 37422 152280 N DO 1439 BY 1 STEP 54 0 ;
ROW ROW_919 asap7sc7p5t 37422 250290 FS DO 1439 BY 1 STEP 54 0 ;
ROW ROW_1090 asap7sc7p5t 2160 296460 N DO 2745 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
    - u_current.u_ram0.u_ram fakeregfile_64x64 + FIXED ( 18160 80000 ) FN ;
    - u_current.u_ram1.u_ram fakeregfile_64x64 + FIXED ( 18160 51000 ) N ;
    - u_current.u_ram2.u_ram fakeregfile_64x64 + FIXED ( 30520 80000 ) FN ;
    - u_current.u_ram3.u_ram fakeregfile_64x64 + FIXED ( 30520 51000 ) FN ;
    - u_vectors.u_above_ram.u_ram fakeram_256x64 + FIXED ( 133670 70000 ) N ;
    - u_vectors.u_colocated_ram.u_ram fakeram_256x64 + FIXED ( 133670 27000 ) N ;
    - u_window.u_bank_r0_q0.u_ram fakeram7_256x256 + FIXED ( 2160 203620 ) FN ;
    - u_window.u_bank_r0_q1.u_ram fakeram7_256x256 + FIXED ( 117140 206620 ) N ;
    - u_window.u_bank_r1_q0.u_ram fakeram7_256x256 + FIXED ( 2160 113620 ) FN ;
    - u_window.u_bank_r1_q1.u_ram fakeram7_256x256 + FIXED ( 117140 116620 ) FN ;
END COMPONENTS

PINS 12 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 8460 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 76284 42 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 8220 ) N ;
    - col_valid + NET col_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99564 300738 ) N ;
    - cur_tvalid + NET cur_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 68508 ) N ;
    - ref_tdata[0] + NET ref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37404 300738 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 152508 6492 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40020 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 81276 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 71292 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 69372 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 81516 42 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 2160 20000 ) ( 150390 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 2160 ) ( 20000 298620 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2160 41600 ) ( 150390 41600 )
      NEW M9 1600 + SHAPE STRIPE ( 41600 2160 ) ( 41600 298620 ) ;
END SPECIALNETS

NETS 0 ;
END NETS

END DESIGN
