VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN o21ai_and2_1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4140 2720 ) ;
ROW ROW_0 unithd 0 0 N DO 9 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - west sky130_fd_sc_hd__o21ai_0 + PLACED ( 0 0 ) N ;
    - east sky130_fd_sc_hd__and2_1 + PLACED ( 1840 0 ) N ;
END COMPONENTS
END DESIGN
