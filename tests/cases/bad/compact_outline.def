# Compact outline over the area limit, with a keep-out smaller than the monitor
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN celle_alf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 170000 ) ;

# the first and last rows of the core
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_613 asap7sc7p5t 2160 167570 FS DO 4734 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
    - u_picture0.u_rows.macros\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 2160 83840 ) FN ;
    - u_picture0.u_rows.macros\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 49612 83840 ) N ;
    - u_picture0.u_rows.macros\[2\].u_sram.u_macro fakeram7_256x256 + FIXED ( 82862 83840 ) FN ;
    - u_picture1.u_rows.macros\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 130314 83840 ) N ;
    - u_picture1.u_rows.macros\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 163564 83840 ) FN ;
    - u_picture1.u_rows.macros\[2\].u_sram.u_macro fakeram7_256x256 + FIXED ( 211016 83840 ) N ;
    - u_picture0.u_line.u_sram.u_macro fakeram7_64x256 + FIXED ( 58158 2160 ) N ;
    - u_picture1.u_line.u_sram.u_macro fakeram7_64x256 + FIXED ( 160664 2184 ) FS ;
    - u_coef.u_store.u_macro fakeregfile_128x64 + FIXED ( 119016 24096 ) N ;
END COMPONENTS

PINS 0 ;
END PINS

BLOCKAGES 1 ;
    - PLACEMENT RECT ( 227840 2160 ) ( 257840 32160 ) ;
END BLOCKAGES

NETS 0 ;
END NETS

END DESIGN
