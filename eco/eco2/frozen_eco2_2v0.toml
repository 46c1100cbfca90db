#==============================================================================
# frozen.toml
# Frozen start of release 2.0, written by frozen_except.py
#==============================================================================

# Generated from the start and ECO layouts (make eco2_2v0-frozen); do not edit.
[frozen]
start  = "build/flow/results/asap7/leery_cata/compact/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 2 on flow run C43: ports, pins, outline and placement of every kept cell stay; the cells listed are the gates of the replaced cones and the flip-flops that the patch removes"
except = [
  "_41934_",
  "_41935_",
  "_57526_",
  "_57527_",
  "_57528_",
  "_57529_",
  "_57530_",
  "_57546_",
  "_57550_",
  "_57551_",
  "_57556_",
  "_57611_",
  "_57612_",
  "_57639_",
  "_57649_",
  "_57651_",
  "_57652_",
  "_57658_",
  "_57663_",
  "_57732_",
  "_57733_",
  "_57734_",
  "_57735_",
  "_57737_",
  "_57738_",
  "_57775_",
  "_57777_",
  "_57785_",
  "_57786_",
  "_57788_",
  "_57858_",
  "_57859_",
  "_57860_",
  "_57861_",
  "_57863_",
  "_57864_",
  "_57865_",
  "_57866_",
  "_57879_",
  "_57891_",
  "_57892_",
  "_57896_",
  "_65554_",
  "_65557_",
  "_65578_",
  "_65585_",
  "_65587_",
  "_65588_",
  "_65590_",
  "_65610_",
  "_65641_",
  "_65642_",
  "_65643_",
  "_65644_",
  "_65651_",
  "_65653_",
  "_65654_",
  "_65656_",
  "_65676_",
  "_66099_",
  "_66105_",
  "_66111_",
  "_66117_",
  "_66174_",
  "_66175_",
  "_66176_",
  "_66178_",
  "_66179_",
  "_66180_",
  "_66183_",
  "_66184_",
  "_66189_",
  "_66190_",
  "_66191_",
  "_66193_",
  "_66194_",
  "_66195_",
  "_66198_",
  "_66210_",
  "_66211_",
  "_66215_",
  "_66221_",
  "_66222_",
  "_66224_",
  "_66225_",
  "_66226_",
  "_66229_",
  "_66230_",
  "_66393_",
  "_66394_",
  "_66395_",
  "_66396_",
  "_66397_",
  "_66398_",
  "_66399_",
  "_66400_",
  "_66401_",
  "_66402_",
  "_66403_",
  "_66404_",
  "rebuffer13238",
  "rebuffer9970",
  "u_lane_drain0.overflow_seen$_DFF_P_",
  "u_lane_drain1.overflow_seen$_DFF_P_",
  "u_lane_drain2.overflow_seen$_DFF_P_",
  "u_lane_drain3.overflow_seen$_DFF_P_",
]
