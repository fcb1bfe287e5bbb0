VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 46000 46000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 815 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1000 42580 FS DO 815 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_ctx0 fakeregfile_128x64 + PLACED ( 2000 2000 ) FN + HALO 1000 1000 1000 1000 ;
- u_ctx1 fakeregfile_128x64 + PLACED ( 18360 2000 ) N + HALO 1000 1000 1000 1000 ;
- u_tag fakeram7_128x64 + PLACED ( 28000 2000 ) N + HALO 1000 1000 1000 1000 ;
- u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 40000 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 40000 ) N ;
- u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 8000 40000 ) N ;
- u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 11000 40000 ) N ;
- u_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 14000 40000 ) N ;
- u_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 17000 40000 ) N ;
- u_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
- u_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 23000 40000 ) N ;
END COMPONENTS
PINS 18 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 45952 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 24000 45952 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 4000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 45952 4000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 8000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 45952 8000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 12000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 45952 12000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 16000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 45952 16000 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 20000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 45952 20000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 24000 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 45952 24000 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 28000 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 45952 28000 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 32000 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 45952 32000 ) N ;
END PINS
NETS 18 ;
- clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ( u_flop4 CLK ) ( u_flop5 CLK ) ( u_flop6 CLK ) ( u_flop7 CLK ) ( u_ctx0 rclk ) ( u_ctx0 wclk ) ( u_ctx1 rclk ) ( u_ctx1 wclk ) ( u_tag clk ) ;
- scan_en ( PIN scan_en ) ( u_flop0 SE ) ( u_flop1 SE ) ( u_flop2 SE ) ( u_flop3 SE ) ( u_flop4 SE ) ( u_flop5 SE ) ( u_flop6 SE ) ( u_flop7 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) ;
- scan_out[0] ( u_flop0 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_flop1 SI ) ;
- scan_out[1] ( u_flop1 QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_flop2 SI ) ;
- scan_out[2] ( u_flop2 QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_flop3 SI ) ;
- scan_out[3] ( u_flop3 QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_flop4 SI ) ;
- scan_out[4] ( u_flop4 QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_flop5 SI ) ;
- scan_out[5] ( u_flop5 QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_flop6 SI ) ;
- scan_out[6] ( u_flop6 QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_flop7 SI ) ;
- scan_out[7] ( u_flop7 QN ) ( PIN scan_out[7] ) ;
END NETS
END DESIGN
