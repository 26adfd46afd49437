# ============================================================================
# utilization_bad.def : partition outline with its banks and no cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pce_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126684 190080 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 2346 BY 1 STEP 54 0 ;
ROW ROW_703 asap7sc7p5t 0 189810 FS DO 2346 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
    - g_bank_0__u_bank_u_macro fakeram_256x128 + FIXED ( 0 7848 ) S ;
    - g_bank_1__u_bank_u_macro fakeram_256x128 + FIXED ( 0 91920 ) FN ;
    - g_bank_2__u_bank_u_macro fakeram_256x128 + FIXED ( 20736 7848 ) S ;
    - g_bank_3__u_bank_u_macro fakeram_256x128 + FIXED ( 20736 91920 ) FN ;
    - g_bank_4__u_bank_u_macro fakeram_256x128 + FIXED ( 109964 7848 ) FS ;
    - g_bank_5__u_bank_u_macro fakeram_256x128 + FIXED ( 109964 91920 ) N ;
    - g_bank_6__u_bank_u_macro fakeram_256x128 + FIXED ( 89228 7848 ) FS ;
    - g_bank_7__u_bank_u_macro fakeram_256x128 + FIXED ( 89228 91920 ) N ;
END COMPONENTS

END DESIGN
