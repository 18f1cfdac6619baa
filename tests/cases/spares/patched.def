VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leveler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - spare_00_inv_1_0 sg13g2_inv_1 + PLACED ( 10080 15120 ) N ;
    - spare_00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 12000 15120 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + PLACED ( 14880 15120 ) N ;
    - spare_00_tielo_1 sg13g2_tielo + PLACED ( 16800 15120 ) N ;
    - spare_00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 18900 ) FS ;
    - u_unit.state_reg sg13g2_sdfrbpq_1 + PLACED ( 40320 18900 ) FS ;
    - u_unit.next sg13g2_nand2_1 + PLACED ( 36480 15120 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_00_low_0 ( spare_00_tielo_0 L_LO ) ( spare_00_inv_1_0 A ) ( spare_00_nand2_1_0 A )
      ( u_unit.next B ) + USE SIGNAL
      + ROUTED Metal2 ( 15360 15500 ) ( * 17000 ) ( 36960 * ) ;
    - spare_00_low_1 ( spare_00_tielo_1 L_LO ) ( spare_00_nand2_1_0 B ) ( spare_00_sdfrbpq_1_0 D )
      ( spare_00_sdfrbpq_1_0 SCD ) ( spare_00_sdfrbpq_1_0 SCE ) ( spare_00_sdfrbpq_1_0 CLK )
      ( spare_00_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - u_unit.next_state ( u_unit.next Y ) ( u_unit.state_reg D ) + USE SIGNAL ;
    - u_unit.state ( u_unit.state_reg Q ) ( u_unit.next A ) + USE SIGNAL ;
    - eco_net_0 ( spare_00_inv_1_0 Y ) ( u_unit.state_reg SCE ) + USE SIGNAL ;
END NETS
END DESIGN
