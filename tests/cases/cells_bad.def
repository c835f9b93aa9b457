# A lane with two hold buffers among five cells and two SLVT flops, and a
# tap and an SLVT filler that neither share may count.
# expect hold mdb_lane
# expect slvt mdb_lane
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 184 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- hold1 BUFx4_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- first_flop SDFHx1_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
- second_flop SDFHx1_ASAP7_75t_SL + PLACED ( 1080 810 ) FS ;
- inverter INVx1_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 432 540 ) N ;
- filler FILLER_ASAP7_75t_SL + PLACED ( 5400 810 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
