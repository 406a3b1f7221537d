# data[1] sits inside the die and result has no pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_off_edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + PLACED ( 10000 9856 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 5000 ) N ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 3000 4000 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -500 -5000 ) ( 500 5000 )
        + FIXED ( 15000 5000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - data[0] ( PIN data[0] ) + USE SIGNAL ;
    - data[1] ( PIN data[1] ) + USE SIGNAL ;
    - result ( PIN result ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
    - VDD + USE POWER ;
END SPECIALNETS
END DESIGN
