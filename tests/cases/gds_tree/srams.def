VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srams ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 660000 ) ;
COMPONENTS 3 ;
    - u_single64 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5000 5000 ) N ;
    - u_dual32 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 5000 210000 ) FS ;
    - u_single32 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 5000 450000 ) N ;
END COMPONENTS
END DESIGN
