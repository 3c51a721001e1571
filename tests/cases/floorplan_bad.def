# A deliberately wrong floorplan for the floorplan check: replica 0 is turned
# to R0 and sits on the east edge, and the sample pins are on the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN echo_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 174690 136080 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3155 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t 2160 133650 N DO 3155 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_delay_line.u_replica0.u_macro fakeram_256x128 + FIXED ( 155810 2160 ) N ;
- u_delay_line.u_replica1.u_macro fakeram_256x128 + FIXED ( 155810 90000 ) N ;
- u_scatter_ingest.u_table0.u_macro fakeram_256x64 + FIXED ( 20000 91920 ) FN ;
- u_scatter_ingest.u_table1.u_macro fakeram_256x64 + FIXED ( 56720 91920 ) N ;
- u_range_sort.u_list.u_macro fakeram_256x64 + FIXED ( 95000 91920 ) FN ;
- u_range_sort.u_counts.u_macro fakeram7_256x32 + FIXED ( 131720 91920 ) N ;
END COMPONENTS

PINS 3 ;
- rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 60000 135980 ) N ;
- casc_out_valid + NET casc_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 174590 120000 ) W ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 87000 100 ) S ;
END PINS

NETS 3 ;
- rx_valid ( PIN rx_valid ) ;
- casc_out_valid ( PIN casc_out_valid ) ;
- clk ( PIN clk ) ;
END NETS

END DESIGN
