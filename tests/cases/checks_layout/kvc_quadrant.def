VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvc_quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 426000 284000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 7800 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_vault0 kvc_vault + FIXED ( 1750 99000 ) N ;
    - u_vault1 kvc_vault + FIXED ( 109250 99000 ) N ;
    - u_vault2 kvc_vault + FIXED ( 224250 99000 ) FN ;
    - u_vault3 kvc_vault + FIXED ( 331750 99000 ) FN ;
    - u_egress.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 384680 4000 ) N ;
    - u_egress.g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 409280 4000 ) N ;
    - inside_keepout BUFx2_ASAP7_75t_R + PLACED ( 240000 40500 ) N ;
    - beside_keepout BUFx2_ASAP7_75t_R + PLACED ( 200000 40500 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 236750 12000 ) ( 286750 72000 ) ;
END BLOCKAGES
NETS 1 ;
    - crossing ( inside_keepout Y ) ( beside_keepout A ) + USE SIGNAL
      + ROUTED M3 ( 250000 5000 ) ( 250000 80000 ) ;
END NETS
END DESIGN
