VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 3 ;
- clkbuf_root BUFx4_ASAP7_75t_L + PLACED ( 60000 29160 ) N ;
- clkbuf_leaf BUFx4_ASAP7_75t_L + PLACED ( 20000 9720 ) N ;
- flop DFFHQNx1_ASAP7_75t_L + PLACED ( 24000 9720 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 10016 49904 ) S ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK
  + ROUTED M5 ( 10016 49904 ) ( 10016 30000 )
    NEW M2 ( 10016 30000 ) ( 60000 30000 ) ;
- clknet_trunk ( clkbuf_root Y ) ( clkbuf_leaf A ) + USE CLOCK
  + ROUTED M6 ( 60000 30000 ) ( 60000 10000 )
    NEW M5 ( 60000 10000 ) ( 20000 10000 ) ;
- clknet_leaf ( clkbuf_leaf Y ) ( flop CLK ) + USE CLOCK
  + ROUTED M2 ( 20000 10000 ) ( 24000 10000 ) ;
END NETS
END DESIGN
