rtl/clk_gate.sv
rtl/sync_bit.sv
rtl/sync_bus.sv
rtl/reset_sync.sv
rtl/eb_ram.sv
rtl/dl_bank.sv
rtl/lane_rx.sv
rtl/lane_drain.sv
rtl/dl_channel.sv
rtl/bank_sched.sv
rtl/read_select.sv
rtl/sincos_table.sv
rtl/nco_sincos.sv
rtl/derotator.sv
rtl/out_stage.sv
rtl/timing_loop.sv
rtl/delay_calc.sv
rtl/freq_loop.sv
rtl/axil_regs.sv
rtl/leery_cata.sv
