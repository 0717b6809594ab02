VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117072 100440 ) ;
ROW ROW_0 asap7sc7p5t 1080 88380 N DO 2128 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 88650 FS DO 2128 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 88920 N DO 2128 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 89190 FS DO 2128 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 40000 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_sram0.u_macro fakeram_256x128 + FIXED ( 3078 3120 ) FN ;
- u_sram1.u_macro fakeram_256x128 + FIXED ( 39798 3120 ) N ;
- u_sram2.u_macro fakeram_256x128 + FIXED ( 60534 3120 ) N ;
- u_sram3.u_macro fakeram_256x128 + FIXED ( 97254 3120 ) N ;
- scan_f0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 88380 ) N ;
- scan_f1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 88380 ) N ;
- scan_f2 SDFHx1_ASAP7_75t_L + PLACED ( 30000 88650 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 88380 ) N ;
- halo_buffer BUFx2_ASAP7_75t_L + PLACED ( 20500 40000 ) N ;
END COMPONENTS
PINS 5 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 5000 100440 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 112000 100440 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 4000 100440 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 33000 100440 ) N ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 50000 ) N ;
END PINS
NETS 7 ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_f0 SI ) + USE SIGNAL ;
- chain_1 ( scan_f0 QN ) ( scan_f1 SI ) + USE SIGNAL ;
- chain_2 ( scan_f1 QN ) ( scan_f2 SI ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( scan_f0 SE ) ( scan_f1 SE ) ( scan_f2 SE ) + USE SIGNAL ;
- clk ( PIN clk ) ( scan_f0 CLK ) ( scan_f1 CLK ) ( scan_f2 CLK ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
- req_valid ( PIN req_valid ) ( halo_buffer A ) + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER + ROUTED M7 288 ( 60000 0 ) ( 60000 100440 ) ;
- VSS ( * VSS ) + USE GROUND + ROUTED M6 288 ( 0 50000 ) ( 117072 50000 ) ;
END SPECIALNETS
END DESIGN
