VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 230040 ) ;
COMPONENTS 12 ;
    - u_banks.g_bank\[0\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 186960 ) N ;
    - u_banks.g_bank\[0\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 144960 ) FN ;
    - u_banks.g_bank\[0\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 102960 ) FN ;
    - u_banks.g_bank\[0\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 60960 ) FN ;
    - u_banks.g_bank\[1\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 92360 186960 ) N ;
    - u_banks.g_bank\[1\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 92360 144960 ) N ;
    - u_banks.g_bank\[1\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 92360 102960 ) N ;
    - u_banks.g_bank\[1\].g_macro\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 92360 60960 ) N ;
    - u_control.state\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 40000 100000 ) N ;
    - u_control.state\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 41080 100000 ) N ;
    - u_reset.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 42160 100000 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -108 -188832 ) ( 108 12 )
        + FIXED ( 55032 228972 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55020 229998 ) N ;
    - enc_data[0] + NET enc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55020 229998 ) N ;
    - sp_rd_data[0] + NET sp_rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55212 229998 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 17800 60960 ) ( 19960 228960 ) ;
    - PLACEMENT + SOFT RECT ( 90200 60960 ) ( 92360 228960 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 216 + SHAPE STRIPE ( 55032 1080 ) ( 55032 228960 ) ;
END SPECIALNETS
END DESIGN
