# ============================================================
# band_bad.def : hand-made partition layout with five floorplan faults
# ============================================================
# u_ring_u_low2 is not mirrored, flop3 lies in a macro halo,
# scan_out[9] is on the north edge, test_mode is on M7, and the
# chain of scan_in[5] is open.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smw_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 167400 194400 ) ;
ROW ROW_0 asap7sc7p5t 864 2160 N DO 3068 BY 1 STEP 54 0 ;
ROW ROW_703 asap7sc7p5t 864 191970 FS DO 3068 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
- u_ring_u_low0 fakeram7_64x256 + FIXED ( 864 2160 ) FN ;
- u_ring_u_low1 fakeram7_64x256 + FIXED ( 864 49680 ) FN ;
- u_ring_u_low2 fakeram7_64x256 + FIXED ( 864 97200 ) N ;
- u_ring_u_low3 fakeram7_64x256 + FIXED ( 864 144720 ) FN ;
- u_ring_u_high0 fakeram7_64x256 + FIXED ( 133056 2160 ) N ;
- u_ring_u_high1 fakeram7_64x256 + FIXED ( 133056 49680 ) N ;
- u_ring_u_high2 fakeram7_64x256 + FIXED ( 133056 97200 ) N ;
- u_ring_u_high3 fakeram7_64x256 + FIXED ( 133056 144720 ) N ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 60048 2160 ) N ;
- flop1 SDFHx1_ASAP7_75t_R + PLACED ( 61668 2160 ) N ;
- flop2 SDFHx1_ASAP7_75t_R + PLACED ( 63288 2160 ) N ;
- flop3 SDFHx1_ASAP7_75t_R + PLACED ( 35100 2160 ) N ;
- flop4 SDFHx1_ASAP7_75t_R + PLACED ( 66528 2160 ) N ;
- flop5 SDFHx1_ASAP7_75t_R + PLACED ( 68148 2160 ) N ;
- flop6 SDFHx1_ASAP7_75t_R + PLACED ( 69768 2160 ) N ;
- flop7 SDFHx1_ASAP7_75t_R + PLACED ( 71388 2160 ) N ;
- flop8 SDFHx1_ASAP7_75t_R + PLACED ( 73008 2160 ) N ;
- flop9 SDFHx1_ASAP7_75t_R + PLACED ( 74628 2160 ) N ;
- buffer0 BUFx2_ASAP7_75t_R + PLACED ( 60048 2430 ) FS ;
- buffer1 BUFx2_ASAP7_75t_R + PLACED ( 61668 2430 ) FS ;
- buffer2 BUFx2_ASAP7_75t_R + PLACED ( 63288 2430 ) FS ;
- buffer3 BUFx2_ASAP7_75t_R + PLACED ( 64908 2430 ) FS ;
- buffer4 BUFx2_ASAP7_75t_R + PLACED ( 66528 2430 ) FS ;
- buffer5 BUFx2_ASAP7_75t_R + PLACED ( 68148 2430 ) FS ;
- buffer6 BUFx2_ASAP7_75t_R + PLACED ( 69768 2430 ) FS ;
- buffer7 BUFx2_ASAP7_75t_R + PLACED ( 71388 2430 ) FS ;
- buffer8 BUFx2_ASAP7_75t_R + PLACED ( 73008 2430 ) FS ;
- buffer9 BUFx2_ASAP7_75t_R + PLACED ( 74628 2430 ) FS ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 37044 2160 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 130032 2160 ) N ;
- tap2 TAPCELL_ASAP7_75t_R + PLACED ( 83052 2160 ) N ;
- tap3 TAPCELL_ASAP7_75t_R + PLACED ( 83052 2430 ) FS ;
END COMPONENTS
PINS 23 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 83700 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 40500 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -12 0 ) ( 12 100 ) + PLACED ( 42012 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 44028 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 46044 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 48060 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 50076 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 52092 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 54108 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 56124 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 58140 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 60156 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 62172 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 100044 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 102060 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 104076 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 106092 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 108108 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 110124 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 112140 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 114156 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 100 ) + PLACED ( 116172 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 0 ) + PLACED ( 118188 194400 ) S ;
END PINS
NETS 33 ;
- clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) ( flop8 CLK ) ( flop9 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ( flop4 SE ) ( flop5 SE ) ( flop6 SE ) ( flop7 SE ) ( flop8 SE ) ( flop9 SE ) + USE SIGNAL ;
- test_mode ( PIN test_mode ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( flop3 SI ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( flop4 SI ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( flop6 SI ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( flop7 SI ) + USE SIGNAL ;
- scan_in[8] ( PIN scan_in[8] ) ( flop8 SI ) + USE SIGNAL ;
- scan_in[9] ( PIN scan_in[9] ) ( flop9 SI ) + USE SIGNAL ;
- chain_0 ( flop0 QN ) ( buffer0 A ) + USE SIGNAL ;
- chain_1 ( flop1 QN ) ( buffer1 A ) + USE SIGNAL ;
- chain_2 ( flop2 QN ) ( buffer2 A ) + USE SIGNAL ;
- chain_3 ( flop3 QN ) ( buffer3 A ) + USE SIGNAL ;
- chain_4 ( flop4 QN ) ( buffer4 A ) + USE SIGNAL ;
- chain_5 ( flop5 QN ) ( buffer5 A ) + USE SIGNAL ;
- chain_6 ( flop6 QN ) ( buffer6 A ) + USE SIGNAL ;
- chain_7 ( flop7 QN ) ( buffer7 A ) + USE SIGNAL ;
- chain_8 ( flop8 QN ) ( buffer8 A ) + USE SIGNAL ;
- chain_9 ( flop9 QN ) ( buffer9 A ) + USE SIGNAL ;
- scan_out[0] ( buffer0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_out[1] ( buffer1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_out[2] ( buffer2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_out[3] ( buffer3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
- scan_out[4] ( buffer4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
- scan_out[5] ( buffer5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
- scan_out[6] ( buffer6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
- scan_out[7] ( buffer7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
- scan_out[8] ( buffer8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
- scan_out[9] ( buffer9 Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
END NETS
END DESIGN
