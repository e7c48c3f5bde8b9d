VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdp_subch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 432 1080 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 1350 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 1620 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 1890 FS DO 184 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - sync.stage\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - count\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - count\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - state DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - stray NAND2x1_ASAP7_75t_R + PLACED ( 8640 4320 ) N ;
END COMPONENTS
PINS 6 ;
    - dfi_wrdata[0] + NET dfi_wrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -200 ) ( 9 200 )
        + PLACED ( 2169 5200 ) N ;
    - fclk + NET fclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 5388 200 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 7000 5200 ) N ;
    - dclk + NET dclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 8000 200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -200 ) ( 9 200 )
        + PLACED ( 3009 5200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -200 ) ( 9 200 )
        + PLACED ( 3309 5200 ) N ;
END PINS
NETS 7 ;
    - fclk ( PIN fclk ) ( sync.stage\[0\] CLK ) ( state CLK ) ;
    - dclk ( PIN dclk ) ( count\[0\] CLK ) ( count\[1\] CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( count\[1\] SI ) ;
    - chain_1 ( count\[1\] QN ) ( count\[0\] SI ) ;
    - chain_2 ( count\[0\] QN ) ( sync.stage\[0\] SI ) ( sync.stage\[0\] D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( sync.stage\[0\] QN ) ;
    - scan_en ( sync.stage\[0\] SE ) ( count\[0\] SE ) ( count\[1\] SE ) ;
END NETS
END DESIGN
