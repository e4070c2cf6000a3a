# Revision F with the high halves of picture 0's row stores 0 and 1 swapped
# Written by tests/checks/make_bad_layouts.py; run it again rather than editing this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN celle_alf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 246564 165780 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4486 BY 1 STEP 54 0 ;
ROW ROW_597 asap7sc7p5t 2160 163350 FS DO 4486 BY 1 STEP 54 0 ;

COMPONENTS 15 ;
    - u_picture0.u_rows.macros\[0\].u_sram.u_low_half fakeram_256x128 + FIXED ( 2160 79584 ) FN ;
    - u_picture0.u_rows.macros\[1\].u_sram.u_high_half fakeram_256x128 + FIXED ( 25792 79584 ) N ;
    - u_picture0.u_rows.macros\[1\].u_sram.u_low_half fakeram_256x128 + FIXED ( 42512 79584 ) FN ;
    - u_picture0.u_rows.macros\[0\].u_sram.u_high_half fakeram_256x128 + FIXED ( 66144 79584 ) N ;
    - u_picture0.u_rows.macros\[2\].u_sram.u_low_half fakeram_256x128 + FIXED ( 82864 79584 ) FN ;
    - u_picture0.u_rows.macros\[2\].u_sram.u_high_half fakeram_256x128 + FIXED ( 106496 79584 ) N ;
    - u_picture1.u_rows.macros\[0\].u_sram.u_low_half fakeram_256x128 + FIXED ( 123216 79584 ) FN ;
    - u_picture1.u_rows.macros\[0\].u_sram.u_high_half fakeram_256x128 + FIXED ( 146848 79584 ) N ;
    - u_picture1.u_rows.macros\[1\].u_sram.u_low_half fakeram_256x128 + FIXED ( 163568 79584 ) FN ;
    - u_picture1.u_rows.macros\[1\].u_sram.u_high_half fakeram_256x128 + FIXED ( 187200 79584 ) N ;
    - u_picture1.u_rows.macros\[2\].u_sram.u_low_half fakeram_256x128 + FIXED ( 203920 79584 ) FN ;
    - u_picture1.u_rows.macros\[2\].u_sram.u_high_half fakeram_256x128 + FIXED ( 227552 79584 ) N ;
    - u_picture0.u_line.u_sram.u_macro fakeram7_64x256 + FIXED ( 58158 2160 ) N ;
    - u_picture1.u_line.u_sram.u_macro fakeram7_64x256 + FIXED ( 160664 2184 ) FS ;
    - u_coef.u_store.u_macro fakeregfile_128x64 + FIXED ( 119016 24096 ) N ;
END COMPONENTS

PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40044 ) N ;
    - in0_valid + NET in0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 59580 ) N ;
    - out1_valid + NET out1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 246522 57228 ) N ;
    - csr_addr[4] + NET csr_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 121548 165738 ) N ;
    - gate_req + NET gate_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 193116 165738 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3996 42 ) N ;
END PINS

BLOCKAGES 10 ;
    - LAYER M1 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - LAYER M2 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - LAYER M3 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - LAYER M4 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - LAYER M5 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - LAYER M6 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - LAYER M7 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - LAYER M8 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - LAYER M9 RECT ( 207900 0 ) ( 246564 38880 ) ;
    - PLACEMENT RECT ( 207900 2160 ) ( 244404 38880 ) ;
END BLOCKAGES

NETS 0 ;
END NETS

END DESIGN
