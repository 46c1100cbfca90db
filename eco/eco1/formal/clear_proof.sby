[tasks]
control
data
release10
marker_bad

[options]
control: mode prove
control: timeout 540
data: mode prove
data: depth 1
data: timeout 1500
release10: mode bmc
release10: depth 60
release10: skip 40
marker_bad: mode bmc
marker_bad: depth 40

[engines]
control: abc pdr
data: smtbmc z3
release10: smtbmc z3
marker_bad: abc bmc3

[script]
read_verilog -sv -formal free_choice.sv
control: read_slang --ignore-assertions --top one_lane cell_model.sv sync_bit_model.sv sync_bus_model.sv reset_sync.sv lane_rx.sv lane_drain.sv one_lane.sv
data: read_slang --ignore-assertions --top one_lane cell_model.sv sync_bit_model.sv sync_bus_model.sv reset_sync.sv lane_rx.sv lane_drain.sv one_lane.sv
release10: read_slang --ignore-assertions --top one_lane cell_model.sv sync_bit_model.sv sync_bus_model.sv reset_sync.sv lane_rx.sv lane_drain.sv one_lane_1v0.sv
marker_bad: read_slang --ignore-assertions --top one_lane cell_model.sv sync_bit_model.sv sync_bus_model.sv reset_sync.sv lane_rx.sv lane_drain.sv one_lane.sv
control: read_slang --top clear_proof clear_proof.sv
data: read_slang --top clear_proof clear_proof.sv
marker_bad: read_slang --top clear_proof clear_proof.sv
release10: read_slang -D RELEASE10 -G POWERUP_CORE_EDGES=4 -G POWERUP_LANE_EDGES=4 -G CORE_CLOCK_FREE=0 -G LANE_CLOCK_FREE=0 -G LANE_PORT_FREE=0 --top clear_proof clear_proof.sv
hierarchy -top clear_proof
proc
opt_expr -mux_undef
flatten
opt_clean
formalff -declockgate
delete t:$dlatch
cd clear_proof
connect -set core_run_latched core_run
connect -set lane_run_latched lane_run
cd ..
opt_clean
select -assert-none t:$dlatch
select -assert-none w:core_clk w:rx_clk %u %co1 t:* %i
select -assert-none t:$dff t:$dffe %u t:$adff %u t:$adffe %u t:$aldff %u t:$aldffe %u w:gclk %co1 %d
chformal -lower
control: chformal -assert -remove t:$assert c:lane_clear_reached c:core_clear_reached %u c:core_after_lane_clear %u c:lane_after_core_clear %u c:core_after_lane_jump %u c:lane_after_core_jump %u c:lane_not_held %u c:lane_single_clear %u c:core_single_clear %u c:lane_stays_open %u c:lane_clear_held %u c:core_clear_held %u c:core_stays_open %u c:reopen_lane %u c:reopen_core %u %d
control: select -assert-count 15 t:$assert
data: chformal -assert -remove c:reopen_lane c:reopen_core %u
data: chformal -assert2assume c:lane_clear_reached c:core_clear_reached %u c:core_after_lane_clear %u c:lane_after_core_clear %u c:core_after_lane_jump %u c:lane_after_core_jump %u c:lane_not_held %u c:lane_single_clear %u c:core_single_clear %u c:lane_stays_open %u c:lane_clear_held %u c:core_clear_held %u c:core_stays_open %u c:reopen_lane %u c:reopen_core %u
data: select -assert-none t:$assert c:lane_clear_reached c:core_clear_reached %u c:core_after_lane_clear %u c:lane_after_core_clear %u c:core_after_lane_jump %u c:lane_after_core_jump %u c:lane_not_held %u c:lane_single_clear %u c:core_single_clear %u c:lane_stays_open %u c:lane_clear_held %u c:core_clear_held %u c:core_stays_open %u c:reopen_lane %u c:reopen_core %u %i
data: select -assert-count 3 t:$assert c:marker_kept c:odd_entry_unmarked %u c:flag_settled %u %i
release10: chformal -assert -remove t:$assert c:reopen_lane c:reopen_core %u %d
release10: select -assert-count 2 t:$assert
marker_bad: chformal -assert -remove t:$assert c:marker_kept %d
marker_bad: select -assert-count 1 t:$assert
opt_clean

[files]
free_choice.sv
cell_model.sv
sync_bit_model.sv
sync_bus_model.sv
clear_proof.sv
control: one_lane.sv
control: rtl_1v1/reset_sync.sv
control: rtl_1v1/lane_rx.sv
control: rtl_1v1/lane_drain.sv
data: one_lane.sv
data: rtl_1v1/reset_sync.sv
data: rtl_1v1/lane_rx.sv
data: rtl_1v1/lane_drain.sv
release10: one_lane_1v0.sv
release10: rtl_1v0/reset_sync.sv
release10: rtl_1v0/lane_rx.sv
release10: rtl_1v0/lane_drain.sv
marker_bad: one_lane.sv
marker_bad: rtl_bad/reset_sync.sv
marker_bad: rtl_bad/lane_rx.sv
marker_bad: rtl_bad/lane_drain.sv
