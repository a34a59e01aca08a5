VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
PINS 7 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 5412 0 ) N ;
  - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 4332 ) N ;
  - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 6492 ) N ;
  - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 10800 4332 ) N ;
  - data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 10800 6492 ) N ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + LAYER M9 ( -800 -4400 ) ( 800 4400 ) + FIXED ( 2800 5400 ) N ;
  - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + LAYER M9 ( -800 -4400 ) ( 800 4400 ) + FIXED ( 8000 5400 ) N ;
END PINS
SPECIALNETS 2 ;
  - VDD ( PIN VDD ) + USE POWER ;
  - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
  - clk ( PIN clk ) + USE SIGNAL ;
  - data_in[0] ( PIN data_in[0] ) + USE SIGNAL ;
  - data_in[1] ( PIN data_in[1] ) + USE SIGNAL ;
  - data_out[0] ( PIN data_out[0] ) + USE SIGNAL ;
  - data_out[1] ( PIN data_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
