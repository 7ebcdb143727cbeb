rtl/xct_pkg.sv
rtl/xct_sync.sv
rtl/xct_reset_sync.sv
rtl/xct_clock_gate.sv
rtl/xct_sram_256x128.sv
rtl/xct_sram_256x64.sv
rtl/xct_sram_64x256.sv
rtl/xct_apb_regs.sv
rtl/xct_ct_input.sv
rtl/xct_window.sv
rtl/xct_xbar.sv
rtl/xct_sched.sv
rtl/xct_nbr_lines.sv
rtl/xct_gather.sv
rtl/xct_map.sv
rtl/xct_mv_scale.sv
rtl/xct_mode_eval.sv
rtl/xct_pack.sv
rtl/xct_lane.sv
rtl/xct_stage.sv
rtl/xct_mb_output.sv
rtl/upwind_xct.sv
macros/ICGx1_ASAP7_75t_R.sv
macros/AOI22x1_ASAP7_75t_R.sv
macros/fakeram_256x128.sv
macros/fakeram_256x64.sv
macros/fakeram7_64x256.sv
tb/xct_tb_pkg.sv
tb/xct_ct_source.sv
tb/xct_mb_sink.sv
tb/xct_apb_master.sv
tb/xct_scoreboard.sv
tb/xct_port_checks.sv
tb/upwind_xct_tb.sv
