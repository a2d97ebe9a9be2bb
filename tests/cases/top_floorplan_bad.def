# Top floorplan with one miss of each kind
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN akita_iq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 369936 264060 ) ;
COMPONENTS 9 ;
    - gen_tile\[0\].u_slow_tile slow_tile + FIXED ( 21792 4050 ) FS ;
    - gen_tile\[1\].u_slow_tile slow_tile + FIXED ( 109824 4050 ) FS ;
    - gen_tile\[2\].u_slow_tile slow_tile + FIXED ( 197856 4050 ) N ;
    - gen_tile\[3\].u_slow_tile slow_tile + FIXED ( 285888 4050 ) FS ;
    - gen_tile\[4\].u_slow_tile slow_tile + FIXED ( 109824 92070 ) N ;
    - gen_tile\[5\].u_slow_tile slow_tile + FIXED ( 197856 92070 ) N ;
    - gen_tile\[6\].u_slow_tile slow_tile + FIXED ( 289888 92070 ) N ;
    - gen_tile\[7\].u_slow_tile slow_tile + FIXED ( 21792 180090 ) N ;
    - stray_buffer BUFx4f_ASAP7_75t_L + PLACED ( 190000 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 120012 ) N ;
    - disp_valid[0] + NET disp_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 40020 263860 ) N ;
    - ld_valid[0] + NET ld_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 20020 263860 ) N ;
    - iss_valid[0] + NET iss_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 109836 175696 ) N ;
    - iss_valid[3] + NET iss_valid[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 150000 175696 ) N ;
END PINS
BLOCKAGES 18 ;
    - LAYER M1 RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - LAYER M2 RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - LAYER M3 RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - LAYER M4 RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - LAYER M5 RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - LAYER M6 RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - LAYER M7 RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - LAYER M9 RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - PLACEMENT RECT ( 105840 176040 ) ( 369936 264060 ) ;
    - PLACEMENT RECT ( 17808 0 ) ( 105840 88020 ) ;
    - PLACEMENT RECT ( 105840 0 ) ( 193872 88020 ) ;
    - PLACEMENT RECT ( 193872 0 ) ( 281904 88020 ) ;
    - PLACEMENT RECT ( 281904 0 ) ( 369936 88020 ) ;
    - PLACEMENT RECT ( 105840 88020 ) ( 193872 176040 ) ;
    - PLACEMENT RECT ( 193872 88020 ) ( 281904 176040 ) ;
    - PLACEMENT RECT ( 281904 88020 ) ( 369936 176040 ) ;
    - PLACEMENT RECT ( 17808 176040 ) ( 105840 264060 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 23000 ) ( 369936 23000 ) ;
    - VSS + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 27000 0 ) ( 27000 264060 ) ;
END SPECIALNETS
NETS 1 ;
    - iss_valid[0] ( PIN iss_valid[0] )
      + ROUTED M8 ( 109836 175696 ) ( 120000 * ) ;
END NETS
END DESIGN
