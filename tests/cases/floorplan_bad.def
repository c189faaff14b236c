VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN parapet_rxa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 28620 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_heap.u_l6_even.u_macro fakeregfile_32x46 + FIXED ( 1080 1080 ) N ;
    - u_ingress.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_ingress.buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -10 ) ( 100 10 ) + PLACED ( 29900 15000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -10 -100 ) ( 10 100 ) + PLACED ( 15000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -10 -100 ) ( 10 100 ) + PLACED ( 16000 100 ) N ;
END PINS
NETS 3 ;
    - hdr_valid ( PIN hdr_valid ) ( u_ingress.first_stage D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.first_stage SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ingress.first_stage QN ) + USE SIGNAL ;
END NETS
END DESIGN
