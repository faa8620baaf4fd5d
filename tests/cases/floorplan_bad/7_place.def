VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 975360 846720 ) ;
COMPONENTS 5 ;
    - g_link\[0\].u_queue.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 136320 583010 ) FS ;
    - g_link\[1\].u_queue.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 136320 446040 ) FS ;
    - g_link\[2\].u_queue.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 136320 205010 ) FS ;
    - g_link\[3\].u_queue.u_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 136320 68040 ) N ;
    - crossbar_gate sg13g2_nand2_1 + PLACED ( 300000 725760 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 487680 846360 ) N ;
    - bcast_data[0] + NET bcast_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 400320 360 ) N ;
    - link_lock[0] + NET link_lock[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 121920 360 ) N ;
    - link_symbol[0] + NET link_symbol[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 122880 360 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
    - bcast_data[0] ( PIN bcast_data[0] ) + USE SIGNAL ;
    - link_lock[0] ( PIN link_lock[0] ) + USE SIGNAL ;
    - link_symbol[0] ( PIN link_symbol[0] ) + USE SIGNAL ;
END NETS
END DESIGN
