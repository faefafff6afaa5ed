VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_pin_gaps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 110000 ) ;
COMPONENTS 1 ;
    - u_bank4.u_ram fakeram_256x128 + FIXED ( 410841 16224 ) N ;
END COMPONENTS
END DESIGN
