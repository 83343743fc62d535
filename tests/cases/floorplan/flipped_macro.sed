# Staging bank 0 turned to face north, away from the logic band.
s/^\(    - u_stage0\.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
