# Partition with two of its five logic cells in SLVT (40%), for checks-selftest
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eqm_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - logic1 INVx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - logic2 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - filler0 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
