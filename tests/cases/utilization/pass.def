VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 CoreSite 8000 2000 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 8000 5780 N DO 50 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - fill0 sg13g2_fill_2 + PLACED ( 31040 5780 ) N ;
    - flop0 sg13g2_dfrbpq_1 + PLACED ( 8000 2000 ) N ;
    - flop1 sg13g2_dfrbpq_1 + PLACED ( 20960 2000 ) N ;
END COMPONENTS
END DESIGN
