VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gusty_ceq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68000 28000 ) ;
ROW ROW_0 CoreSite 10000 10080 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13860 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 10000 10080 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 22960 10080 ) N ;
    - u_buf sg13g2_buf_4 + PLACED ( 10000 13860 ) FS ;
    - DECAP_0 sg13g2_decap_8 + PLACED ( 30000 10080 ) N ;
    - DECAP_1 sg13g2_decap_8 + PLACED ( 33360 10080 ) N ;
    - DECAP_2 sg13g2_decap_4 + PLACED ( 20000 13860 ) FS ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 40000 10080 ) N ;
    - FILLER_1 sg13g2_fill_8 + PLACED ( 40000 13860 ) FS ;
END COMPONENTS
END DESIGN
