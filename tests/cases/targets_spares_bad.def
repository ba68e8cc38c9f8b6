VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wf_beam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 30 ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 16800 0 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 33600 0 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 50400 0 ) N ;
    - flop4 sg13g2_sdfrbpq_1 + PLACED ( 67200 0 ) N ;
    - flop5 sg13g2_sdfrbpq_1 + PLACED ( 84000 0 ) N ;
    - flop6 sg13g2_sdfrbpq_1 + PLACED ( 100800 0 ) N ;
    - flop7 sg13g2_sdfrbpq_1 + PLACED ( 117600 0 ) N ;
    - flop8 sg13g2_sdfrbpq_1 + PLACED ( 134400 0 ) N ;
    - flop9 sg13g2_sdfrbpq_1 + PLACED ( 151200 0 ) N ;
    - flop10 sg13g2_sdfrbpq_1 + PLACED ( 168000 0 ) N ;
    - flop11 sg13g2_sdfrbpq_1 + PLACED ( 184800 0 ) N ;
    - flop12 sg13g2_sdfrbpq_1 + PLACED ( 201600 0 ) N ;
    - flop13 sg13g2_sdfrbpq_1 + PLACED ( 218400 0 ) N ;
    - flop14 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) N ;
    - flop15 sg13g2_sdfrbpq_1 + PLACED ( 16800 3780 ) N ;
    - flop16 sg13g2_sdfrbpq_1 + PLACED ( 33600 3780 ) N ;
    - flop17 sg13g2_sdfrbpq_1 + PLACED ( 50400 3780 ) N ;
    - flop18 sg13g2_sdfrbpq_1 + PLACED ( 67200 3780 ) N ;
    - flop19 sg13g2_sdfrbpq_1 + PLACED ( 84000 3780 ) N ;
    - flop20 sg13g2_sdfrbpq_1 + PLACED ( 100800 3780 ) N ;
    - flop21 sg13g2_sdfrbpq_1 + PLACED ( 117600 3780 ) N ;
    - flop22 sg13g2_sdfrbpq_1 + PLACED ( 134400 3780 ) N ;
    - flop23 sg13g2_sdfrbpq_1 + PLACED ( 151200 3780 ) N ;
    - flop24 sg13g2_sdfrbpq_1 + PLACED ( 168000 3780 ) N ;
    - flop25 sg13g2_sdfrbpq_1 + PLACED ( 184800 3780 ) N ;
    - flop26 sg13g2_sdfrbpq_1 + PLACED ( 201600 3780 ) N ;
    - flop27 sg13g2_sdfrbpq_1 + PLACED ( 218400 3780 ) N ;
    - flop28 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - spare_c00_dff_clk_core_0 sg13g2_sdfrbpq_1 + PLACED ( 235200 3780 ) N ;
END COMPONENTS
END DESIGN
