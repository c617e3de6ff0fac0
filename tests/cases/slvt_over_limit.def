# Test input for the SLVT share check: 2 of 5 logic cells are SLVT (40%), above the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv1 INVx2_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - u_and0 AND2x2_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - u_or0 OR2x2_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) N ;
    - u_fill0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 1350 ) N ;
    - u_fill1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1350 1350 ) N ;
END COMPONENTS
END DESIGN
