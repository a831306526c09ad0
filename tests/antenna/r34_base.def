# Excerpt of run r34's base DEF (build/crx/antenna/crx.def): the header and the trace SRAM with
# one of its tie cells. Read by scripts/antenna_report_test.sh.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2661600 532320 ) ;
COMPONENTS 2 ;
    - u_trace.u_trace.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_trace.u_trace.u_macro_369 sg13g2_tielo + SOURCE TIMING + PLACED ( 400320 143640 ) FS ;
END COMPONENTS
END DESIGN
