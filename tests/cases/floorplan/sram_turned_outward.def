VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hwange_txa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 5895200 ) ;
ROW ROW_0 unithd 10120 10880 N DO 3651 BY 1 STEP 460 0 ;
ROW ROW_2158 unithd 10120 5880640 N DO 3651 BY 1 STEP 460 0 ;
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
PINS 176 ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3858660 ) N ;
    - apb_paddr[10] + NET apb_paddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4078980 ) N ;
    - apb_paddr[11] + NET apb_paddr[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4089860 ) N ;
    - apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3857300 ) N ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4103460 ) N ;
    - apb_paddr[3] + NET apb_paddr[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4102100 ) N ;
    - apb_paddr[4] + NET apb_paddr[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4098020 ) N ;
    - apb_paddr[5] + NET apb_paddr[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4077620 ) N ;
    - apb_paddr[6] + NET apb_paddr[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4084420 ) N ;
    - apb_paddr[7] + NET apb_paddr[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4080340 ) N ;
    - apb_paddr[8] + NET apb_paddr[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4091220 ) N ;
    - apb_paddr[9] + NET apb_paddr[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4095300 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3855940 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4112980 ) N ;
    - apb_prdata[10] + NET apb_prdata[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4096660 ) N ;
    - apb_prdata[11] + NET apb_prdata[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4093940 ) N ;
    - apb_prdata[12] + NET apb_prdata[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4087140 ) N ;
    - apb_prdata[13] + NET apb_prdata[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4085780 ) N ;
    - apb_prdata[14] + NET apb_prdata[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4092580 ) N ;
    - apb_prdata[15] + NET apb_prdata[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4088500 ) N ;
    - apb_prdata[16] + NET apb_prdata[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4110260 ) N ;
    - apb_prdata[17] + NET apb_prdata[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4115700 ) N ;
    - apb_prdata[18] + NET apb_prdata[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4121140 ) N ;
    - apb_prdata[19] + NET apb_prdata[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4111620 ) N ;
    - apb_prdata[1] + NET apb_prdata[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4100740 ) N ;
    - apb_prdata[20] + NET apb_prdata[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4122500 ) N ;
    - apb_prdata[21] + NET apb_prdata[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4119780 ) N ;
    - apb_prdata[22] + NET apb_prdata[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4118420 ) N ;
    - apb_prdata[23] + NET apb_prdata[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4108900 ) N ;
    - apb_prdata[24] + NET apb_prdata[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4107540 ) N ;
    - apb_prdata[25] + NET apb_prdata[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4106180 ) N ;
    - apb_prdata[26] + NET apb_prdata[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4099380 ) N ;
    - apb_prdata[27] + NET apb_prdata[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4083060 ) N ;
    - apb_prdata[28] + NET apb_prdata[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4081700 ) N ;
    - apb_prdata[29] + NET apb_prdata[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4076260 ) N ;
    - apb_prdata[2] + NET apb_prdata[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4074900 ) N ;
    - apb_prdata[30] + NET apb_prdata[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4073540 ) N ;
    - apb_prdata[31] + NET apb_prdata[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4072180 ) N ;
    - apb_prdata[3] + NET apb_prdata[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4070820 ) N ;
    - apb_prdata[4] + NET apb_prdata[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4117060 ) N ;
    - apb_prdata[5] + NET apb_prdata[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4104820 ) N ;
    - apb_prdata[6] + NET apb_prdata[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4114340 ) N ;
    - apb_prdata[7] + NET apb_prdata[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4069460 ) N ;
    - apb_prdata[8] + NET apb_prdata[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4068100 ) N ;
    - apb_prdata[9] + NET apb_prdata[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4066740 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4065380 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4064020 ) N ;
    - apb_pslverr + NET apb_pslverr + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4062660 ) N ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4061300 ) N ;
    - apb_pwdata[10] + NET apb_pwdata[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4130660 ) N ;
    - apb_pwdata[11] + NET apb_pwdata[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4059940 ) N ;
    - apb_pwdata[12] + NET apb_pwdata[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3854580 ) N ;
    - apb_pwdata[13] + NET apb_pwdata[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3851860 ) N ;
    - apb_pwdata[14] + NET apb_pwdata[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3850500 ) N ;
    - apb_pwdata[15] + NET apb_pwdata[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3849140 ) N ;
    - apb_pwdata[16] + NET apb_pwdata[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4133380 ) N ;
    - apb_pwdata[17] + NET apb_pwdata[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4129300 ) N ;
    - apb_pwdata[18] + NET apb_pwdata[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4126580 ) N ;
    - apb_pwdata[19] + NET apb_pwdata[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4123860 ) N ;
    - apb_pwdata[1] + NET apb_pwdata[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4134740 ) N ;
    - apb_pwdata[20] + NET apb_pwdata[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4132020 ) N ;
    - apb_pwdata[21] + NET apb_pwdata[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4058580 ) N ;
    - apb_pwdata[22] + NET apb_pwdata[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4127940 ) N ;
    - apb_pwdata[23] + NET apb_pwdata[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4057220 ) N ;
    - apb_pwdata[24] + NET apb_pwdata[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4125220 ) N ;
    - apb_pwdata[25] + NET apb_pwdata[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4055860 ) N ;
    - apb_pwdata[26] + NET apb_pwdata[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3847780 ) N ;
    - apb_pwdata[27] + NET apb_pwdata[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3846420 ) N ;
    - apb_pwdata[28] + NET apb_pwdata[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3845060 ) N ;
    - apb_pwdata[29] + NET apb_pwdata[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3843700 ) N ;
    - apb_pwdata[2] + NET apb_pwdata[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4054500 ) N ;
    - apb_pwdata[30] + NET apb_pwdata[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3842340 ) N ;
    - apb_pwdata[31] + NET apb_pwdata[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3840980 ) N ;
    - apb_pwdata[3] + NET apb_pwdata[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4053140 ) N ;
    - apb_pwdata[4] + NET apb_pwdata[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4051780 ) N ;
    - apb_pwdata[5] + NET apb_pwdata[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4050420 ) N ;
    - apb_pwdata[6] + NET apb_pwdata[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4136100 ) N ;
    - apb_pwdata[7] + NET apb_pwdata[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4137460 ) N ;
    - apb_pwdata[8] + NET apb_pwdata[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4138820 ) N ;
    - apb_pwdata[9] + NET apb_pwdata[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4049060 ) N ;
    - apb_pwrite + NET apb_pwrite + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4047700 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 400 3600260 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 865950 242 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 3853220 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4023220 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 795110 5894957 ) N ;
    - res_data[10] + NET res_data[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 771190 5894957 ) N ;
    - res_data[11] + NET res_data[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 732550 5894957 ) N ;
    - res_data[12] + NET res_data[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 715990 5894957 ) N ;
    - res_data[13] + NET res_data[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 681030 5894957 ) N ;
    - res_data[14] + NET res_data[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 822710 5894957 ) N ;
    - res_data[15] + NET res_data[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 844790 5894957 ) N ;
    - res_data[16] + NET res_data[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 770270 5894957 ) N ;
    - res_data[17] + NET res_data[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 713230 5894957 ) N ;
    - res_data[18] + NET res_data[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 742670 5894957 ) N ;
    - res_data[19] + NET res_data[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 749110 5894957 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 671830 5894957 ) N ;
    - res_data[20] + NET res_data[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 865950 5894957 ) N ;
    - res_data[21] + NET res_data[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 863190 5894957 ) N ;
    - res_data[22] + NET res_data[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 683790 5894957 ) N ;
    - res_data[23] + NET res_data[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 669990 5894957 ) N ;
    - res_data[24] + NET res_data[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 685630 5894957 ) N ;
    - res_data[25] + NET res_data[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 669070 5894957 ) N ;
    - res_data[26] + NET res_data[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 843870 5894957 ) N ;
    - res_data[27] + NET res_data[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 824550 5894957 ) N ;
    - res_data[28] + NET res_data[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 868710 5894957 ) N ;
    - res_data[29] + NET res_data[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 832830 5894957 ) N ;
    - res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 670910 5894957 ) N ;
    - res_data[30] + NET res_data[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 867790 5894957 ) N ;
    - res_data[31] + NET res_data[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 866870 5894957 ) N ;
    - res_data[3] + NET res_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 813510 5894957 ) N ;
    - res_data[4] + NET res_data[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 789590 5894957 ) N ;
    - res_data[5] + NET res_data[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 808910 5894957 ) N ;
    - res_data[6] + NET res_data[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 854910 5894957 ) N ;
    - res_data[7] + NET res_data[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 869630 5894957 ) N ;
    - res_data[8] + NET res_data[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 756470 5894957 ) N ;
    - res_data[9] + NET res_data[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 761990 5894957 ) N ;
    - res_last + NET res_last + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 726110 5894957 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 765670 5894957 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 768430 5894957 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 400 4021860 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2747540 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3146020 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2750260 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2757060 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2758420 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2751620 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2752980 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2754340 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2755700 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3144660 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3133780 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3135140 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3136500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3137860 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3139220 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3140580 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3141940 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 3143300 ) N ;
    - smp_i[0] + NET smp_i[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 798790 242 ) N ;
    - smp_i[10] + NET smp_i[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 676430 242 ) N ;
    - smp_i[11] + NET smp_i[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 761990 242 ) N ;
    - smp_i[12] + NET smp_i[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 866870 242 ) N ;
    - smp_i[13] + NET smp_i[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 778550 242 ) N ;
    - smp_i[14] + NET smp_i[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 681950 242 ) N ;
    - smp_i[15] + NET smp_i[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 847550 242 ) N ;
    - smp_i[1] + NET smp_i[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 842950 242 ) N ;
    - smp_i[2] + NET smp_i[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 784990 242 ) N ;
    - smp_i[3] + NET smp_i[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 804310 242 ) N ;
    - smp_i[4] + NET smp_i[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 739910 242 ) N ;
    - smp_i[5] + NET smp_i[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 687470 242 ) N ;
    - smp_i[6] + NET smp_i[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 791430 242 ) N ;
    - smp_i[7] + NET smp_i[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 853070 242 ) N ;
    - smp_i[8] + NET smp_i[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 818110 242 ) N ;
    - smp_i[9] + NET smp_i[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 857670 242 ) N ;
    - smp_q[0] + NET smp_q[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 777630 242 ) N ;
    - smp_q[10] + NET smp_q[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 841110 242 ) N ;
    - smp_q[11] + NET smp_q[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 680110 242 ) N ;
    - smp_q[12] + NET smp_q[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 693910 242 ) N ;
    - smp_q[13] + NET smp_q[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 752790 242 ) N ;
    - smp_q[14] + NET smp_q[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 677350 242 ) N ;
    - smp_q[15] + NET smp_q[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 679190 242 ) N ;
    - smp_q[1] + NET smp_q[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 850310 242 ) N ;
    - smp_q[2] + NET smp_q[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 681030 242 ) N ;
    - smp_q[3] + NET smp_q[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 832830 242 ) N ;
    - smp_q[4] + NET smp_q[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 833750 242 ) N ;
    - smp_q[5] + NET smp_q[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 868710 242 ) N ;
    - smp_q[6] + NET smp_q[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 747270 242 ) N ;
    - smp_q[7] + NET smp_q[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 675510 242 ) N ;
    - smp_q[8] + NET smp_q[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 765670 242 ) N ;
    - smp_q[9] + NET smp_q[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 692070 242 ) N ;
    - smp_slot + NET smp_slot + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 839270 242 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -242 ) ( 70 243 ) + PLACED ( 678270 242 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + PLACED ( 1699600 2748900 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + FIXED ( 1699200 5858880 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + FIXED ( 1699200 5872480 ) N ;
END PINS
END DESIGN
