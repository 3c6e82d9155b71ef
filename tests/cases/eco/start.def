VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
    - u_b sg13g2_nand2_1 + PLACED ( 2440 3780 ) N ;
    - u_c sg13g2_buf_1 + PLACED ( 4000 7560 ) FS ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 480 3780 ) N ;
END COMPONENTS
END DESIGN
