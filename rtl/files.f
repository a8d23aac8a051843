rtl/dpd_clock_gate.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_sram_512x64.sv
rtl/dpd_lane.sv
rtl/dpd_gain_table.sv
rtl/dpd_pulse_shaper.sv
rtl/dpd_chip_mapper.sv
rtl/dpd_capture.sv
rtl/dpd_ring_node.sv
rtl/dpd_revision.sv
rtl/dpd_regs.sv
rtl/dpd_update.sv
rtl/dpd_coef_store.sv
rtl/dpd_clip_counter.sv
rtl/elmvale_dpd.sv
