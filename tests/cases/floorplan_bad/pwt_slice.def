VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwt_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 165000 ) ;
COMPONENTS 5 ;
    - u_line_low fakeram_256x128 + PLACED ( 1080 30000 ) N ;
    - u_byte_enable fakeram7_128x64 + PLACED ( 1080 140000 ) FN ;
    - u_address fakeram_32x46 + PLACED ( 70000 150000 ) N ;
    - stray INVx1_ASAP7_75t_L + PLACED ( 18500 40000 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 7 ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 20000 0 ) N ;
    - xmit_valid + NET xmit_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 40000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 41000 0 ) N ;
    - debug_probe + NET debug_probe + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 50000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 0 ) ( 60 160000 ) + FIXED ( 10000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M5 ( -60 0 ) ( 60 160000 ) + FIXED ( 12000 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - wr_valid ( PIN wr_valid ) ( stray A ) + USE SIGNAL ;
    - xmit_valid ( PIN xmit_valid ) ( stray Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - debug_probe ( PIN debug_probe ) ( chain_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
