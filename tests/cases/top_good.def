# ============================================================
# top_good.def : hand-made top outline that meets its edge rules
# ============================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 887000 0 ) ( 887000 303600 ) ( 537000 303600 ) ( 537000 502000 ) ( 0 502000 ) ;
COMPONENTS 8 ;
- u_band2 smw_band + FIXED ( 8300 4000 ) FS ;
- u_band3 smw_band + FIXED ( 184000 4000 ) FS ;
- u_band5 smw_band + FIXED ( 359700 4000 ) FS ;
- u_band6 smw_band + FIXED ( 535400 4000 ) FS ;
- u_band7 smw_band + FIXED ( 711100 4000 ) FS ;
- u_band0 smw_band + FIXED ( 8300 303600 ) N ;
- u_band1 smw_band + FIXED ( 184000 303600 ) N ;
- u_band4 smw_band + FIXED ( 359700 303600 ) N ;
END COMPONENTS
PINS 9 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 700032 303600 ) N ;
- ts_load + NET ts_load + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 750048 303600 ) N ;
- trig_valid[0] + NET trig_valid[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 537000 400032 ) E ;
- band0_valid + NET band0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 400032 ) E ;
- band2_valid + NET band2_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 100032 0 ) N ;
- rec0_valid + NET rec0_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 887000 100032 ) W ;
- axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -12 -100 ) ( 12 0 ) + PLACED ( 100032 502000 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -12 -100 ) ( 12 0 ) + PLACED ( 200064 502000 ) S ;
- VDD + NET VDD + DIRECTION INOUT + USE POWER ;
END PINS
END DESIGN
