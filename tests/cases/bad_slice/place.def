# A slice whose west macros face the wall (R0) and with one flop left out of scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN agu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130464 131760 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 2384 BY 1 STEP 54 0 ;
ROW ROW_479 asap7sc7p5t 40176 130410 FS DO 1040 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - g_sector\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 864 83856 ) N ;
    - g_sector\[1\].u_sram.u_macro fakeram7_64x256 + FIXED ( 96336 83856 ) N ;
    - g_sector\[2\].u_sram.u_macro fakeram7_64x256 + FIXED ( 864 36096 ) N ;
    - g_sector\[3\].u_sram.u_macro fakeram7_64x256 + FIXED ( 96336 36096 ) N ;
    - stage\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 50004 10080 ) N ;
    - stage\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 52002 10080 ) N ;
    - stage\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 10080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 65244 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 83916 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84876 42 ) N ;
    - scan_out + NET chain_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 85836 42 ) N ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60012 131718 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( stage\[0\] CLK ) ( stage\[1\] CLK ) ( stage\[2\] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( stage\[0\] SE ) ( stage\[1\] SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( stage\[0\] SI ) + USE SIGNAL ;
    - chain_0 ( stage\[0\] QN ) ( stage\[1\] SI ) + USE SIGNAL ;
    - chain_1 ( stage\[1\] QN ) ( PIN scan_out ) ( stage\[2\] D ) + USE SIGNAL ;
END NETS
END DESIGN
