#==============================================================================
# frozen.toml
# Frozen start of release 1.1, written by frozen_except.py
#==============================================================================

# Generated from the start and ECO layouts (make eco2_1v1-frozen); do not edit.
[frozen]
start  = "build/flow/results/asap7/leery_cata/eco1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 2 on flow run E2: ports, pins, outline and placement of every kept cell stay; the cells listed are the gates of the replaced cones and the flip-flops that the patch removes"
except = [
  "_57943_",
  "_57944_",
  "_57945_",
  "_57946_",
  "_57950_",
  "_57969_",
  "_58034_",
  "_58035_",
  "_58036_",
  "_58037_",
  "_58041_",
  "_58058_",
  "_58060_",
  "_58126_",
  "_58127_",
  "_58128_",
  "_58129_",
  "_58133_",
  "_58138_",
  "_58139_",
  "_58146_",
  "_58214_",
  "_58215_",
  "_58216_",
  "_58217_",
  "_58221_",
  "_58226_",
  "_58227_",
  "_58228_",
  "_65773_",
  "_65775_",
  "_65796_",
  "_65806_",
  "_65808_",
  "_65830_",
  "_65832_",
  "_65839_",
  "_65840_",
  "_65841_",
  "_65862_",
  "_65872_",
  "_65874_",
  "_65876_",
  "_65896_",
  "_66288_",
  "_66294_",
  "_66300_",
  "_66306_",
  "_66362_",
  "_66363_",
  "_66365_",
  "_66366_",
  "_66367_",
  "_66384_",
  "_66385_",
  "_66386_",
  "_66387_",
  "_66397_",
  "_66399_",
  "_66400_",
  "_66401_",
  "_66402_",
  "_66403_",
  "_66405_",
  "_66406_",
  "_66412_",
  "_66413_",
  "_66415_",
  "_66416_",
  "_66417_",
  "_66418_",
  "_66421_",
  "_66553_",
  "eco1__57404__455",
  "eco1__57405__463",
  "eco1__57406__464",
  "eco1__57407__434",
  "eco1__57408__433",
  "eco1__57409__435",
  "eco1__57530__74",
  "eco1__57532__73",
  "eco1__57536__441",
  "eco1__57546__398",
  "eco1__57550__310",
  "eco1__57612__76",
  "eco1__57637__321",
  "eco1__57651__402",
  "eco1__57652__401",
  "eco1__57738__334",
  "eco1__57775__340",
  "eco1__57777__339",
  "eco1__57785__342",
  "eco1__57786__341",
  "eco1__57788__343",
  "eco1__57840__447",
  "eco1__57841__446",
  "eco1__57842__445",
  "eco1__57843__461",
  "eco1__57844__460",
  "eco1__57845__459",
  "eco1__57846__458",
  "eco1__57847__457",
  "eco1__57848__456",
  "eco1__57849__454",
  "eco1__57850__462",
  "eco1__57851__453",
  "eco1__57852__452",
  "eco1__57853__465",
  "eco1__57854__451",
  "eco1__57855__450",
  "eco1__57856__466",
  "eco1__57857__449",
  "eco1__57858__467",
  "eco1__57859__469",
  "eco1__57860__470",
  "eco1__57861__468",
  "eco1__57862__471",
  "eco1__57863__448",
  "eco1__57864__444",
  "eco1__57865__443",
  "eco1__57866__442",
  "eco1__57867__439",
  "eco1__57868__440",
  "eco1__57869__438",
  "eco1__57879__437",
  "eco1__57883__487",
  "eco1__57889__472",
  "eco1__57890__436",
  "eco1__57891__358",
  "eco1__57892__357",
  "eco1__57898__432",
  "eco1__57901__486",
  "eco1__57902__431",
  "eco1__65612__405",
  "eco1__65642__414",
  "eco1__65643__413",
  "eco1__66180__385",
  "eco1__66183__383",
  "eco1__66195__267",
  "eco1__66198__265",
  "eco1__66211__395",
  "eco1__66226__394",
  "eco1__66229__392",
  "eco1__66393__65",
  "eco1__66394__64",
  "eco1__66396__320",
  "eco1__66397__322",
  "eco1__66398__319",
  "eco1__66399__332",
  "eco1__66400__333",
  "eco1__66401__331",
  "eco1__66402__351",
  "eco1__66403__350",
  "eco1__66404__349",
  "eco1_inv_266",
  "eco1_inv_363",
  "eco1_inv_393",
  "eco1_inv_397",
  "eco1_inv_77",
  "eco1_inv_90",
  "u_lane_drain0.overflow_seen$_DFF_P_",
  "u_lane_drain1.overflow_seen$_DFF_P_",
  "u_lane_drain2.overflow_seen$_DFF_P_",
  "u_lane_drain3.overflow_seen$_DFF_P_",
]
