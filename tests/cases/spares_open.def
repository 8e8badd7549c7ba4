VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_open ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 18 ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - spare_00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - spare_00_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2754 1080 ) N ;
    - spare_00_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - spare_00_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - spare_00_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 4752 1080 ) N ;
    - spare_00_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
    - spare_00_inv0 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - spare_00_inv1 INVx1_ASAP7_75t_R + PLACED ( 5562 1080 ) N ;
    - spare_00_aoi AOI21x1_ASAP7_75t_R + PLACED ( 5724 1080 ) N ;
    - spare_00_oai OAI21x1_ASAP7_75t_R + PLACED ( 6156 1080 ) N ;
    - spare_00_xor XOR2x1_ASAP7_75t_R + PLACED ( 6588 1080 ) N ;
    - spare_00_buf0 BUFx2_ASAP7_75t_R + PLACED ( 7236 1080 ) N ;
    - spare_00_buf1 BUFx2_ASAP7_75t_R + PLACED ( 7506 1080 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - u_load INVx1_ASAP7_75t_SL + PLACED ( 4428 2160 ) FS ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 4590 2160 ) FS ;
END COMPONENTS
NETS 3 ;
    - spare_00_high ( spare_00_tiehi H ) ( spare_00_nand0 A ) ( spare_00_nand0 B ) ( spare_00_nand1 A )
      ( spare_00_nand1 B ) ( spare_00_aoi A1 ) ( spare_00_aoi A2 ) ( spare_00_aoi B ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tielo L ) ( spare_00_flop0 CLK ) ( spare_00_flop0 D ) ( spare_00_flop0 SE )
      ( spare_00_flop0 SI ) ( spare_00_flop1 CLK ) ( spare_00_flop1 D ) ( spare_00_flop1 SE ) ( spare_00_flop1 SI )
      ( spare_00_nor0 A ) ( spare_00_nor0 B ) ( spare_00_nor1 A ) ( spare_00_nor1 B ) ( spare_00_inv1 A )
      ( spare_00_oai A1 ) ( spare_00_oai A2 ) ( spare_00_oai B ) ( spare_00_xor A ) ( spare_00_xor B )
      ( spare_00_buf0 A ) ( spare_00_buf1 A ) + USE SIGNAL ;
    - fix_0 ( spare_00_nand1 Y ) ( u_load A ) + USE SIGNAL ;
END NETS
END DESIGN
