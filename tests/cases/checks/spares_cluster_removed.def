# bad input of signoff/checks/spares.py, written by hand: cluster spare_01
# of spares_plan.tsv is missing with its reg_clk row, so u_far lies
# about 70 um from the only complete cluster and its SLVT cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 10000 ) ;
COMPONENTS 9 ;
    - spare_00_nand_a NAND2xp5_ASAP7_75t_L + FIXED ( 10000 2160 ) N ;
    - spare_00_inv_a INVx1_ASAP7_75t_L + FIXED ( 10216 2160 ) N ;
    - spare_00_nand_slvt NAND2x1_ASAP7_75t_SL + FIXED ( 10378 2160 ) N ;
    - spare_00_flop_slvt_a SDFHx1_ASAP7_75t_SL + FIXED ( 10702 2160 ) N ;
    - spare_00_reg_flop_a SDFHx1_ASAP7_75t_R + FIXED ( 10000 2430 ) FS ;
    - u_near NAND2xp5_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - u_far INVx1_ASAP7_75t_L + PLACED ( 80000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( spare_00_flop_slvt_a CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( u_reg CLK ) ( spare_00_reg_flop_a CLK ) + USE CLOCK ;
END NETS
END DESIGN
