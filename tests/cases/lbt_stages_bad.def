# A top cut down to the loopback registers: the first stage of bit 1 below
# the north strip and the second stage of bit 1 above the south margin. The
# outline, partition, RAM and scan rules fail as well, since none of that is
# drawn.
# expect lbt_stages
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdb_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40176 30000 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 1080 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 1350 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 432 1620 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 432 1890 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 432 2160 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 432 2430 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 432 2700 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 432 2970 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 432 3240 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 432 3510 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 432 3780 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 432 4050 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 432 4320 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 432 4590 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 432 4860 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 432 5130 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 432 5400 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 432 5670 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 432 5940 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 432 6210 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 432 6480 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 432 6750 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 432 7020 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 432 7290 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 432 7560 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 432 7830 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 432 8100 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 432 8370 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 432 8640 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 432 8910 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 432 9180 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 432 9450 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 432 9720 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 432 9990 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 432 10260 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 432 10530 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 432 10800 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 432 11070 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 432 11340 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 432 11610 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 432 11880 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 432 12150 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 432 12420 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 432 12690 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 432 12960 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 432 13230 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 432 13500 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 432 13770 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 432 14040 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 432 14310 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 432 14580 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 432 14850 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 432 15120 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 432 15390 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 432 15660 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 432 15930 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 432 16200 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 432 16470 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 432 16740 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 432 17010 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 432 17280 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 432 17550 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 432 17820 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 432 18090 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 432 18360 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 432 18630 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 432 18900 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 432 19170 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 432 19440 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 432 19710 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 432 19980 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 432 20250 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 432 20520 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 432 20790 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 432 21060 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 432 21330 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 432 21600 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 432 21870 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 432 22140 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 432 22410 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 432 22680 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 432 22950 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 432 23220 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 432 23490 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 432 23760 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 432 24030 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 432 24300 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 432 24570 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 432 24840 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 432 25110 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 432 25380 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 432 25650 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 432 25920 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 432 26190 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 432 26460 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 432 26730 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 432 27000 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 432 27270 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 432 27540 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 432 27810 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 432 28080 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 432 28350 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 432 28620 N DO 727 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 432 28890 FS DO 727 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 432 29160 N DO 727 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_lbt_pipe.lbt_stage\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 28620 ) FS ;
- u_lbt_pipe.lbt_stage\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 21600 10800 ) N ;
- u_lbt_pipe.lbt_out\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
- u_lbt_pipe.lbt_out\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 21600 20250 ) FS ;
END COMPONENTS
PINS 4 ;
- lbt_in[0] + NET lbt_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12012 29958 ) N ;
- lbt_in[1] + NET lbt_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 22092 29958 ) N ;
- lbt_out[0] + NET lbt_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12012 42 ) N ;
- lbt_out[1] + NET lbt_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 22092 42 ) N ;
END PINS
NETS 4 ;
- lbt_in[0] ( PIN lbt_in[0] ) + USE SIGNAL ;
- lbt_in[1] ( PIN lbt_in[1] ) + USE SIGNAL ;
- lbt_out[0] ( PIN lbt_out[0] ) + USE SIGNAL ;
- lbt_out[1] ( PIN lbt_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
