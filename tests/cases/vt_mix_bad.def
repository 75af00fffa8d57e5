VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - u_fast_0 NAND2x2_ASAP7_75t_SL + PLACED ( 2646 2160 ) N ;
    - u_fast_1 NAND2x2_ASAP7_75t_SL + PLACED ( 3294 2160 ) N ;
    - u_fast_2 INVx3_ASAP7_75t_SL + PLACED ( 3942 2160 ) N ;
    - u_fast_3 BUFx4f_ASAP7_75t_SL + PLACED ( 4590 2160 ) N ;
    - u_plain_0 INVx2_ASAP7_75t_R + PLACED ( 5238 2160 ) N ;
    - u_plain_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5886 2160 ) N ;
    - u_plain_2 TIEHIx1_ASAP7_75t_R + PLACED ( 2646 2430 ) FS ;
    - u_low_0 AND2x2_ASAP7_75t_L + PLACED ( 3294 2430 ) FS ;
    - u_low_1 OR2x2_ASAP7_75t_L + PLACED ( 3942 2430 ) FS ;
    - u_low_2 XOR2x1_ASAP7_75t_L + PLACED ( 4590 2430 ) FS ;
    - u_ram fakeram_256x64 + FIXED ( 10000 2160 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
