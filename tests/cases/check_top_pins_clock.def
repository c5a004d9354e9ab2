VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 798552 165240 ) ;
PINS 17 ;
    - port0_wake + NET port0_wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 29676 200 ) N ;
    - port1_wake + NET port1_wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 120972 200 ) N ;
    - port2_wake + NET port2_wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 212268 200 ) N ;
    - port3_wake + NET port3_wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 303564 200 ) N ;
    - rmt_req_valid + NET rmt_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 366180 200 ) N ;
    - clk_px + NET clk_px + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 399248 200 ) N ;
    - clk_d2d + NET clk_d2d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 400272 200 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 401296 200 ) N ;
    - rst_px_n + NET rst_px_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 402256 200 ) N ;
    - port4_wake + NET port4_wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 433260 200 ) N ;
    - port5_wake + NET port5_wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 524556 200 ) N ;
    - port6_wake + NET port6_wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 615852 200 ) N ;
    - port7_wake + NET port7_wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 707148 200 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 200 88848 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 69012 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 798352 69012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 400284 165040 ) N ;
END PINS
NETS 17 ;
    - port0_wake ( PIN port0_wake ) ;
    - port1_wake ( PIN port1_wake ) ;
    - port2_wake ( PIN port2_wake ) ;
    - port3_wake ( PIN port3_wake ) ;
    - rmt_req_valid ( PIN rmt_req_valid ) ;
    - clk_px ( PIN clk_px ) ;
    - clk_d2d ( PIN clk_d2d ) ;
    - scan_clk ( PIN scan_clk ) ;
    - rst_px_n ( PIN rst_px_n ) ;
    - port4_wake ( PIN port4_wake ) ;
    - port5_wake ( PIN port5_wake ) ;
    - port6_wake ( PIN port6_wake ) ;
    - port7_wake ( PIN port7_wake ) ;
    - clk_ring ( PIN clk_ring ) ;
    - ring_in_valid ( PIN ring_in_valid ) ;
    - ring_out_valid ( PIN ring_out_valid ) ;
    - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
