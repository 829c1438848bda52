VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stitched_spare ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60720 21760 ) ;
ROW ROW_0 unithd 5520 5440 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 108 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 108 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 108 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - scan_flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5520 5440 ) N ;
    - scan_flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 28520 5440 ) N ;
    - spare_f90_flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 17020 5440 ) N ;
    - spare_f90_flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 17020 8160 ) FS ;
    - spare_f90_tie sky130_fd_sc_hd__conb_1 + PLACED ( 28520 8160 ) FS ;
    - version_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 40020 10880 ) N ;
    - version_tie_1 sky130_fd_sc_hd__conb_1 + PLACED ( 41400 10880 ) N ;
    - version_tie_2 sky130_fd_sc_hd__conb_1 + PLACED ( 42780 10880 ) N ;
    - version_tie_3 sky130_fd_sc_hd__conb_1 + PLACED ( 44160 10880 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 55890 242 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 4830 242 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 7590 242 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 10350 242 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 13110 242 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 37030 242 ) N ;
    - version[0] + NET version[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -243 ) ( 70 242 )
        + PLACED ( 40710 21518 ) N ;
    - version[1] + NET version[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -243 ) ( 70 242 )
        + PLACED ( 42090 21518 ) N ;
    - version[2] + NET version[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -243 ) ( 70 242 )
        + PLACED ( 43470 21518 ) N ;
    - version[3] + NET version[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -243 ) ( 70 242 )
        + PLACED ( 44850 21518 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( scan_flop_0 CLK ) ( spare_f90_flop_0 CLK ) ( scan_flop_1 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( scan_flop_0 RESET_B ) ( scan_flop_1 RESET_B ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( scan_flop_0 D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_flop_0 SCE ) ( spare_f90_flop_0 SCE ) ( scan_flop_1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SCD ) + USE SIGNAL ;
    - scan_flop_0_q ( scan_flop_0 Q ) ( spare_f90_flop_0 SCD ) ( scan_flop_1 D ) + USE SIGNAL ;
    - spare_f90_flop_0_q ( spare_f90_flop_0 Q ) ( scan_flop_1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_flop_1 Q ) + USE SIGNAL ;
    - spare_f90_tie_hi ( spare_f90_tie HI ) ( spare_f90_flop_0 RESET_B ) ( spare_f90_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_f90_tie_lo ( spare_f90_tie LO ) ( spare_f90_flop_0 D ) ( spare_f90_flop_1 D ) ( spare_f90_flop_1 SCD )
      ( spare_f90_flop_1 SCE ) ( spare_f90_flop_1 CLK ) + USE SIGNAL ;
    - version_tie_0_hi ( version_tie_0 HI ) ( PIN version[0] ) + USE SIGNAL ;
    - version_tie_1_lo ( version_tie_1 LO ) ( PIN version[1] ) + USE SIGNAL ;
    - version_tie_2_hi ( version_tie_2 HI ) ( PIN version[2] ) + USE SIGNAL ;
    - version_tie_3_lo ( version_tie_3 LO ) ( PIN version[3] ) + USE SIGNAL ;
END NETS
END DESIGN
