# Clock root buffer driving a second tree buffer over an M6 trunk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_m6 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 8000 ) ;

COMPONENTS 3 ;
- u_root BUFx4_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- u_far BUFx4_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 4320 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2200 0 ) N ;
END PINS

NETS 3 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK
  + ROUTED M5 ( 2200 0 ) ( 2200 2295 ) VIA45
    NEW M4 ( 2200 2295 ) VIA34
    NEW M3 ( 2200 2295 ) VIA23
    NEW M2 ( 2200 2295 ) VIA12 ;
- trunk ( u_root Y ) ( u_far A ) + USE CLOCK
  + ROUTED M1 ( 2340 2295 ) VIA12
    NEW M2 ( 2340 2295 ) VIA23
    NEW M3 ( 2340 2295 ) VIA34
    NEW M4 ( 2340 2295 ) VIA45
    NEW M5 ( 2340 2295 ) ( 2340 3000 ) VIA56
    NEW M6 ( 2340 3000 ) ( 16240 3000 ) VIA56
    NEW M5 ( 16240 3000 ) ( 16240 2295 ) VIA45
    NEW M4 ( 16240 2295 ) VIA34
    NEW M3 ( 16240 2295 ) VIA23
    NEW M2 ( 16240 2295 ) VIA12 ;
- leaf ( u_far Y ) ( u_flop CLK ) + USE CLOCK
  + ROUTED M2 ( 16380 2295 ) ( 16380 4500 ) VIA12 ;
END NETS

END DESIGN
