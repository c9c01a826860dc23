VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - b NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
