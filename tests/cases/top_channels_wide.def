# Placed top with a 12 um channel and a buffer in the middle channel
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN akita_iq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340000 240000 ) ;
COMPONENTS 9 ;
    - gen_tile\[0\].u_slow_tile slow_tile + FIXED ( 30000 4000 ) FS ;
    - gen_tile\[1\].u_slow_tile slow_tile + FIXED ( 108000 4000 ) FS ;
    - gen_tile\[2\].u_slow_tile slow_tile + FIXED ( 186000 4000 ) FS ;
    - gen_tile\[3\].u_slow_tile slow_tile + FIXED ( 268000 4000 ) FS ;
    - gen_tile\[4\].u_slow_tile slow_tile + FIXED ( 108000 82000 ) N ;
    - gen_tile\[5\].u_slow_tile slow_tile + FIXED ( 186000 82000 ) N ;
    - gen_tile\[6\].u_slow_tile slow_tile + FIXED ( 268000 82000 ) N ;
    - gen_tile\[7\].u_slow_tile slow_tile + FIXED ( 30000 160000 ) N ;
    - wire_buffer BUFx4f_ASAP7_75t_L + PLACED ( 150000 76000 ) N ;
END COMPONENTS
END DESIGN
