rtl/pwc_icg.sv
rtl/pwc_sync.sv
rtl/pwc_reset_sync.sv
rtl/pwc_sram_256x64.sv
rtl/pwc_sram_256x34.sv
rtl/pwc_sram_64x64m.sv
rtl/pwc_intake.sv
rtl/pwc_tracker.sv
rtl/pwc_staging.sv
rtl/pwc_flush.sv
rtl/pwc_encoder.sv
rtl/pwc_wb.sv
rtl/pwc_meta.sv
rtl/pwc_apb.sv
rtl/pwc_cdc.sv
rtl/pwc.sv
