# ============================================================================
# mixed_clocks.def : one chain of two flops on two clocks
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 2 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 5358 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 5358 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 5358 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 42 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - middle ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
END NETS
END DESIGN
