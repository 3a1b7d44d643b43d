# Mizzen-PRQ logic structure and clock-domain crossings

# Fields that the specification defines as zero
[[allow]]
what = "constant_output"
names = [
  "tx_data[128]", "tx_data[129]", "tx_data[130]", "tx_data[131]", "tx_data[132]", "tx_data[133]",
  "tx_data[134]", "tx_data[135]", "tx_data[136]", "tx_data[137]", "tx_data[138]", "tx_data[139]",
  "tx_data[140]", "tx_data[141]", "tx_data[142]", "tx_data[143]", "tx_data[144]", "tx_data[145]",
  "tx_data[146]", "tx_data[147]", "tx_data[148]", "tx_data[149]", "tx_data[150]", "tx_data[151]",
  "tx_data[152]", "tx_data[153]", "tx_data[154]", "tx_data[155]", "tx_data[156]", "tx_data[157]",
  "tx_data[158]", "tx_data[159]", "tx_data[160]", "tx_data[161]", "tx_data[162]", "tx_data[163]",
  "tx_data[164]", "tx_data[165]", "tx_data[166]", "tx_data[167]", "tx_data[168]", "tx_data[169]",
  "tx_data[170]", "tx_data[171]", "tx_data[172]", "tx_data[173]", "tx_data[174]", "tx_data[175]",
  "tx_data[176]", "tx_data[177]", "tx_data[178]", "tx_data[179]", "tx_data[180]", "tx_data[181]",
  "tx_data[182]", "tx_data[183]", "tx_data[184]", "tx_data[185]", "tx_data[186]", "tx_data[187]",
  "tx_data[188]", "tx_data[189]", "tx_data[190]", "tx_data[191]", "tx_data[192]", "tx_data[193]",
  "tx_data[194]", "tx_data[195]", "tx_data[196]", "tx_data[197]", "tx_data[198]", "tx_data[199]",
  "tx_data[200]", "tx_data[201]", "tx_data[202]", "tx_data[203]", "tx_data[204]", "tx_data[205]",
  "tx_data[206]", "tx_data[207]", "tx_data[208]", "tx_data[209]", "tx_data[210]", "tx_data[211]",
  "tx_data[212]", "tx_data[213]", "tx_data[214]", "tx_data[215]", "tx_data[216]", "tx_data[217]",
  "tx_data[218]", "tx_data[219]", "tx_data[220]", "tx_data[221]", "tx_data[222]", "tx_data[223]",
  "tx_data[224]", "tx_data[225]", "tx_data[226]", "tx_data[227]", "tx_data[228]", "tx_data[229]",
  "tx_data[230]", "tx_data[231]", "tx_data[232]", "tx_data[233]", "tx_data[234]", "tx_data[235]",
  "tx_data[236]", "tx_data[237]", "tx_data[238]", "tx_data[239]", "tx_data[240]", "tx_data[241]",
  "tx_data[242]", "tx_data[243]", "tx_data[244]", "tx_data[245]", "tx_data[246]", "tx_data[247]",
  "tx_data[248]", "tx_data[249]", "tx_data[250]", "tx_data[251]", "tx_data[252]", "tx_data[253]",
  "tx_data[254]", "tx_data[255]", "walk_req_data[99]", "walk_req_data[100]", "walk_req_data[101]", "walk_req_data[102]",
  "walk_req_data[103]", "walk_req_data[104]", "walk_req_data[105]", "walk_req_data[106]", "walk_req_data[107]", "walk_req_data[108]",
  "walk_req_data[109]", "walk_req_data[110]", "walk_req_data[111]", "walk_req_data[112]", "walk_req_data[113]", "walk_req_data[114]",
  "walk_req_data[115]", "walk_req_data[116]", "walk_req_data[117]", "walk_req_data[118]", "walk_req_data[119]", "walk_req_data[120]",
  "walk_req_data[121]", "walk_req_data[122]", "walk_req_data[123]", "walk_req_data[124]", "walk_req_data[125]", "walk_req_data[126]",
  "walk_req_data[127]",
]
reason = "the TX beat's upper half and the walk request's bits 127:99 are zero by the interface specification"

# Fields that the specification reserves
[[allow]]
what = "unread_input"
names = [
  "rx_data[4]", "rx_data[5]", "rx_data[6]", "rx_data[7]", "rx_data[58]", "rx_data[59]",
  "rx_data[60]", "rx_data[61]", "rx_data[62]", "rx_data[63]", "rx_data[160]", "rx_data[161]",
  "rx_data[162]", "rx_data[163]", "rx_data[164]", "rx_data[165]", "rx_data[166]", "rx_data[167]",
  "rx_data[168]", "rx_data[169]", "rx_data[170]", "rx_data[171]", "rx_data[172]", "rx_data[173]",
  "rx_data[174]", "rx_data[175]", "rx_data[176]", "rx_data[177]", "rx_data[178]", "rx_data[179]",
  "rx_data[180]", "rx_data[181]", "rx_data[182]", "rx_data[183]", "rx_data[184]", "rx_data[185]",
  "rx_data[186]", "rx_data[187]", "rx_data[188]", "rx_data[189]", "rx_data[190]", "rx_data[191]",
  "rx_data[192]", "rx_data[193]", "rx_data[194]", "rx_data[195]", "rx_data[196]", "rx_data[197]",
  "rx_data[198]", "rx_data[199]", "rx_data[200]", "rx_data[201]", "rx_data[202]", "rx_data[203]",
  "rx_data[204]", "rx_data[205]", "rx_data[206]", "rx_data[207]", "rx_data[208]", "rx_data[209]",
  "rx_data[210]", "rx_data[211]", "rx_data[212]", "rx_data[213]", "rx_data[214]", "rx_data[215]",
  "rx_data[216]", "rx_data[217]", "rx_data[218]", "rx_data[219]", "rx_data[220]", "rx_data[221]",
  "rx_data[222]", "rx_data[223]", "rx_data[224]", "rx_data[225]", "rx_data[226]", "rx_data[227]",
  "rx_data[228]", "rx_data[229]", "rx_data[230]", "rx_data[231]", "rx_data[232]", "rx_data[233]",
  "rx_data[234]", "rx_data[235]", "rx_data[236]", "rx_data[237]", "rx_data[238]", "rx_data[239]",
  "rx_data[240]", "rx_data[241]", "rx_data[242]", "rx_data[243]", "rx_data[244]", "rx_data[245]",
  "rx_data[246]", "rx_data[247]", "rx_data[248]", "rx_data[249]", "rx_data[250]", "rx_data[251]",
  "rx_data[252]", "rx_data[253]", "rx_data[254]", "rx_data[255]", "cmd_data[124]", "cmd_data[125]",
  "cmd_data[126]", "cmd_data[127]", "walk_rsp_data[70]", "walk_rsp_data[71]", "walk_rsp_data[72]", "walk_rsp_data[73]",
  "walk_rsp_data[74]", "walk_rsp_data[75]", "walk_rsp_data[76]", "walk_rsp_data[77]", "walk_rsp_data[78]", "walk_rsp_data[79]",
  "walk_rsp_data[80]", "walk_rsp_data[81]", "walk_rsp_data[82]", "walk_rsp_data[83]", "walk_rsp_data[84]", "walk_rsp_data[85]",
  "walk_rsp_data[86]", "walk_rsp_data[87]", "walk_rsp_data[88]", "walk_rsp_data[89]", "walk_rsp_data[90]", "walk_rsp_data[91]",
  "walk_rsp_data[92]", "walk_rsp_data[93]", "walk_rsp_data[94]", "walk_rsp_data[95]", "walk_rsp_data[96]", "walk_rsp_data[97]",
  "walk_rsp_data[98]", "walk_rsp_data[99]", "walk_rsp_data[100]", "walk_rsp_data[101]", "walk_rsp_data[102]", "walk_rsp_data[103]",
  "walk_rsp_data[104]", "walk_rsp_data[105]", "walk_rsp_data[106]", "walk_rsp_data[107]", "walk_rsp_data[108]", "walk_rsp_data[109]",
  "walk_rsp_data[110]", "walk_rsp_data[111]", "walk_rsp_data[112]", "walk_rsp_data[113]", "walk_rsp_data[114]", "walk_rsp_data[115]",
  "walk_rsp_data[116]", "walk_rsp_data[117]", "walk_rsp_data[118]", "walk_rsp_data[119]", "walk_rsp_data[120]", "walk_rsp_data[121]",
  "walk_rsp_data[122]", "walk_rsp_data[123]", "walk_rsp_data[124]", "walk_rsp_data[125]", "walk_rsp_data[126]", "walk_rsp_data[127]",
]
reason = "reserved RX beat, command and walk response fields, ignored by the interface specification"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and passes a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1"]
modes = ["func"]
reason = "the register reset is asynchronous at the port and passes a two-flop synchronizer"

# Register handshake levels and the restart after a register reset
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.done_level", "u_reg_bridge.restart", "u_reg_bridge.restart_ack"]
reason = "four-phase handshakes of the access and of the restart after a register reset: each level crosses through a two-flop synchronizer"

# Words held stable through the handshake
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_addr", "u_reg_bridge.held_write", "u_reg_bridge.held_wdata"]
reason = "the master's request is held from the rise of the request level until the done level has returned to zero, and the core captures it only after the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.creg_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data is held in the core domain from the rise of the done level until the next access starts, which waits for a new request level, and the register side captures it only after the synchronized done level rises"
