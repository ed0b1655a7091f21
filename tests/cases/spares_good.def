# ============================================================
# spares_good.def : hand-made layout with two complete clusters
# ============================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 15 ;
- ram0 CASE_RAM + FIXED ( 30000 10000 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
- fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 500 0 ) N ;
- reg_a SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- reg_b SDFHx1_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
- gate_a ICGx1_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
- spare_c000_tielo TIELOx1_ASAP7_75t_R + FIXED ( 1000 2700 ) N ;
- spare_c000_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 1162 2700 ) N ;
- spare_c000_inv0 INVx1_ASAP7_75t_R + FIXED ( 1486 2700 ) N ;
- spare_c000_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 1000 2970 ) FS ;
- spare_c001_tielo TIELOx1_ASAP7_75t_R + FIXED ( 21000 10800 ) N ;
- spare_c001_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 21162 10800 ) N ;
- spare_c001_inv0 INVx1_ASAP7_75t_R + FIXED ( 21486 10800 ) N ;
- spare_c001_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 21000 11070 ) FS ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 0 ) N ;
- en + NET en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 11000 0 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 12000 0 ) N ;
- q + NET q_b + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 13000 0 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( gate_a CLK ) ( reg_a CLK ) ( ram0 clk ) + USE CLOCK ;
- gclk ( gate_a GCLK ) ( reg_b CLK ) + USE CLOCK ;
- en ( PIN en ) ( gate_a ENA ) ( gate_a SE ) ( reg_a SE ) ( reg_b SE ) + USE SIGNAL ;
- d ( PIN d ) ( reg_a D ) ( reg_a SI ) + USE SIGNAL ;
- q_a ( reg_a QN ) ( u_inv A ) + USE SIGNAL ;
- n_a ( u_inv Y ) ( reg_b D ) ( reg_b SI ) + USE SIGNAL ;
- q_b ( reg_b QN ) ( PIN q ) + USE SIGNAL ;
- spare_c000_tie ( spare_c000_tielo L ) ( spare_c000_nand2 A ) ( spare_c000_nand2 B ) ( spare_c000_inv0 A )
  ( spare_c000_flop0 CLK ) ( spare_c000_flop0 D ) ( spare_c000_flop0 SE ) ( spare_c000_flop0 SI ) + USE SIGNAL ;
- spare_c001_tie ( spare_c001_tielo L ) ( spare_c001_nand2 A ) ( spare_c001_nand2 B ) ( spare_c001_inv0 A )
  ( spare_c001_flop0 CLK ) ( spare_c001_flop0 D ) ( spare_c001_flop0 SE ) ( spare_c001_flop0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
