VERSION 5.8 ;
DESIGN leveler ;
COMPONENTS 6 ;
    - _100_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - _101_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - hold3 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - hold4 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
