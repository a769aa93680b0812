rtl/zdba_pkg.sv
rtl/zdba_icg.sv
rtl/zdba_clock_mux.sv
rtl/zdba_delay_line.sv
rtl/zdba_clock_buffer.sv
rtl/zdba_sync2.sv
rtl/zdba_scan_out_gate.sv
rtl/zdba_sram_128x64.sv
rtl/zdba_sram_256x128.sv
rtl/zdba_clock_reset.sv
rtl/zdba_ahb_slave.sv
rtl/zdba_cfg_cdc.sv
rtl/zdba_regs.sv
rtl/zdba_llid_store.sv
rtl/zdba_intake.sv
rtl/zdba_sizer.sv
rtl/zdba_search_lane.sv
rtl/zdba_search_combine.sv
rtl/zdba_timeline.sv
rtl/zdba_grant_out.sv
rtl/zastrugi_dba.sv
