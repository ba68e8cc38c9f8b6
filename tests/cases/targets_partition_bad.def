VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wf_beam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800160 400680 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 0 396900 FS DO 1667 BY 1 STEP 480 0 ;
COMPONENTS 31 ;
    - u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 200000 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 1920 0 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 3840 0 ) N ;
    - hold3 sg13g2_buf_1 + PLACED ( 5760 0 ) N ;
    - hold4 sg13g2_buf_1 + PLACED ( 7680 0 ) N ;
    - hold5 sg13g2_buf_1 + PLACED ( 9600 0 ) N ;
    - hold6 sg13g2_buf_1 + PLACED ( 11520 0 ) N ;
    - hold7 sg13g2_buf_1 + PLACED ( 13440 0 ) N ;
    - hold8 sg13g2_buf_1 + PLACED ( 15360 0 ) N ;
    - hold9 sg13g2_buf_1 + PLACED ( 17280 0 ) N ;
    - hold10 sg13g2_buf_1 + PLACED ( 19200 0 ) N ;
    - _01_ sg13g2_nand2_1 + PLACED ( 31920 0 ) N ;
    - _02_ sg13g2_nand2_1 + PLACED ( 33840 0 ) N ;
    - _03_ sg13g2_nand2_1 + PLACED ( 35760 0 ) N ;
    - _04_ sg13g2_nand2_1 + PLACED ( 37680 0 ) N ;
    - _05_ sg13g2_nand2_1 + PLACED ( 39600 0 ) N ;
    - _06_ sg13g2_nand2_1 + PLACED ( 41520 0 ) N ;
    - _07_ sg13g2_nand2_1 + PLACED ( 43440 0 ) N ;
    - _08_ sg13g2_nand2_1 + PLACED ( 45360 0 ) N ;
    - _09_ sg13g2_nand2_1 + PLACED ( 47280 0 ) N ;
    - _010_ sg13g2_nand2_1 + PLACED ( 49200 0 ) N ;
    - _011_ sg13g2_nand2_1 + PLACED ( 51120 0 ) N ;
    - _012_ sg13g2_nand2_1 + PLACED ( 53040 0 ) N ;
    - _013_ sg13g2_nand2_1 + PLACED ( 54960 0 ) N ;
    - _014_ sg13g2_nand2_1 + PLACED ( 56880 0 ) N ;
    - _015_ sg13g2_nand2_1 + PLACED ( 58800 0 ) N ;
    - _016_ sg13g2_nand2_1 + PLACED ( 60720 0 ) N ;
    - _017_ sg13g2_nand2_1 + PLACED ( 62640 0 ) N ;
    - _018_ sg13g2_nand2_1 + PLACED ( 64560 0 ) N ;
    - _019_ sg13g2_nand2_1 + PLACED ( 66480 0 ) N ;
    - _020_ sg13g2_nand2_1 + PLACED ( 68400 0 ) N ;
END COMPONENTS
END DESIGN
