VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224160 151200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 149850 N DO 4111 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_core.u_data0.u_macro fakeram7_256x256 + FIXED ( 1080 66000 ) N ;
- u_core.u_data1.u_macro fakeram7_256x256 + FIXED ( 60000 66960 ) N ;
- u_core.u_data2.u_macro fakeram7_256x256 + FIXED ( 130000 66960 ) FN ;
- u_core.u_data3.u_macro fakeram7_256x256 + FIXED ( 189830 66960 ) N ;
- u_core.u_tag0.u_macro fakeram7_128x64 + FIXED ( 100000 129360 ) N ;
- u_core.u_tag1.u_macro fakeram7_128x64 + FIXED ( 100000 107760 ) N ;
- u_core.u_line_buffer.u_macro_low fakeregfile_64x64 + FIXED ( 103720 1080 ) N ;
- u_core.u_line_buffer.u_macro_high fakeregfile_64x64 + FIXED ( 112080 1080 ) FN ;
END COMPONENTS
PINS 3 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 50016 151104 ) S ;
- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 224064 20016 ) W ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 30000 151104 ) S ;
END PINS
NETS 3 ;
- req_valid ( PIN req_valid ) ;
- rsp_valid ( PIN rsp_valid ) ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
