VERSION 5.8 ;
DESIGN leveler ;
COMPONENTS 2 ;
    - _100_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - _101_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
