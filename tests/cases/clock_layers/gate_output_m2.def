# Bad input: a root gate's output feeds a tree buffer over an M2 wire
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_output_m2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 8000 ) ;

COMPONENTS 3 ;
- u_gate ICGx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- u_far BUFx4_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 4320 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2200 0 ) N ;
END PINS

NETS 3 ;
- clk ( PIN clk ) ( u_gate CLK ) + USE CLOCK
  + ROUTED M5 ( 2200 0 ) ( 2200 2295 ) VIA45
    NEW M4 ( 2200 2295 ) VIA34
    NEW M3 ( 2200 2295 ) VIA23
    NEW M2 ( 2200 2295 ) VIA12 ;
- gated ( u_gate GCLK ) ( u_far A ) + USE CLOCK
  + ROUTED M2 ( 3500 2295 ) ( 16240 2295 ) VIA12 ;
- leaf ( u_far Y ) ( u_flop CLK ) + USE CLOCK
  + ROUTED M2 ( 16380 2295 ) ( 16380 4500 ) VIA12 ;
END NETS

END DESIGN
