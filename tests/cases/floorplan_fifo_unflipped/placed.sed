/fifo[^ ]* RM_IHPSG13_2P_512x32_c2_bm_bist / s/) FS ;/) N ;/
