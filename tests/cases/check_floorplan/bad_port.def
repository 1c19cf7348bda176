# ----------------------------------------------------------------------
# bad_port.def                  Partition floorplan with known faults
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oduxc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150120 157140 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 2760 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 2760 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 2760 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - ram0 fakeregfile_128x64 + FIXED ( 19602 122976 ) N ;
    - ram1 fakeregfile_128x64 + FIXED ( 34992 122976 ) N ;
    - ram2 fakeregfile_128x64 + FIXED ( 50328 122976 ) FN ;
    - ram3 fakeregfile_128x64 + FIXED ( 65718 122976 ) N ;
    - ram4 fakeregfile_128x64 + FIXED ( 81054 60000 ) N ;
    - ram5 fakeregfile_128x64 + FIXED ( 96444 122976 ) N ;
    - ram6 fakeregfile_128x64 + FIXED ( 111780 122976 ) N ;
    - ram7 fakeregfile_128x64 + FIXED ( 120000 122976 ) N ;
    - cell_in_halo INVx1_ASAP7_75t_R + PLACED ( 18900 123120 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
END COMPONENTS
PINS 6 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 40000 157090 ) N ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 30000 50 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 20000 50 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -50 ) ( 12 50 ) + PLACED ( 75000 157090 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -50 ) ( 12 50 ) + PLACED ( 50 80000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -50 ) ( 12 50 ) + PLACED ( 50 50000 ) N ;
END PINS
NETS 6 ;
    - rx_data[0] ( PIN rx_data[0] ) + USE SIGNAL ;
    - rx_data[1] ( PIN rx_data[1] ) + USE SIGNAL ;
    - tx_data[0] ( PIN tx_data[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - ring_out_data[0] ( PIN ring_out_data[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
