VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prf_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u_result_queue.valid_n INVx1_ASAP7_75t_R + PLACED ( 10000 2700 ) N ;
END COMPONENTS
PINS 2 ;
    - iss_valid + NET iss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 9000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 11000 0 ) N ;
END PINS
NETS 3 ;
    - iss_valid ( PIN iss_valid ) ( u_result_queue.valid_n A ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
    - valid_n ( u_result_queue.valid_n Y ) + USE SIGNAL ;
END NETS
END DESIGN
