#==============================================================================
# frozen.toml
# Frozen start of release 2.0, written by frozen_except.py
#==============================================================================

# Generated from the start and ECO layouts (make eco3_2v0-frozen); do not edit.
[frozen]
start  = "build/flow/results/asap7/leery_cata/eco2_2v0/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 3 on flow run E8: ports, pins, outline and placement of every kept cell stay; the cells listed are the gates of the replaced cones and the flip-flops that the patch removes"
except = [
  "_41933_",
  "_41936_",
  "_41937_",
  "_65555_",
  "_65556_",
  "_65559_",
  "_65560_",
  "_65561_",
  "_65562_",
  "_65564_",
  "_65566_",
  "_65567_",
  "_65569_",
  "_65570_",
  "_65572_",
  "_65573_",
  "_65575_",
  "_65576_",
  "_65577_",
  "_65579_",
  "_65580_",
  "_65581_",
  "_65582_",
  "_65583_",
  "_65584_",
  "_65586_",
  "_65591_",
  "_65592_",
  "_65593_",
  "_65595_",
  "_65597_",
  "_65598_",
  "_65600_",
  "_65601_",
  "_65603_",
  "_65604_",
  "_65606_",
  "_65607_",
  "_65611_",
  "_65612_",
  "_65613_",
  "_65614_",
  "_65615_",
  "_65616_",
  "_65617_",
  "_65618_",
  "_65619_",
  "_65622_",
  "_65623_",
  "_65625_",
  "_65626_",
  "_65628_",
  "_65629_",
  "_65630_",
  "_65631_",
  "_65632_",
  "_65634_",
  "_65635_",
  "_65636_",
  "_65637_",
  "_65638_",
  "_65645_",
  "_65646_",
  "_65647_",
  "_65648_",
  "_65649_",
  "_65650_",
  "_65652_",
  "_65657_",
  "_65658_",
  "_65659_",
  "_65661_",
  "_65663_",
  "_65664_",
  "_65665_",
  "_65667_",
  "_65669_",
  "_65670_",
  "_65671_",
  "_65673_",
  "_65677_",
  "_65678_",
  "_65679_",
  "_65680_",
  "_65681_",
  "_65682_",
  "_65683_",
  "_65686_",
  "_65687_",
  "_66172_",
  "_66181_",
  "_66182_",
  "_66185_",
  "_66186_",
  "_66187_",
  "_66196_",
  "_66197_",
  "_66199_",
  "_66200_",
  "_66201_",
  "_66202_",
  "_66203_",
  "_66205_",
  "_66206_",
  "_66212_",
  "_66213_",
  "_66214_",
  "_66216_",
  "_66217_",
  "_66218_",
  "_66220_",
  "_66227_",
  "_66228_",
  "_66232_",
  "_66233_",
  "eco2__58572__89",
  "eco2__60200__123",
  "eco2__60201__122",
  "eco2__60202__121",
  "eco2__60203__127",
  "eco2__60207__128",
  "eco2__60213__132",
  "eco2__60214__126",
  "eco2__60222__134",
  "eco2__60226__136",
  "eco2__60227__133",
  "eco2__60228__125",
  "eco2__60229__124",
  "eco2__66750__114",
  "eco2__66752__113",
  "eco2__66753__112",
  "eco2__66772__182",
  "eco2__66773__181",
  "eco2__66783__3",
  "eco2__66784__2",
  "eco2__66804__20",
  "eco2__66805__14",
  "eco2__66806__178",
  "eco2__66807__177",
  "eco2__66814__8",
  "eco2__66816__7",
  "eco2__66836__43",
  "eco2__66837__42",
  "eco2__66838__41",
  "eco2__66851__185",
  "eco2__67168__21",
  "eco2__67345__116",
  "eco2__67350__115",
  "eco2__67351__107",
  "eco2__67352__106",
  "eco2__67354__108",
  "eco2__67355__110",
  "eco2__67356__111",
  "eco2__67357__105",
  "eco2__67358__104",
  "eco2__67359__175",
  "eco2__67363__98",
  "eco2__67365__92",
  "eco2__67370__91",
  "eco2__67371__97",
  "eco2__67372__99",
  "eco2__67373__100",
  "eco2__67375__102",
  "eco2__67376__96",
  "eco2__67377__90",
  "eco2__67379__87",
  "eco2__67389__138",
  "eco2__67390__142",
  "eco2__67391__141",
  "eco2__67392__140",
  "eco2__67393__143",
  "eco2__67394__144",
  "eco2__67395__145",
  "eco2__67396__139",
  "eco2__67397__137",
  "eco2__67398__176",
  "eco2__67403__120",
  "eco2_inv_103",
  "eco2_inv_146",
  "eco2_inv_88",
  "hold19124",
  "rebuffer15900",
  "rebuffer17190",
  "rebuffer9973",
  "u_lane_drain0.held_index[0]$_DFFE_PP_",
  "u_lane_drain0.held_index[1]$_DFFE_PP_",
  "u_lane_drain0.held_index[2]$_DFFE_PP_",
  "u_lane_drain0.held_index[3]$_DFFE_PP_",
  "u_lane_drain0.held_index[4]$_DFFE_PP_",
  "u_lane_drain0.held_index[5]$_DFFE_PP_",
  "u_lane_drain0.index_loaded$_SDFFE_PP0P_",
  "u_lane_drain0.marker_ack$_SDFFE_PP0P_",
  "u_lane_drain0.u_sync_marker_req.q$_DFF_P_",
  "u_lane_drain0.u_sync_marker_req.stage1$_DFF_P_",
  "u_lane_drain1.held_index[0]$_DFFE_PP_",
  "u_lane_drain1.held_index[1]$_DFFE_PP_",
  "u_lane_drain1.held_index[2]$_DFFE_PP_",
  "u_lane_drain1.held_index[3]$_DFFE_PP_",
  "u_lane_drain1.held_index[4]$_DFFE_PP_",
  "u_lane_drain1.held_index[5]$_DFFE_PP_",
  "u_lane_drain1.index_loaded$_SDFFE_PP0P_",
  "u_lane_drain1.marker_ack$_SDFFE_PP0P_",
  "u_lane_drain1.u_sync_marker_req.q$_DFF_P_",
  "u_lane_drain1.u_sync_marker_req.stage1$_DFF_P_",
  "u_lane_drain2.held_index[0]$_DFFE_PP_",
  "u_lane_drain2.held_index[1]$_DFFE_PP_",
  "u_lane_drain2.held_index[2]$_DFFE_PP_",
  "u_lane_drain2.held_index[3]$_DFFE_PP_",
  "u_lane_drain2.held_index[4]$_DFFE_PP_",
  "u_lane_drain2.held_index[5]$_DFFE_PP_",
  "u_lane_drain2.index_loaded$_SDFFE_PP0P_",
  "u_lane_drain2.marker_ack$_SDFFE_PP0P_",
  "u_lane_drain2.u_sync_marker_req.q$_DFF_P_",
  "u_lane_drain2.u_sync_marker_req.stage1$_DFF_P_",
  "u_lane_drain3.held_index[0]$_DFFE_PP_",
  "u_lane_drain3.held_index[1]$_DFFE_PP_",
  "u_lane_drain3.held_index[2]$_DFFE_PP_",
  "u_lane_drain3.held_index[3]$_DFFE_PP_",
  "u_lane_drain3.held_index[4]$_DFFE_PP_",
  "u_lane_drain3.held_index[5]$_DFFE_PP_",
  "u_lane_drain3.index_loaded$_SDFFE_PP0P_",
  "u_lane_drain3.marker_ack$_SDFFE_PP0P_",
  "u_lane_drain3.u_sync_marker_req.q$_DFF_P_",
  "u_lane_drain3.u_sync_marker_req.stage1$_DFF_P_",
  "u_lane_rx0.marker_index[0]$_DFFE_PP_",
  "u_lane_rx0.marker_index[1]$_DFFE_PP_",
  "u_lane_rx0.marker_index[2]$_DFFE_PP_",
  "u_lane_rx0.marker_index[3]$_DFFE_PP_",
  "u_lane_rx0.marker_index[4]$_DFFE_PP_",
  "u_lane_rx0.marker_index[5]$_DFFE_PP_",
  "u_lane_rx0.marker_req$_DFFE_PP_",
  "u_lane_rx0.u_sync_marker_ack.q$_DFF_P_",
  "u_lane_rx0.u_sync_marker_ack.stage1$_DFF_P_",
  "u_lane_rx1.marker_index[0]$_DFFE_PP_",
  "u_lane_rx1.marker_index[1]$_DFFE_PP_",
  "u_lane_rx1.marker_index[2]$_DFFE_PP_",
  "u_lane_rx1.marker_index[3]$_DFFE_PP_",
  "u_lane_rx1.marker_index[4]$_DFFE_PP_",
  "u_lane_rx1.marker_index[5]$_DFFE_PP_",
  "u_lane_rx1.marker_req$_DFFE_PP_",
  "u_lane_rx1.u_sync_marker_ack.q$_DFF_P_",
  "u_lane_rx1.u_sync_marker_ack.stage1$_DFF_P_",
  "u_lane_rx2.marker_index[0]$_DFFE_PP_",
  "u_lane_rx2.marker_index[1]$_DFFE_PP_",
  "u_lane_rx2.marker_index[2]$_DFFE_PP_",
  "u_lane_rx2.marker_index[3]$_DFFE_PP_",
  "u_lane_rx2.marker_index[4]$_DFFE_PP_",
  "u_lane_rx2.marker_index[5]$_DFFE_PP_",
  "u_lane_rx2.marker_req$_DFFE_PP_",
  "u_lane_rx2.u_sync_marker_ack.q$_DFF_P_",
  "u_lane_rx2.u_sync_marker_ack.stage1$_DFF_P_",
  "u_lane_rx3.marker_index[0]$_DFFE_PP_",
  "u_lane_rx3.marker_index[1]$_DFFE_PP_",
  "u_lane_rx3.marker_index[2]$_DFFE_PP_",
  "u_lane_rx3.marker_index[3]$_DFFE_PP_",
  "u_lane_rx3.marker_index[4]$_DFFE_PP_",
  "u_lane_rx3.marker_index[5]$_DFFE_PP_",
  "u_lane_rx3.marker_req$_DFFE_PP_",
  "u_lane_rx3.u_sync_marker_ack.q$_DFF_P_",
  "u_lane_rx3.u_sync_marker_ack.stage1$_DFF_P_",
]
