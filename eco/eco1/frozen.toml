#==============================================================================
# frozen.toml
# Frozen start of release 1.1, written by frozen_except.py
#==============================================================================

# Generated from the start and ECO layouts (make eco1-frozen); do not edit.
[frozen]
start  = "build/flow/results/asap7/leery_cata/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 on release 1.0: ports, pins, outline and placement of every kept cell stay; the cells listed are the gates of the replaced cones and the flip-flops that the patch removes"
except = [
  "_41009_",
  "_41010_",
  "_41012_",
  "_41014_",
  "_41015_",
  "_42095_",
  "_42096_",
  "_42097_",
  "_42098_",
  "_42099_",
  "_42101_",
  "_42102_",
  "_57962_",
  "_57963_",
  "_57965_",
  "_57966_",
  "_57967_",
  "_57968_",
  "_57971_",
  "_57972_",
  "_57973_",
  "_57974_",
  "_57975_",
  "_57978_",
  "_57986_",
  "_57993_",
  "_58009_",
  "_58010_",
  "_58011_",
  "_58014_",
  "_58053_",
  "_58054_",
  "_58056_",
  "_58057_",
  "_58059_",
  "_58078_",
  "_58085_",
  "_58140_",
  "_58144_",
  "_58145_",
  "_58147_",
  "_58148_",
  "_58149_",
  "_58150_",
  "_58152_",
  "_58153_",
  "_58154_",
  "_58155_",
  "_58156_",
  "_58157_",
  "_58159_",
  "_58171_",
  "_58172_",
  "_58173_",
  "_58194_",
  "_58232_",
  "_58233_",
  "_58235_",
  "_58236_",
  "_58237_",
  "_58238_",
  "_58239_",
  "_58240_",
  "_58241_",
  "_58242_",
  "_58244_",
  "_58245_",
  "_58246_",
  "_58247_",
  "_58248_",
  "_58251_",
  "_58259_",
  "_58260_",
  "_58261_",
  "_58263_",
  "_58264_",
  "_58282_",
  "_65797_",
  "_65831_",
  "_65863_",
  "_65897_",
  "_65898_",
  "_66123_",
  "_66210_",
  "_66212_",
  "_66213_",
  "_66214_",
  "_66215_",
  "_66216_",
  "_66217_",
  "_66218_",
  "_66219_",
  "_66220_",
  "_66221_",
  "_66224_",
  "_66225_",
  "_66227_",
  "_66231_",
  "_66232_",
  "_66235_",
  "_66236_",
  "_66238_",
  "_66242_",
  "_66243_",
  "_66246_",
  "_66247_",
  "_66250_",
  "_66254_",
  "_66255_",
  "_66258_",
  "_66265_",
  "_66266_",
  "_66368_",
  "_66369_",
  "_66370_",
  "_66372_",
  "_66373_",
  "_66374_",
  "_66391_",
  "_66407_",
  "_66425_",
  "_66426_",
  "_66427_",
  "_66455_",
  "_66456_",
  "_66457_",
  "_66458_",
  "_66459_",
  "_66460_",
  "_66461_",
  "_66462_",
  "_66463_",
  "_66464_",
  "_66465_",
  "_66466_",
  "_66469_",
  "_66470_",
  "_66471_",
  "_66472_",
  "_66473_",
  "_66474_",
  "_66475_",
  "_66476_",
  "_66477_",
  "_66478_",
  "_66479_",
  "_66480_",
  "_66483_",
  "_66484_",
  "_66485_",
  "_66486_",
  "_66487_",
  "_66488_",
  "_66489_",
  "_66490_",
  "_66491_",
  "_66492_",
  "_66493_",
  "_66494_",
  "_66497_",
  "_66498_",
  "_66499_",
  "_66500_",
  "_66501_",
  "_66502_",
  "_66503_",
  "_66504_",
  "_66505_",
  "_66506_",
  "_66529_",
  "_66530_",
  "_66531_",
  "_66532_",
  "_66533_",
  "_66534_",
  "_66535_",
  "_66536_",
  "_66542_",
  "_66543_",
  "_66545_",
  "_66546_",
  "_66547_",
  "_66549_",
  "_66550_",
  "_66551_",
  "_66552_",
  "_66554_",
  "_66555_",
  "_66556_",
  "_66557_",
  "_66558_",
  "_66559_",
  "_66560_",
  "_66561_",
  "_66562_",
  "_66563_",
  "_66564_",
  "_66565_",
  "_66566_",
  "_66567_",
  "_66568_",
  "_66569_",
  "_66570_",
  "_66571_",
  "_66572_",
  "_66573_",
  "_66574_",
  "_66575_",
  "_66576_",
  "_66577_",
  "hold16458",
  "hold16645",
  "hold17447",
  "rebuffer11537",
  "rebuffer11718",
  "rebuffer13490",
  "rebuffer13507",
  "rebuffer13508",
  "u_axil_regs.s_axi_bvalid$_DFFE_PP_",
  "u_axil_regs.s_axi_rvalid$_DFFE_PP_",
  "u_lane_drain0.clear_previous$_SDFF_PP1_",
  "u_lane_drain0.cleared_hold$_SDFFE_PP1P_",
  "u_lane_drain0.core_cleared$_SDFF_PP1_",
  "u_lane_drain0.u_sync_lane_cleared.q$_DFF_P_",
  "u_lane_drain0.u_sync_lane_cleared.stage1$_DFF_P_",
  "u_lane_drain1.clear_previous$_SDFF_PP1_",
  "u_lane_drain1.cleared_hold$_SDFFE_PP1P_",
  "u_lane_drain1.core_cleared$_SDFF_PP1_",
  "u_lane_drain1.u_sync_lane_cleared.q$_DFF_P_",
  "u_lane_drain1.u_sync_lane_cleared.stage1$_DFF_P_",
  "u_lane_drain2.clear_previous$_SDFF_PP1_",
  "u_lane_drain2.cleared_hold$_SDFFE_PP1P_",
  "u_lane_drain2.core_cleared$_SDFF_PP1_",
  "u_lane_drain2.u_sync_lane_cleared.q$_DFF_P_",
  "u_lane_drain2.u_sync_lane_cleared.stage1$_DFF_P_",
  "u_lane_drain3.clear_previous$_SDFF_PP1_",
  "u_lane_drain3.cleared_hold$_SDFFE_PP1P_",
  "u_lane_drain3.core_cleared$_SDFF_PP1_",
  "u_lane_drain3.u_sync_lane_cleared.q$_DFF_P_",
  "u_lane_drain3.u_sync_lane_cleared.stage1$_DFF_P_",
  "u_lane_rx0.clear_previous$_DFF_P_",
  "u_lane_rx0.lane_cleared$_DFF_P_",
  "u_lane_rx0.u_sync_core_cleared.q$_DFF_P_",
  "u_lane_rx0.u_sync_core_cleared.stage1$_DFF_P_",
  "u_lane_rx1.clear_previous$_DFF_P_",
  "u_lane_rx1.lane_cleared$_DFF_P_",
  "u_lane_rx1.u_sync_core_cleared.q$_DFF_P_",
  "u_lane_rx1.u_sync_core_cleared.stage1$_DFF_P_",
  "u_lane_rx2.clear_previous$_DFF_P_",
  "u_lane_rx2.lane_cleared$_DFF_P_",
  "u_lane_rx2.u_sync_core_cleared.q$_DFF_P_",
  "u_lane_rx2.u_sync_core_cleared.stage1$_DFF_P_",
  "u_lane_rx3.clear_previous$_DFF_P_",
  "u_lane_rx3.lane_cleared$_DFF_P_",
  "u_lane_rx3.u_sync_core_cleared.q$_DFF_P_",
  "u_lane_rx3.u_sync_core_cleared.stage1$_DFF_P_",
]
