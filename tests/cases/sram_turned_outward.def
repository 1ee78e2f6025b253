VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hwange_txa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 5394720 ) ;
ROW ROW_0 unithd 10120 10880 N DO 3651 BY 1 STEP 460 0 ;
ROW ROW_1974 unithd 10120 5380160 N DO 3651 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
    - u_slot_buffer.u_sram_a0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40120 212160 ) FN ;
    - u_slot_buffer.u_sram_a1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40120 695160 ) S ;
    - u_slot_buffer.u_sram_a2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40120 1178160 ) N ;
    - u_slot_buffer.u_sram_a3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40120 1661160 ) S ;
    - u_slot_buffer.u_sram_a4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40120 2144160 ) FN ;
    - u_slot_buffer.u_sram_a5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40120 2627160 ) S ;
    - u_slot_buffer.u_sram_b0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 976480 212160 ) N ;
    - u_slot_buffer.u_sram_b1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 976480 695160 ) FS ;
    - u_slot_buffer.u_sram_b2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 976480 1178160 ) N ;
    - u_slot_buffer.u_sram_b3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 976480 1661160 ) FS ;
    - u_slot_buffer.u_sram_b4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 976480 2144160 ) N ;
    - u_slot_buffer.u_sram_b5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 976480 2627160 ) FS ;
END COMPONENTS
END DESIGN
