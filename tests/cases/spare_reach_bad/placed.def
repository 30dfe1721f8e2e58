# ============================================================================
# placed.def  Two spare groups, one short of its XOR cell
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60102 29160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1033 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 1033 BY 1 STEP 54 0 ;

COMPONENTS 51 ;
    - spare_01_sdfh_0 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 14148 14850 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 15498 14850 ) FS ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 15822 14850 ) FS ;
    - spare_01_nand2_2 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 16146 14850 ) FS ;
    - spare_01_nand2_3 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 16470 14850 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 16794 14850 ) FS ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 17118 14850 ) FS ;
    - spare_01_nor2_2 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 17442 14850 ) FS ;
    - spare_01_nor2_3 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 17766 14850 ) FS ;
    - spare_01_inv_0 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 18090 14850 ) FS ;
    - spare_01_inv_1 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 14148 15120 ) N ;
    - spare_01_inv_2 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 14310 15120 ) N ;
    - spare_01_aoi21_0 AOI21x1_ASAP7_75t_R + SOURCE USER + PLACED ( 14472 15120 ) N ;
    - spare_01_oai21_0 OAI21x1_ASAP7_75t_R + SOURCE USER + PLACED ( 14904 15120 ) N ;
    - spare_01_aoi22_0 AOI22x1_ASAP7_75t_R + SOURCE USER + PLACED ( 15336 15120 ) N ;
    - spare_01_oai22_0 OAI22x1_ASAP7_75t_R + SOURCE USER + PLACED ( 15876 15120 ) N ;
    - spare_01_xor2_0 XOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 16416 15120 ) N ;
    - spare_01_buf_0 BUFx2_ASAP7_75t_R + SOURCE USER + PLACED ( 17064 15120 ) N ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + PLACED ( 17334 15120 ) N ;
    - spare_01_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 17496 15120 ) N ;
    - spare_02_sdfh_0 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 43848 14850 ) FS ;
    - spare_02_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 45198 14850 ) FS ;
    - spare_02_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 45522 14850 ) FS ;
    - spare_02_nand2_2 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 45846 14850 ) FS ;
    - spare_02_nand2_3 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 46170 14850 ) FS ;
    - spare_02_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 46494 14850 ) FS ;
    - spare_02_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 46818 14850 ) FS ;
    - spare_02_nor2_2 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 47142 14850 ) FS ;
    - spare_02_nor2_3 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 47466 14850 ) FS ;
    - spare_02_inv_0 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 47790 14850 ) FS ;
    - spare_02_inv_1 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 43848 15120 ) N ;
    - spare_02_inv_2 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 44010 15120 ) N ;
    - spare_02_aoi21_0 AOI21x1_ASAP7_75t_R + SOURCE USER + PLACED ( 44172 15120 ) N ;
    - spare_02_oai21_0 OAI21x1_ASAP7_75t_R + SOURCE USER + PLACED ( 44604 15120 ) N ;
    - spare_02_aoi22_0 AOI22x1_ASAP7_75t_R + SOURCE USER + PLACED ( 45036 15120 ) N ;
    - spare_02_oai22_0 OAI22x1_ASAP7_75t_R + SOURCE USER + PLACED ( 45576 15120 ) N ;
    - spare_02_buf_0 BUFx2_ASAP7_75t_R + SOURCE USER + PLACED ( 46116 15120 ) N ;
    - spare_02_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + PLACED ( 46386 15120 ) N ;
    - spare_02_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 46548 15120 ) N ;
    - u_mesh.req_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2268 2160 ) N ;
    - u_mesh.req_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 2268 28890 ) FS ;
    - u_d2d.tx_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 56376 28890 ) FS ;
    - u_d2d._0412_ NAND2x1_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 57024 2160 ) N ;
    - u_mesh._1187_ AO32x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19980 10260 ) N ;
    - u_d2d._0933_ OA21x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 39960 18360 ) N ;
    - tie_lo_3 TIELOx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10044 23760 ) N ;
    - hold1021 BUFx2_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 30024 3780 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_99 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 57726 28890 ) FS ;
    - FILLER_0_18 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 3618 2160 ) N ;
    - FILLER_99_40 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 56322 28890 ) FS ;
END COMPONENTS

END DESIGN
