# placed floorplan with planted faults for the floorplan check: a window bank turned away from its channel,
# a current-block RAM with its pins on the edge, a row under a bank, a result pin on the west, no power grid,
# no cells but a scan flop left off the chains and a spare flop stitched onto the first chain with its clock still tied
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shiojiri_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 289440 146880 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5280 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 5280 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 5280 BY 1 STEP 54 0 ;
ROW ROW_76_1 asap7sc7p5t 2160 22680 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_101_1 asap7sc7p5t 2160 29430 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_126_1 asap7sc7p5t 2160 36180 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_151_1 asap7sc7p5t 2160 42930 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_176_1 asap7sc7p5t 2160 49680 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_201_1 asap7sc7p5t 2160 56430 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_226_1 asap7sc7p5t 2160 63180 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_251_1 asap7sc7p5t 2160 69930 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_276_1 asap7sc7p5t 2160 76680 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_301_1 asap7sc7p5t 2160 83430 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_326_1 asap7sc7p5t 2160 90180 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_351_1 asap7sc7p5t 2160 96930 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_376_1 asap7sc7p5t 2160 103680 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_401_1 asap7sc7p5t 2160 110430 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_426_1 asap7sc7p5t 2160 117180 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_451_1 asap7sc7p5t 2160 123930 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_476_1 asap7sc7p5t 2160 130680 N DO 259 BY 1 STEP 54 0 ;
ROW ROW_501_1 asap7sc7p5t 2160 137430 FS DO 259 BY 1 STEP 54 0 ;
ROW ROW_under_bank asap7sc7p5t 52000 60000 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_526 asap7sc7p5t 2160 144180 N DO 5280 BY 1 STEP 54 0 ;
ROW ROW_87_2 asap7sc7p5t 28566 25650 FS DO 4791 BY 1 STEP 54 0 ;
ROW ROW_112_2 asap7sc7p5t 28566 32400 N DO 4791 BY 1 STEP 54 0 ;
ROW ROW_137_2 asap7sc7p5t 28566 39150 FS DO 4791 BY 1 STEP 54 0 ;
ROW ROW_162_2 asap7sc7p5t 28566 45900 N DO 4791 BY 1 STEP 54 0 ;
ROW ROW_180_6 asap7sc7p5t 187974 50760 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_185_5 asap7sc7p5t 187974 52110 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_190_5 asap7sc7p5t 187974 53460 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_195_5 asap7sc7p5t 187974 54810 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_200_5 asap7sc7p5t 187974 56160 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_205_5 asap7sc7p5t 187974 57510 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_210_5 asap7sc7p5t 187974 58860 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_215_5 asap7sc7p5t 187974 60210 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_220_5 asap7sc7p5t 187974 61560 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_225_5 asap7sc7p5t 187974 62910 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_230_5 asap7sc7p5t 187974 64260 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_235_5 asap7sc7p5t 187974 65610 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_240_5 asap7sc7p5t 187974 66960 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_245_5 asap7sc7p5t 187974 68310 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_250_5 asap7sc7p5t 187974 69660 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_255_5 asap7sc7p5t 187974 71010 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_260_5 asap7sc7p5t 187974 72360 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_265_5 asap7sc7p5t 187974 73710 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_270_5 asap7sc7p5t 187974 75060 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_275_5 asap7sc7p5t 187974 76410 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_280_6 asap7sc7p5t 187974 77760 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_285_6 asap7sc7p5t 187974 79110 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_290_6 asap7sc7p5t 187974 80460 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_295_5 asap7sc7p5t 187974 81810 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_300_5 asap7sc7p5t 187974 83160 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_305_5 asap7sc7p5t 187974 84510 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_310_5 asap7sc7p5t 187974 85860 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_315_5 asap7sc7p5t 187974 87210 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_320_5 asap7sc7p5t 187974 88560 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_325_5 asap7sc7p5t 187974 89910 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_330_5 asap7sc7p5t 187974 91260 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_335_5 asap7sc7p5t 187974 92610 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_340_5 asap7sc7p5t 187974 93960 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_345_5 asap7sc7p5t 187974 95310 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_350_5 asap7sc7p5t 187974 96660 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_355_5 asap7sc7p5t 187974 98010 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_360_5 asap7sc7p5t 187974 99360 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_365_5 asap7sc7p5t 187974 100710 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_370_5 asap7sc7p5t 187974 102060 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_375_5 asap7sc7p5t 187974 103410 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_380_5 asap7sc7p5t 187974 104760 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_385_5 asap7sc7p5t 187974 106110 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_390_6 asap7sc7p5t 187974 107460 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_395_6 asap7sc7p5t 187974 108810 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_400_5 asap7sc7p5t 187974 110160 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_405_5 asap7sc7p5t 187974 111510 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_410_5 asap7sc7p5t 187974 112860 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_415_5 asap7sc7p5t 187974 114210 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_420_5 asap7sc7p5t 187974 115560 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_425_5 asap7sc7p5t 187974 116910 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_430_5 asap7sc7p5t 187974 118260 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_435_5 asap7sc7p5t 187974 119610 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_440_5 asap7sc7p5t 187974 120960 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_445_5 asap7sc7p5t 187974 122310 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_450_5 asap7sc7p5t 187974 123660 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_455_5 asap7sc7p5t 187974 125010 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_460_5 asap7sc7p5t 187974 126360 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_465_5 asap7sc7p5t 187974 127710 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_470_5 asap7sc7p5t 187974 129060 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_475_5 asap7sc7p5t 187974 130410 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_480_5 asap7sc7p5t 187974 131760 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_485_5 asap7sc7p5t 187974 133110 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_490_5 asap7sc7p5t 187974 134460 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_495_5 asap7sc7p5t 187974 135810 FS DO 296 BY 1 STEP 54 0 ;
ROW ROW_500_5 asap7sc7p5t 187974 137160 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_505_5 asap7sc7p5t 187974 138510 FS DO 296 BY 1 STEP 54 0 ;

COMPONENTS 13 ;
    - u_current.u_ram0.u_ram fakeregfile_64x64 + FIXED ( 18160 108720 ) FN ;
    - u_current.u_ram1.u_ram fakeregfile_64x64 + FIXED ( 18160 79728 ) FN ;
    - u_current.u_ram2.u_ram fakeregfile_64x64 + FIXED ( 18160 50736 ) FN ;
    - u_current.u_ram3.u_ram fakeregfile_64x64 + FIXED ( 18160 21744 ) N ;
    - u_vectors.u_above.u_ram fakeram_256x64 + FIXED ( 270560 94752 ) N ;
    - u_vectors.u_ring.u_ram fakeram_256x64 + FIXED ( 270560 51744 ) N ;
    - u_window.u_bank_r0_q0.u_ram fakeram7_256x256 + FIXED ( 50220 52752 ) N ;
    - u_window.u_bank_r0_q1.u_ram fakeram7_256x256 + FIXED ( 103470 52752 ) N ;
    - u_window.u_bank_r1_q0.u_ram fakeram7_256x256 + FIXED ( 152720 52752 ) FN ;
    - u_window.u_bank_r1_q1.u_ram fakeram7_256x256 + FIXED ( 205970 52752 ) N ;
    - u_sequencer.left_out SDFHx1_ASAP7_75t_R + PLACED ( 100008 20250 ) N ;
    - spare_c00_sdfh_1 SDFHx1_ASAP7_75t_R + PLACED ( 110000 20250 ) N ;
    - spare_c00_tie TIELOx1_ASAP7_75t_R + PLACED ( 111350 20250 ) N ;
END COMPONENTS

PINS 13 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40428 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 143724 42 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36780 ) N ;
    - col_valid + NET col_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 264300 146838 ) N ;
    - cur_tvalid + NET cur_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 130860 ) N ;
    - ref_tdata[0] + NET ref_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 144972 146838 ) N ;
    - ref_tvalid + NET ref_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 141228 146838 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 53196 ) E ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 289398 53292 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 140556 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 128268 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 125580 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 124812 42 ) N ;
END PINS

NETS 3 ;
    - u_sequencer.left_out_qn ( u_sequencer.left_out QN ) ( u_sequencer.left_out SI ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_c00_sdfh_1 SI ) ;
    - spare_c00_low ( spare_c00_tie L ) ( spare_c00_sdfh_1 CLK ) ( spare_c00_sdfh_1 D ) ( spare_c00_sdfh_1 SE ) ;
END NETS

END DESIGN
