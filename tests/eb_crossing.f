../macros/asap7_cells.v
../macros/fakeregfile_64x64.v
../rtl/sync_bit.sv
../rtl/sync_bus.sv
../rtl/reset_sync.sv
../rtl/eb_ram.sv
../rtl/lane_rx.sv
../rtl/lane_drain.sv
eb_crossing_tb.sv
