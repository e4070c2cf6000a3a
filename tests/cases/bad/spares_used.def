# Spares after a faulty metal-only change
#
# Written by hand from spares_far.def. The change took spare_grid0_nand2_0 into the port's
# acknowledge correctly. It renamed the spare INV of port0 (spare_port0_inv_0_eco), which breaks
# the rule that a used spare keeps its name, and it moved the chain load of spare_port0_dff_0's QN
# to that INV instead of adding the INV to it, so the chain no longer reaches scan_out[0].
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN celle_alf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;

ROW ROW_20 asap7sc7p5t 2160 5400 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 5670 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 5940 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 30240 N DO 1772 BY 1 STEP 54 0 ;

COMPONENTS 27 ;
    - u_port.ack_reg SDFHx1_ASAP7_75t_R + PLACED ( 5000 5670 ) FS ;
    - u_port.ack_nand NAND2x1_ASAP7_75t_R + PLACED ( 7000 5940 ) N ;
    - u_port.ack_inv INVx1_ASAP7_75t_R + PLACED ( 8000 5940 ) N ;
    - spare_grid0_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 5000 5400 ) N ;
    - spare_grid0_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 5162 5400 ) N ;
    - spare_grid0_dff_0 SDFHx1_ASAP7_75t_R + FIXED ( 5324 5400 ) N ;
    - spare_grid0_inv_0 INVx1_ASAP7_75t_R + FIXED ( 6674 5400 ) N ;
    - spare_grid0_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 6836 5400 ) N ;
    - spare_grid0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 7106 5400 ) N ;
    - spare_grid0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 7430 5400 ) N ;
    - spare_grid0_and2_0 AND2x2_ASAP7_75t_R + FIXED ( 7754 5400 ) N ;
    - spare_grid0_or2_0 OR2x2_ASAP7_75t_R + FIXED ( 8078 5400 ) N ;
    - spare_grid0_and3_0 AND3x1_ASAP7_75t_R + FIXED ( 8402 5400 ) N ;
    - spare_grid0_and4_0 AND4x1_ASAP7_75t_R + FIXED ( 8726 5400 ) N ;
    - spare_grid0_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 9104 5400 ) N ;
    - spare_grid0_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 9644 5400 ) N ;
    - spare_grid0_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 10184 5400 ) N ;
    - spare_grid0_xor2_0 XOR2x1_ASAP7_75t_R + FIXED ( 10670 5400 ) N ;
    - spare_grid0_hold_0 HB4xp67_ASAP7_75t_R + FIXED ( 11318 5400 ) N ;
    - spare_port0_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 20000 30240 ) N ;
    - spare_port0_inv_0_eco INVx1_ASAP7_75t_R + FIXED ( 20162 30240 ) N ;
    - spare_port0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 20324 30240 ) N ;
    - spare_port0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 20648 30240 ) N ;
    - spare_port0_and2_0 AND2x2_ASAP7_75t_R + FIXED ( 20972 30240 ) N ;
    - spare_port0_and2_1 AND2x2_ASAP7_75t_R + FIXED ( 21296 30240 ) N ;
    - spare_port0_dff_0 SDFHx1_ASAP7_75t_R + FIXED ( 21620 30240 ) N ;
    - u_port.ack_buffer BUFx2_ASAP7_75t_R + PLACED ( 9000 5940 ) N ;
END COMPONENTS

PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 5508 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 10000 60000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 12000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 14000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 16000 0 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 6048 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 6336 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 100000 20304 ) N ;
END PINS

BLOCKAGES 1 ;
    - PLACEMENT RECT ( 88000 0 ) ( 100000 12000 ) ;
END BLOCKAGES

NETS 17 ;
    - clk ( PIN clk ) ( u_port.ack_reg CLK ) ( spare_grid0_dff_0 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( spare_port0_dff_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_port.ack_reg SE ) ( spare_grid0_dff_0 SE ) ( spare_port0_dff_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port.ack_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - a ( PIN a ) ( u_port.ack_nand A ) + USE SIGNAL ;
    - b ( PIN b ) ( u_port.ack_nand B ) ( spare_grid0_nand2_0 B ) + USE SIGNAL ;
    - u_port.ack_next ( u_port.ack_nand Y ) ( spare_grid0_nand2_0 A ) + USE SIGNAL ;
    - spare_grid0_nand2_0_out ( spare_grid0_nand2_0 Y ) ( u_port.ack_reg D ) + USE SIGNAL ;
    - u_port.ack_n ( u_port.ack_reg QN ) ( u_port.ack_inv A ) ( spare_grid0_dff_0 SI ) + USE SIGNAL ;
    - u_port.ack ( u_port.ack_inv Y ) ( u_port.ack_buffer A ) ( spare_port0_dff_0 D ) + USE SIGNAL ;
    - y ( u_port.ack_buffer Y ) ( PIN y ) + USE SIGNAL ;
    - spare_grid0_dff_0_scan ( spare_grid0_dff_0 QN ) ( spare_port0_dff_0 SI ) + USE SIGNAL ;
    - spare_port0_dff_0_scan ( spare_port0_dff_0 QN ) ( spare_port0_inv_0_eco A ) + USE SIGNAL ;
    - spare_grid0_tie0 ( spare_grid0_tielo_0 L ) ( spare_grid0_dff_0 D ) ( spare_grid0_inv_0 A ) ( spare_grid0_buf_0 A )
      ( spare_grid0_nor2_0 A ) ( spare_grid0_nor2_0 B )
      ( spare_grid0_and2_0 A ) ( spare_grid0_and2_0 B ) ( spare_grid0_or2_0 A ) ( spare_grid0_or2_0 B ) + USE SIGNAL ;
    - spare_grid0_tie1 ( spare_grid0_tielo_1 L ) ( spare_grid0_and3_0 A ) ( spare_grid0_and3_0 B ) ( spare_grid0_and3_0 C )
      ( spare_grid0_and4_0 A ) ( spare_grid0_and4_0 B ) ( spare_grid0_and4_0 C ) ( spare_grid0_and4_0 D )
      ( spare_grid0_aoi22_0 A1 ) ( spare_grid0_aoi22_0 A2 ) ( spare_grid0_aoi22_0 B1 ) ( spare_grid0_aoi22_0 B2 )
      ( spare_grid0_oai22_0 A1 ) ( spare_grid0_oai22_0 A2 ) ( spare_grid0_oai22_0 B1 ) ( spare_grid0_oai22_0 B2 )
      ( spare_grid0_ao22_0 A1 ) ( spare_grid0_ao22_0 A2 ) ( spare_grid0_ao22_0 B1 ) ( spare_grid0_ao22_0 B2 )
      ( spare_grid0_xor2_0 A ) ( spare_grid0_xor2_0 B ) ( spare_grid0_hold_0 A ) + USE SIGNAL ;
    - spare_port0_tie0 ( spare_port0_tielo_0 L ) ( spare_port0_nand2_0 A ) ( spare_port0_nand2_0 B )
      ( spare_port0_nor2_0 A ) ( spare_port0_nor2_0 B ) ( spare_port0_and2_0 A ) ( spare_port0_and2_0 B )
      ( spare_port0_and2_1 A ) ( spare_port0_and2_1 B ) + USE SIGNAL ;
END NETS

END DESIGN
