VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN digest_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 42 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_a sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - u_b sg13g2_buf_2 + PLACED ( 9600 0 ) FN ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 1890 ) N ;
END PINS
NETS 2 ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL ;
    - mid ( u_a Y ) ( u_b A ) + USE SIGNAL ;
END NETS
END DESIGN
