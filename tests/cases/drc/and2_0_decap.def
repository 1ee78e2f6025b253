VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN and2_0_decap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4140 2720 ) ;
ROW ROW_0 unithd 0 0 N DO 9 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - west sky130_fd_sc_hd__and2_0 + PLACED ( 0 0 ) FN ;
    - east sky130_fd_sc_hd__decap_4 + PLACED ( 2300 0 ) N ;
END COMPONENTS
END DESIGN
