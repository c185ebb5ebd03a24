VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prf_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 10260 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank.gen_port\[0\].u_regfile.u_macro fakeregfile_64x64 + FIXED ( 0 10000 ) N ;
    - u_bank.gen_port\[1\].u_regfile.u_macro fakeregfile_64x64 + FIXED ( 18080 10000 ) N ;
    - u_issue.stage_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 2700 ) N ;
    - u_issue.stage_uid_q SDFHx1_ASAP7_75t_R + PLACED ( 21000 2700 ) N ;
END COMPONENTS
PINS 6 ;
    - iss_valid + NET iss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 5000 ) N ;
    - xbar_e_data_in[0] + NET xbar_e_data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 45012 ) N ;
    - xbar_e_data_out[0] + NET xbar_e_data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + FIXED ( 40000 45060 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 84 )
        + FIXED ( 21000 0 ) N ;
END PINS
NETS 5 ;
    - iss_valid ( PIN iss_valid ) ( u_issue.stage_valid_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_issue.stage_valid_q SI ) + USE SIGNAL ;
    - stage_valid ( u_issue.stage_valid_q QN ) ( u_issue.stage_uid_q SI ) + USE SIGNAL ;
    - stage_uid ( u_issue.stage_uid_q QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
