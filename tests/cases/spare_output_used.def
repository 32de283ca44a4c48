VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
- spare_01_nand_0 NAND2x1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
- spare_01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 1620 1080 ) N ;
- spare_01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 1944 1080 ) N ;
- g0 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
NETS 3 ;
- spare_01_one ( spare_01_tiehi H ) ( spare_01_nand_0 A ) ( spare_01_nand_0 B ) ;
- spare_01_zero ( spare_01_tielo L ) ;
- used ( spare_01_nand_0 Y ) ( g0 A ) ;
END NETS
END DESIGN
