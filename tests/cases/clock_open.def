VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
- f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- f1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
- f2 DFFHQNx1_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
- clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 2160 ) N ;
- data + NET data + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 4320 ) N ;
END PINS
NETS 4 ;
- core_clk ( PIN core_clk ) ( clock_buffer A ) ;
- clock_leaf ( clock_buffer Y ) ( f0 CLK ) ( f1 CLK ) ;
- clock_open ( f2 CLK ) ;
- data ( PIN data ) ( f0 D ) ( f1 D ) ( f2 D ) ;
END NETS
END DESIGN
