VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 175500 87750 ) ;
COMPONENTS 8 ;
    - u_sram_b0_m0.u_macro fakeregfile_128x64 + FIXED ( 2160 28080 ) FN ;
    - u_sram_b1_m0.u_macro fakeregfile_128x64 + FIXED ( 36180 28080 ) N ;
    - u_sram_b0_m1.u_macro fakeregfile_128x64 + FIXED ( 45090 28080 ) FN ;
    - u_sram_b1_m1.u_macro fakeregfile_128x64 + FIXED ( 79110 28080 ) N ;
    - u_sram_b0_m2.u_macro fakeregfile_128x64 + FIXED ( 88020 28080 ) N ;
    - u_sram_b1_m2.u_macro fakeregfile_128x64 + FIXED ( 122040 28080 ) N ;
    - u_sram_b0_m3.u_macro fakeregfile_128x64 + FIXED ( 130950 28080 ) FN ;
    - u_sram_b1_m3.u_macro fakeregfile_128x64 + FIXED ( 164980 28080 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 44540 25920 ) ( 45090 63840 ) ;
    - PLACEMENT RECT ( 87470 25920 ) ( 88020 63840 ) ;
    - PLACEMENT RECT ( 130400 25920 ) ( 130950 63840 ) ;
END BLOCKAGES
END DESIGN
