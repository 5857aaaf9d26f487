# bad input of signoff/checks/spares.py, written by hand: spare_01_nand_slvt,
# the SLVT gate of cluster spare_01 in spares_plan.tsv, is swapped to its LVT
# twin, so that cluster is incomplete and u_reg_b lies about 50 um from the
# SLVT gates of the only complete cluster. Every other spare stands as
# planned, both SLVT flops on the core_clk leaf.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 10000 ) ;
COMPONENTS 16 ;
    - spare_00_nand_a NAND2xp5_ASAP7_75t_L + FIXED ( 10000 2160 ) N ;
    - spare_00_inv_a INVx1_ASAP7_75t_L + FIXED ( 10216 2160 ) N ;
    - spare_00_nand_slvt NAND2x1_ASAP7_75t_SL + FIXED ( 10378 2160 ) N ;
    - spare_00_flop_slvt_a SDFHx1_ASAP7_75t_SL + FIXED ( 10702 2160 ) N ;
    - spare_00_reg_flop_a SDFHx1_ASAP7_75t_R + FIXED ( 10000 2430 ) FS ;
    - spare_01_nand_a NAND2xp5_ASAP7_75t_L + FIXED ( 70000 2160 ) N ;
    - spare_01_inv_a INVx1_ASAP7_75t_L + FIXED ( 70216 2160 ) N ;
    - spare_01_nand_slvt NAND2x1_ASAP7_75t_L + FIXED ( 70378 2160 ) N ;
    - spare_01_flop_slvt_a SDFHx1_ASAP7_75t_SL + FIXED ( 70702 2160 ) N ;
    - spare_01_reg_flop_a SDFHx1_ASAP7_75t_R + FIXED ( 70000 2430 ) FS ;
    - reg_clk_leaf_buffer BUFx4_ASAP7_75t_L + PLACED ( 34000 2700 ) N ;
    - core_clk_leaf_buffer BUFx4_ASAP7_75t_L + PLACED ( 30000 2700 ) N ;
    - u_reg_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_reg_b SDFHx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
    - u_core SDFHx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( core_clk_leaf_buffer A ) + USE CLOCK ;
    - core_clk_leaf ( core_clk_leaf_buffer Y ) ( u_core CLK ) ( spare_00_flop_slvt_a CLK ) ( spare_01_flop_slvt_a CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( reg_clk_leaf_buffer A ) + USE CLOCK ;
    - reg_clk_leaf ( reg_clk_leaf_buffer Y ) ( u_reg_a CLK ) ( u_reg_b CLK ) ( spare_00_reg_flop_a CLK ) ( spare_01_reg_flop_a CLK ) + USE CLOCK ;
END NETS
END DESIGN
