# A derivative top whose one hold buffer takes 8.6% of the cell area, above
# its bar of under 8%, and two of its four cells SLVT.
# expect hold mdb_core_c16
# expect slvt mdb_core_c16
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdb_core_c16 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 184 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- first_flop SDFHx1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
- second_flop SDFHx1_ASAP7_75t_SL + PLACED ( 1080 810 ) FS ;
- inverter INVx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
