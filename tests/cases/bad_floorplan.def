# ------------------------------------------------------------------
# bad_floorplan.def     macro turned R90 for the floorplan check
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN downham_dsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2116800 0 ) ( 2116800 756000 ) ( 1058400 756000 ) ( 1058400 1512000 ) ( 0 1512000 ) ;

COMPONENTS 2 ;
    - x_memory_bank0.macro RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 0 0 ) W ;
    - x_memory_bank0.read_data sg13g2_sdfrbpq_1 + PLACED ( 300000 500000 ) N ;
END COMPONENTS

PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 1068480 755500 ) N ;
END PINS

NETS 1 ;
    - core_clk ( PIN core_clk ) ( x_memory_bank0.read_data CLK ) ;
END NETS

END DESIGN
