# ============================================================
# above.def  Outline at 63.2%, outline check must fail
# ============================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 842400 601720 ) ;
ROW ROW_0 CoreSite 10080 7910 FS DO 1690 BY 155 STEP 480 3780 ;
COMPONENTS 16 ;
    - u_sram_0 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 30000 7910 ) N ;
    - u_sram_1 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 30000 402310 ) MX ;
    - u_buffer_0 sg13g2_buf_1 + PLACED ( 30000 200000 ) N ;
    - u_buffer_1 sg13g2_buf_1 + PLACED ( 32400 200000 ) N ;
    - u_buffer_2 sg13g2_buf_1 + PLACED ( 34800 200000 ) N ;
    - u_buffer_3 sg13g2_buf_1 + PLACED ( 37200 200000 ) N ;
    - u_buffer_4 sg13g2_buf_1 + PLACED ( 39600 200000 ) N ;
    - u_buffer_5 sg13g2_buf_1 + PLACED ( 42000 200000 ) N ;
    - u_buffer_6 sg13g2_buf_1 + PLACED ( 44400 200000 ) N ;
    - u_buffer_7 sg13g2_buf_1 + PLACED ( 46800 200000 ) N ;
    - u_buffer_8 sg13g2_buf_1 + PLACED ( 49200 200000 ) N ;
    - u_buffer_9 sg13g2_buf_1 + PLACED ( 51600 200000 ) N ;
    - u_fill_0 sg13g2_fill_2 + PLACED ( 60000 203780 ) FS ;
    - u_fill_1 sg13g2_fill_2 + PLACED ( 61920 203780 ) FS ;
    - u_fill_2 sg13g2_fill_2 + PLACED ( 63840 203780 ) FS ;
    - u_fill_3 sg13g2_fill_2 + PLACED ( 65760 203780 ) FS ;
END COMPONENTS
END DESIGN
