VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prospero_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230000 40000 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 438 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 438 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 FS DO 438 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 N DO 438 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - spare_000_dfrbpq_0 sg13g2_dfrbpq_1 + PLACED ( 20160 10080 ) FS ;
    - spare_000_mux2_0 sg13g2_mux2_1 + PLACED ( 33600 10080 ) FS ;
    - spare_000_buf_0 sg13g2_buf_4 + PLACED ( 38400 10080 ) FS ;
    - spare_000_a21oi_0 sg13g2_a21oi_1 + PLACED ( 42240 10080 ) FS ;
    - spare_000_o21ai_0 sg13g2_o21ai_1 + PLACED ( 20160 13860 ) N ;
    - spare_000_nand2_0 sg13g2_nand2_1 + PLACED ( 22560 13860 ) N ;
    - spare_000_nand2_1 sg13g2_nand2_1 + PLACED ( 24480 13860 ) N ;
    - spare_000_nor2_0 sg13g2_nor2_1 + PLACED ( 26400 13860 ) N ;
    - spare_000_nor2_1 sg13g2_nor2_1 + PLACED ( 28320 13860 ) N ;
    - spare_000_inv_0 sg13g2_inv_2 + PLACED ( 30240 13860 ) N ;
    - spare_000_inv_1 sg13g2_inv_2 + PLACED ( 32160 13860 ) N ;
    - spare_000_tielo sg13g2_tielo + PLACED ( 34080 13860 ) N ;
    - spare_000_tiehi sg13g2_tiehi + PLACED ( 36000 13860 ) N ;
    - _051234_ sg13g2_nand2_1 + PLACED ( 60000 13860 ) N ;
    - _051235_ sg13g2_inv_1 + PLACED ( 62400 13860 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_000_low ( spare_000_tielo L_LO ) ( spare_000_dfrbpq_0 RESET_B ) ( spare_000_dfrbpq_0 D ) ( spare_000_dfrbpq_0 CLK ) ( spare_000_mux2_0 A0 ) ( spare_000_mux2_0 A1 ) ( spare_000_mux2_0 S ) ( spare_000_a21oi_0 A1 ) ( spare_000_a21oi_0 A2 ) ( spare_000_a21oi_0 B1 ) ( spare_000_o21ai_0 A1 ) ( spare_000_o21ai_0 A2 ) ( spare_000_o21ai_0 B1 ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B ) ( spare_000_nand2_1 A ) ( spare_000_inv_0 A ) ( spare_000_inv_1 A ) + USE SIGNAL ;
    - spare_000_high ( spare_000_tiehi L_HI ) ( spare_000_buf_0 A ) ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B ) ( spare_000_nor2_1 A ) ( spare_000_nor2_1 B ) + USE SIGNAL ;
    - _000123_ ( _051234_ Y ) ( _051235_ A ) ( spare_000_nand2_1 B ) + USE SIGNAL ;
    - _000124_ ( _051235_ Y ) ( _051234_ A ) + USE SIGNAL ;
END NETS
END DESIGN
