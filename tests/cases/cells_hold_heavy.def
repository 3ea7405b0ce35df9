# Partition whose hold buffers and delay cell outweigh 8% of its logic area, for checks-selftest
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eqm_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - logic1 INVx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - delay0 HB1xp67_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
