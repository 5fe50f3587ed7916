VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gusty_ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420000 28000 ) ;
ROW ROW_0 CoreSite 10000 10080 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13860 FS DO 833 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 200000 10080 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 220000 10080 ) N ;
    - spare_000_nand2_0 sg13g2_nand2_1 + PLACED ( 10000 10080 ) N ;
    - spare_000_inv_0 sg13g2_inv_1 + PLACED ( 11920 10080 ) N ;
    - spare_000_tie_0 sg13g2_tielo + PLACED ( 13360 10080 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 300000 13860 ) FS ;
END COMPONENTS
END DESIGN
