rtl/agu_addr_pipe.sv
rtl/agu_clock_gate.sv
rtl/agu_level_table.sv
rtl/agu_line_tracker.sv
rtl/agu_out_seq.sv
rtl/agu_read_issue.sv
rtl/agu_reg_cfg_side.sv
rtl/agu_reg_core_side.sv
rtl/agu_reg_port.sv
rtl/agu_reset_sync.sv
rtl/agu_return_path.sv
rtl/agu_ring_merge.sv
rtl/agu_router.sv
rtl/agu_sector_iter.sv
rtl/agu_slice.sv
rtl/agu_spine.sv
rtl/agu_sram_64x256.sv
rtl/agu_strip_queue.sv
rtl/agu_sync.sv
rtl/agu_top.sv
sim/fakeram7_64x256.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/agu_tb.sv
