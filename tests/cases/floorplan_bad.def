VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 1080 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 1350 FS DO 184 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- first_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- second_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
END COMPONENTS
PINS 9 ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2004 10758 ) N ;
- rclk + NET rclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3012 10758 ) N ;
- dq_rd_data[0] + NET dq_rd_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4020 10758 ) N ;
- rd_pop + NET rd_pop + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5028 42 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6036 10758 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7044 10758 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -42 -16 ) ( 42 16 ) + PLACED ( 10758 5000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8052 10758 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9060 10758 ) N ;
END PINS
NETS 9 ;
- hclk ( PIN hclk ) ( first_flop CLK ) + USE SIGNAL ;
- rclk ( PIN rclk ) ( second_flop CLK ) + USE SIGNAL ;
- dq_rd_data[0] ( PIN dq_rd_data[0] ) ( first_flop D ) + USE SIGNAL ;
- rd_pop ( PIN rd_pop ) ( second_flop D ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
- chain_link ( first_flop QN ) ( second_flop SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( second_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
