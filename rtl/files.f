// Anglesite-CABAC RTL, wrappers first and the top last
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
rtl/sram_64x256.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/ring_node.sv
rtl/reg_file.sv
rtl/se_demux.sv
rtl/log2_eighths.sv
rtl/band_flags.sv
rtl/cplx_pass.sv
rtl/act_map.sv
rtl/rate_ctrl.sv
rtl/engine_input_fifo.sv
rtl/binarizer.sv
rtl/bin_buffer.sv
rtl/lps_range_table.sv
rtl/state_transition.sv
rtl/context_cache.sv
rtl/context_init.sv
rtl/arith_coder.sv
rtl/carry_resolver.sv
rtl/emulation_prevention.sv
rtl/staging_buffer.sv
rtl/bit_packer.sv
rtl/cabac_engine.sv
rtl/bs_arbiter.sv
rtl/anglesite_cabac.sv
