# ============================================================
# picture.tcl  A layout stage as a picture
# ============================================================

# The layout tool draws no pictures, so openroad reads the stage's DEF.
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)

# Small copy for the documents
if {[info exists ::env(PICTURE_SMALL)]} {
    save_image -width $::env(PICTURE_SMALL_WIDTH) $::env(PICTURE_SMALL)
}
