# ============================================================================
# placed.def  Macro row and pins with floorplan faults
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 296298 62910 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5407 BY 1 STEP 54 0 ;
ROW ROW_216_10 asap7sc7p5t 263466 60480 N DO 568 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- u_way0.u_tag_ram.u_macro fakeram7_256x34 + FIXED ( 33849 18768 ) FN ;
- u_way0.u_vec_ram.u_macro fakeram_256x64 + FIXED ( 50779 18768 ) N ;
- u_way1.u_tag_ram.u_macro fakeram7_256x34 + FIXED ( 69499 18768 ) FN ;
- u_way1.u_vec_ram.u_macro fakeram_256x64 + FIXED ( 86429 18768 ) N ;
- u_way2.u_tag_ram.u_macro fakeram7_256x34 + FIXED ( 217869 18768 ) S ;
- u_way2.u_vec_ram.u_macro fakeram_256x64 + FIXED ( 193149 18768 ) FN ;
- u_way3.u_tag_ram.u_macro fakeram7_256x34 + FIXED ( 253519 18768 ) N ;
- u_way3.u_vec_ram.u_macro fakeram_256x64 + FIXED ( 228799 18768 ) FN ;
- u_summary.u_ram.u_macro fakeram7_256x32 + FIXED ( 140000 18768 ) N ;
END COMPONENTS

PINS 6 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M7 ( -272 -29304 ) ( 272 29304 ) + LAYER M7 ( -11072 -29304 ) ( -10528 29304 ) + LAYER M7 ( -21872 -29304 ) ( -21328 29304 ) + LAYER M7 ( -32672 -29304 ) ( -32128 29304 ) + LAYER M7 ( -43472 -29304 ) ( -42928 29304 ) + LAYER M7 ( -54272 -29304 ) ( -53728 29304 ) + LAYER M7 ( -65072 -29304 ) ( -64528 29304 ) + LAYER M7 ( -75872 -29304 ) ( -75328 29304 ) + LAYER M7 ( -86672 -29304 ) ( -86128 29304 ) + LAYER M7 ( -97472 -29304 ) ( -96928 29304 ) + LAYER M7 ( -108272 -29304 ) ( -107728 29304 ) + LAYER M7 ( -119072 -29304 ) ( -118528 29304 ) + LAYER M7 ( -129872 -29304 ) ( -129328 29304 ) + LAYER M7 ( -140672 -29304 ) ( -140128 29304 ) + LAYER M7 ( -151472 -29304 ) ( -150928 29304 ) + LAYER M7 ( -162272 -29304 ) ( -161728 29304 ) + LAYER M7 ( -173072 -29304 ) ( -172528 29304 ) + LAYER M7 ( -183872 -29304 ) ( -183328 29304 ) + LAYER M7 ( -194672 -29304 ) ( -194128 29304 ) + LAYER M7 ( -205472 -29304 ) ( -204928 29304 ) + LAYER M7 ( -216272 -29304 ) ( -215728 29304 ) + LAYER M7 ( -227072 -29304 ) ( -226528 29304 ) + LAYER M7 ( -237872 -29304 ) ( -237328 29304 ) + LAYER M7 ( -248672 -29304 ) ( -248128 29304 ) + LAYER M7 ( -259472 -29304 ) ( -258928 29304 ) + LAYER M7 ( -270272 -29304 ) ( -269728 29304 ) + LAYER M7 ( -281072 -29304 ) ( -280528 29304 ) + FIXED ( 285952 31455 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M7 ( -272 -29304 ) ( 272 29304 ) + LAYER M7 ( -11072 -29304 ) ( -10528 29304 ) + LAYER M7 ( -21872 -29304 ) ( -21328 29304 ) + LAYER M7 ( -32672 -29304 ) ( -32128 29304 ) + LAYER M7 ( -43472 -29304 ) ( -42928 29304 ) + LAYER M7 ( -54272 -29304 ) ( -53728 29304 ) + LAYER M7 ( -65072 -29304 ) ( -64528 29304 ) + LAYER M7 ( -75872 -29304 ) ( -75328 29304 ) + LAYER M7 ( -86672 -29304 ) ( -86128 29304 ) + LAYER M7 ( -97472 -29304 ) ( -96928 29304 ) + LAYER M7 ( -108272 -29304 ) ( -107728 29304 ) + LAYER M7 ( -119072 -29304 ) ( -118528 29304 ) + LAYER M7 ( -129872 -29304 ) ( -129328 29304 ) + LAYER M7 ( -140672 -29304 ) ( -140128 29304 ) + LAYER M7 ( -151472 -29304 ) ( -150928 29304 ) + LAYER M7 ( -162272 -29304 ) ( -161728 29304 ) + LAYER M7 ( -173072 -29304 ) ( -172528 29304 ) + LAYER M7 ( -183872 -29304 ) ( -183328 29304 ) + LAYER M7 ( -194672 -29304 ) ( -194128 29304 ) + LAYER M7 ( -205472 -29304 ) ( -204928 29304 ) + LAYER M7 ( -216272 -29304 ) ( -215728 29304 ) + LAYER M7 ( -227072 -29304 ) ( -226528 29304 ) + LAYER M7 ( -237872 -29304 ) ( -237328 29304 ) + LAYER M7 ( -248672 -29304 ) ( -248128 29304 ) + LAYER M7 ( -259472 -29304 ) ( -258928 29304 ) + LAYER M7 ( -270272 -29304 ) ( -269728 29304 ) + LAYER M7 ( -281072 -29304 ) ( -280528 29304 ) + FIXED ( 284960 31455 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 148140 42 ) N ;
- clk_d2d + NET clk_d2d + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 148332 62868 ) N ;
- d2d_rx_valid + NET d2d_rx_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 105132 40 ) N ;
- mesh_req_valid + NET mesh_req_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82332 42 ) N ;
END PINS

BLOCKAGES 3 ;
    - PLACEMENT RECT ( 31849 18768 ) ( 33849 60750 ) ;
    - PLACEMENT RECT ( 67499 18768 ) ( 69499 60750 ) ;
    - PLACEMENT RECT ( 226799 18768 ) ( 228799 60750 ) ;
END BLOCKAGES

END DESIGN
