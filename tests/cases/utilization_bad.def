# Slice outline with the six macros and almost no cells, far below the starting utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srt_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102924 113400 ) ;
COMPONENTS 26 ;
    - u_handle_rf.u_macro fakeregfile_128x64 + FIXED ( 0 4320 ) FN ;
    - u_chain_rf.u_macro fakeregfile_128x64 + FIXED ( 94564 4320 ) N ;
    - u_desc_ram0.u_macro fakeram_256x64 + FIXED ( 0 43200 ) FN ;
    - u_desc_ram1.u_macro fakeram_256x64 + FIXED ( 34742 43200 ) N ;
    - u_desc_ram2.u_macro fakeram_256x64 + FIXED ( 51462 43200 ) FN ;
    - u_desc_ram3.u_macro fakeram_256x64 + FIXED ( 86204 43200 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - buffer1 BUFx2_ASAP7_75t_R + PLACED ( 20324 1080 ) N ;
    - buffer2 BUFx2_ASAP7_75t_R + PLACED ( 20648 1080 ) N ;
    - buffer3 BUFx2_ASAP7_75t_R + PLACED ( 20972 1080 ) N ;
    - buffer4 BUFx2_ASAP7_75t_R + PLACED ( 21296 1080 ) N ;
    - buffer5 BUFx2_ASAP7_75t_R + PLACED ( 21620 1080 ) N ;
    - buffer6 BUFx2_ASAP7_75t_R + PLACED ( 21944 1080 ) N ;
    - buffer7 BUFx2_ASAP7_75t_R + PLACED ( 22268 1080 ) N ;
    - buffer8 BUFx2_ASAP7_75t_R + PLACED ( 22592 1080 ) N ;
    - buffer9 BUFx2_ASAP7_75t_R + PLACED ( 22916 1080 ) N ;
    - buffer10 BUFx2_ASAP7_75t_R + PLACED ( 23240 1080 ) N ;
    - buffer11 BUFx2_ASAP7_75t_R + PLACED ( 23564 1080 ) N ;
    - buffer12 BUFx2_ASAP7_75t_R + PLACED ( 23888 1080 ) N ;
    - buffer13 BUFx2_ASAP7_75t_R + PLACED ( 24212 1080 ) N ;
    - buffer14 BUFx2_ASAP7_75t_R + PLACED ( 24536 1080 ) N ;
    - buffer15 BUFx2_ASAP7_75t_R + PLACED ( 24860 1080 ) N ;
    - buffer16 BUFx2_ASAP7_75t_R + PLACED ( 25184 1080 ) N ;
    - buffer17 BUFx2_ASAP7_75t_R + PLACED ( 25508 1080 ) N ;
    - buffer18 BUFx2_ASAP7_75t_R + PLACED ( 25832 1080 ) N ;
    - buffer19 BUFx2_ASAP7_75t_R + PLACED ( 26156 1080 ) N ;
END COMPONENTS
END DESIGN
