VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rize_wf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 300000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 3500 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_beam0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10000 50000 ) N ;
    - u_beam1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 854480 50000 ) N ;
    - _01_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
