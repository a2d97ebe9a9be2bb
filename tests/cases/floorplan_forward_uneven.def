# Small placed tile with the copy of scan_en above its input
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slow_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7290 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 95 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 95 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 95 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 95 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - chain0_first SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - chain0_second SDFHx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - chain1_first SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
    - chain1_second SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1620 ) N ;
    - chain2_first SDFHx1_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
    - chain2_second SDFHx1_ASAP7_75t_L + PLACED ( 2538 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1890 ) FS ;
    - chain3_first SDFHx1_ASAP7_75t_L + PLACED ( 1188 1890 ) FS ;
    - chain3_second SDFHx1_ASAP7_75t_L + PLACED ( 2538 1890 ) FS ;
END COMPONENTS
PINS 13 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1500 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1596 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1692 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1788 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1644 ) N ;
    - scan_en_out + NET scan_en_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 7248 1740 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1980 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2076 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2172 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2268 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2364 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -531 ) ( 60 531 )
        + FIXED ( 1800 1620 ) N
      + PORT
        + LAYER M5 ( -60 -531 ) ( 60 531 )
        + FIXED ( 4800 1620 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -531 ) ( 60 531 )
        + FIXED ( 2100 1620 ) N
      + PORT
        + LAYER M5 ( -60 -531 ) ( 60 531 )
        + FIXED ( 5100 1620 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1800 1089 ) ( 1800 2151 )
      NEW M5 120 + SHAPE STRIPE ( 4800 1089 ) ( 4800 2151 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 2100 1089 ) ( 2100 2151 )
      NEW M5 120 + SHAPE STRIPE ( 5100 1089 ) ( 5100 2151 ) ;
END SPECIALNETS
NETS 14 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL ;
    - chain0_link ( chain0_first QN ) ( chain0_second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_second QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL ;
    - chain1_link ( chain1_first QN ) ( chain1_second SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_second QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first SI ) + USE SIGNAL ;
    - chain2_link ( chain2_first QN ) ( chain2_second SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_second QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_first SI ) + USE SIGNAL ;
    - chain3_link ( chain3_first QN ) ( chain3_second SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_second QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_first CLK ) ( chain0_second CLK ) ( chain1_first CLK ) ( chain1_second CLK ) ( chain2_first CLK ) ( chain2_second CLK ) ( chain3_first CLK ) ( chain3_second CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain0_first SE ) ( chain0_second SE ) ( chain1_first SE ) ( chain1_second SE ) ( chain2_first SE ) ( chain2_second SE ) ( chain3_first SE ) ( chain3_second SE ) + USE SIGNAL ;
END NETS
END DESIGN
