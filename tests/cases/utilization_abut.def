# Six macros packed against each other and the die's south, west and east edges. Their keep-outs
# clipped to the die cover 3,571.872 um2 (RAMs with rings 35.44 x 86.00 um, regfiles beyond them
# 14.72 x 35.60 um), which leaves 1,182.594 um2 free. Counted as full rings the free area would be
# 12.514 um2, and the ten clock gates would read 55.93%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srt_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50160 94786 ) ;
COMPONENTS 16 ;
    - u_desc_ram0.u_macro fakeram_256x64 + FIXED ( 0 0 ) FN ;
    - u_desc_ram1.u_macro fakeram_256x64 + FIXED ( 16720 0 ) N ;
    - u_desc_ram2.u_macro fakeram_256x64 + FIXED ( 0 42000 ) FN ;
    - u_desc_ram3.u_macro fakeram_256x64 + FIXED ( 16720 42000 ) N ;
    - u_handle_rf.u_macro fakeregfile_128x64 + FIXED ( 33440 0 ) FN ;
    - u_chain_rf.u_macro fakeregfile_128x64 + FIXED ( 41800 0 ) N ;
    - gate0 ICGx2p67DC_ASAP7_75t_R + PLACED ( 0 91800 ) N ;
    - gate1 ICGx2p67DC_ASAP7_75t_R + PLACED ( 2592 91800 ) N ;
    - gate2 ICGx2p67DC_ASAP7_75t_R + PLACED ( 5184 91800 ) N ;
    - gate3 ICGx2p67DC_ASAP7_75t_R + PLACED ( 7776 91800 ) N ;
    - gate4 ICGx2p67DC_ASAP7_75t_R + PLACED ( 10368 91800 ) N ;
    - gate5 ICGx2p67DC_ASAP7_75t_R + PLACED ( 12960 91800 ) N ;
    - gate6 ICGx2p67DC_ASAP7_75t_R + PLACED ( 15552 91800 ) N ;
    - gate7 ICGx2p67DC_ASAP7_75t_R + PLACED ( 18144 91800 ) N ;
    - gate8 ICGx2p67DC_ASAP7_75t_R + PLACED ( 20736 91800 ) N ;
    - gate9 ICGx2p67DC_ASAP7_75t_R + PLACED ( 23328 91800 ) N ;
END COMPONENTS
END DESIGN
