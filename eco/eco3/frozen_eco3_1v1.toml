#==============================================================================
# frozen.toml
# Frozen start of release 1.1, written by frozen_except.py
#==============================================================================

# Generated from the start and ECO layouts (make eco3_1v1-frozen); do not edit.
[frozen]
start  = "build/flow/results/asap7/leery_cata/eco2_1v1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 3 on flow run E7: ports, pins, outline and placement of every kept cell stay; the cells listed are the gates of the replaced cones and the flip-flops that the patch removes"
except = [
  "_65774_",
  "_65777_",
  "_65778_",
  "_65779_",
  "_65780_",
  "_65782_",
  "_65784_",
  "_65785_",
  "_65787_",
  "_65788_",
  "_65790_",
  "_65791_",
  "_65793_",
  "_65794_",
  "_65798_",
  "_65799_",
  "_65800_",
  "_65801_",
  "_65802_",
  "_65803_",
  "_65804_",
  "_65805_",
  "_65807_",
  "_65810_",
  "_65811_",
  "_65812_",
  "_65814_",
  "_65815_",
  "_65817_",
  "_65818_",
  "_65820_",
  "_65821_",
  "_65822_",
  "_65824_",
  "_65825_",
  "_65826_",
  "_65827_",
  "_65833_",
  "_65834_",
  "_65835_",
  "_65836_",
  "_65837_",
  "_65838_",
  "_65843_",
  "_65844_",
  "_65845_",
  "_65846_",
  "_65848_",
  "_65850_",
  "_65851_",
  "_65852_",
  "_65854_",
  "_65856_",
  "_65857_",
  "_65858_",
  "_65860_",
  "_65861_",
  "_65864_",
  "_65865_",
  "_65866_",
  "_65867_",
  "_65868_",
  "_65869_",
  "_65870_",
  "_65871_",
  "_65877_",
  "_65878_",
  "_65879_",
  "_65881_",
  "_65883_",
  "_65884_",
  "_65886_",
  "_65887_",
  "_65889_",
  "_65890_",
  "_65892_",
  "_65893_",
  "_65899_",
  "_65900_",
  "_65901_",
  "_65902_",
  "_65903_",
  "_65904_",
  "_66360_",
  "_66371_",
  "_66375_",
  "_66376_",
  "_66377_",
  "_66379_",
  "_66380_",
  "_66388_",
  "_66389_",
  "_66390_",
  "_66392_",
  "_66393_",
  "_66394_",
  "_66396_",
  "_66408_",
  "_66409_",
  "_66410_",
  "_66422_",
  "_66423_",
  "eco1__65577__75",
  "eco1__65611__91",
  "eco1__65677__104",
  "eco1__65678__409",
  "eco1__66199__264",
  "eco1_inv_270",
  "eco2__58572__91",
  "eco2__60203__129",
  "eco2__60207__130",
  "eco2__60213__134",
  "eco2__60214__128",
  "eco2__60222__136",
  "eco2__60226__138",
  "eco2__60227__135",
  "eco2__60228__127",
  "eco2__60229__126",
  "eco2__66750__116",
  "eco2__66752__115",
  "eco2__66753__114",
  "eco2__66772__179",
  "eco2__66773__180",
  "eco2__66804__22",
  "eco2__66805__17",
  "eco2__66806__177",
  "eco2__66807__176",
  "eco2__66814__8",
  "eco2__66816__7",
  "eco2__66836__51",
  "eco2__66837__50",
  "eco2__66851__184",
  "eco2__67168__178",
  "eco2__67345__118",
  "eco2__67350__117",
  "eco2__67351__109",
  "eco2__67352__108",
  "eco2__67354__110",
  "eco2__67355__112",
  "eco2__67356__113",
  "eco2__67357__107",
  "eco2__67358__106",
  "eco2__67359__174",
  "eco2__67363__100",
  "eco2__67365__94",
  "eco2__67370__93",
  "eco2__67371__99",
  "eco2__67372__101",
  "eco2__67373__102",
  "eco2__67375__104",
  "eco2__67376__98",
  "eco2__67377__92",
  "eco2__67379__89",
  "eco2__67389__140",
  "eco2__67391__143",
  "eco2__67392__142",
  "eco2__67393__145",
  "eco2__67394__146",
  "eco2__67395__147",
  "eco2__67396__141",
  "eco2__67397__139",
  "eco2__67398__175",
  "eco2__67403__122",
  "eco2_inv_10",
  "eco2_inv_105",
  "eco2_inv_169",
  "eco2_inv_9",
  "eco2_inv_90",
  "rebuffer10053",
  "rebuffer10055",
  "rebuffer10056",
  "rebuffer10058",
  "rebuffer11627",
  "rebuffer11719",
  "rebuffer17656",
  "rebuffer17659",
  "rebuffer17660",
  "rebuffer17661",
  "rebuffer17662",
  "rebuffer17663",
  "rebuffer17664",
  "rebuffer17665",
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
