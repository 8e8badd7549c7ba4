VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lockup ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 7 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - lockup DLLx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - out0 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - third SDFHx1_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - fourth SDFHx1_ASAP7_75t_R
      + PLACED ( 4320 2160 ) FS ;
    - out1 BUFx2_ASAP7_75t_R + PLACED ( 6480 2160 ) FS ;
END COMPONENTS
END DESIGN
