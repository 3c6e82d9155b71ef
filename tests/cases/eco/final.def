VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
    - u_b sg13g2_nand2_1 + PLACED ( 2920 3780 ) N ;
    - eco_0 sg13g2_and2_1 + PLACED ( 6000 7560 ) FS ;
    - u_new$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 8000 7560 ) FS ;
END COMPONENTS
END DESIGN
