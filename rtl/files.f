rtl/wbm_clock_gate.sv
rtl/wbm_sync.sv
rtl/wbm_reset_sync.sv
rtl/wbm_sram_sp.sv
rtl/wbm_sram_tp.sv
rtl/wbm_skid_buffer.sv
rtl/wbm_out_buffer.sv
rtl/wbm_crc32c.sv
rtl/wbm_slot_alloc.sv
rtl/wbm_ingress.sv
rtl/wbm_desc.sv
rtl/wbm_drain.sv
rtl/wbm_csr_cdc.sv
rtl/wbm_group_any.sv
rtl/wbm_grant_arb.sv
rtl/wbm_gate.sv
rtl/wbm_land.sv
rtl/wbm_admit.sv
rtl/wbm_cpl.sv
rtl/wbm_csr.sv
rtl/wbm.sv
