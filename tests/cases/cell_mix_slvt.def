VERSION 5.8 ;
DESIGN cell_mix_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
- u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_b INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- u_c INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- u_d INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- u_e TAPCELL_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
