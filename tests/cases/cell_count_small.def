VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
- f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- g0 NAND2x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- b0 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N + SOURCE DIST ;
- FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 1080 ) N + SOURCE DIST ;
- DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N + SOURCE DIST ;
- u_bank fakeram_256x64 + FIXED ( 8000 4000 ) N ;
END COMPONENTS
END DESIGN
