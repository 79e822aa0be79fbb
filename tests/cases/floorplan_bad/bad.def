VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN imc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 178254 118800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3301 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 0 118530 FS DO 3301 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_core_clock_mux.u_ao22 AO22x2_ASAP7_75t_R + PLACED ( 80000 1080 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - u_core_reset.s1 SDFHx1_ASAP7_75t_R + PLACED ( 150000 100000 ) N ;
    - scan_out_0_buf BUFx2_ASAP7_75t_R + PLACED ( 82000 1080 ) N ;
    - u_coef_2.u_macro fakeram_32x46 + FIXED ( 120000 80000 ) N ;
    - u_obuf_0.u_macro fakeregfile_64x64 + PLACED ( 20000 20000 ) FN ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80190 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 81000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 84000 0 ) N ;
END PINS
END DESIGN
