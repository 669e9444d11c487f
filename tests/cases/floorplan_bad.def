# Floorplan that breaks the targets: a 1.5:1 outline, an SRAM off the
# manufacturing grid and turned, a port-0 pin on the east edge, a pin on
# the south edge and no scan chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 6000 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 500002 600000 ) FN ;
    - u_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 495000 600000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 20240 10880 ) N ;
END COMPONENTS
PINS 3 ;
    - p0_req_valid + NET p0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 2999000 1500000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 1500000 245 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 1600000 1999200 ) N ;
END PINS
NETS 3 ;
    - p0_req_valid ( PIN p0_req_valid ) ( u_flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
