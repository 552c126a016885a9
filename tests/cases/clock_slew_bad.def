VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120960 20160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
    - clock_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4968 1350 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 10584 1350 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 13392 1080 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1350 ) FS ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 19008 1080 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 21816 1350 ) FS ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 24624 1080 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 27432 1350 ) FS ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 1080 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 33048 1350 ) FS ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 35856 1080 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 38664 1350 ) FS ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 41472 1080 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 1350 ) FS ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 47088 1080 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 49896 1350 ) FS ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 52704 1080 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 55512 1350 ) FS ;
    - flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 58320 1080 ) N ;
    - flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 61128 1350 ) FS ;
    - flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 63936 1080 ) N ;
    - flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 66744 1350 ) FS ;
    - flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 69552 1080 ) N ;
    - flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 72360 1350 ) FS ;
    - flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 75168 1080 ) N ;
    - flop_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 77976 1350 ) FS ;
    - flop_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 80784 1080 ) N ;
    - flop_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 83592 1350 ) FS ;
    - flop_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 86400 1080 ) N ;
    - flop_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 89208 1350 ) FS ;
    - flop_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 92016 1080 ) N ;
    - flop_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 94824 1350 ) FS ;
    - flop_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 97632 1080 ) N ;
    - flop_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 100440 1350 ) FS ;
    - flop_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 103248 1080 ) N ;
    - flop_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 106056 1350 ) FS ;
    - flop_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 108864 1080 ) N ;
    - flop_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 111672 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1215 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clock_inverter A ) + USE SIGNAL ;
    - clk_leaves ( clock_inverter Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) ( flop_24 CLK ) ( flop_25 CLK ) ( flop_26 CLK ) ( flop_27 CLK ) ( flop_28 CLK ) ( flop_29 CLK ) ( flop_30 CLK ) ( flop_31 CLK ) ( flop_32 CLK ) ( flop_33 CLK ) ( flop_34 CLK ) ( flop_35 CLK ) ( flop_36 CLK ) ( flop_37 CLK ) ( flop_38 CLK ) ( flop_39 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
