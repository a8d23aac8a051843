aac2cecc5b5f9ba58fdf4ab9de9adcdb800084c08491208d1f9530889626e58e  lef/sg13g2_tech.lef
c7575039af0b124e1834c407bfb9ac7a2db576d1e3533d98474dad3fbc2af589  lef/sg13g2_stdcell.lef
93aced65c204c35cc3a9e0315048346df149b6957fd95787df1a2ee0b1bb274b  lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
6ee92931ad70eeb8f79ca89fe0d4f38892d9e7e14d1a1b21bfb7118e55bf232f  gds/sg13g2_stdcell.gds
d21b6ab7870caf1e4f4469ba31dd6f312b877683a66aeec13b3def030fe53367  gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
