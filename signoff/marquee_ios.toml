# Marquee-IOS sign-off configuration
include = "signoff/marquee_ios.limits.toml"
design = "design.json"

# About 70,000 cells and twelve SRAMs on 5.4 mm2, so every tool gets three times its usual time
patience = 3

# Build folder of the flow, for a run on another build: -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/marquee_ios_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marquee_ios_shift.sdc"]

# SRAM macros from the kit
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Power over the saturation window of the workload run, which is the peak load
[power]
workload = "test=workload"
from_ns = "saturation_start_ns"
to_ns = "saturation_end_ns"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode passes each reset pin straight to its flops, which are held out of reset for the whole shift"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a reset synchronizer in their own domain"

# Ring bridge handshake and running flags
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge/request_reg", "u_ring_bridge/acknowledge_reg", "u_registers/core_running_reg", "u_ring_bridge/ring_running_reg"]
reason = "four-phase request and acknowledge, and each side's running flag, through two-flop synchronizers"

# Ring bridge payloads
[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge/request_data_*", "u_ring_bridge/response_data_*"]
reason = "request and response data are held stable from before their flag is raised until the other side's flag returns"

# Descriptor bits that the frame formats of doc/interface.rst leave out or fix. Lists taken from the
# structure check of the third pass's routed netlist (115 unread inputs, 51 constant outputs).
[[allow]]
what = "unread_input"
names = ["hi_data[0]", "hi_data[1]", "hi_data[2]", "hi_data[3]", "hi_data[4]", "hi_data[5]", "hi_data[6]", "hi_data[7]",
         "hi_data[8]", "hi_data[9]", "hi_data[10]", "hi_data[11]", "hi_data[12]", "hi_data[13]", "hi_data[14]", "hi_data[15]",
         "hi_data[16]", "hi_data[17]", "hi_data[18]", "hi_data[19]", "hi_data[20]", "hi_data[21]", "hi_data[22]", "hi_data[23]",
         "hi_data[56]", "hi_data[57]", "hi_data[58]", "hi_data[59]", "hi_data[60]", "hi_data[61]", "hi_data[62]", "hi_data[63]",
         "hi_data[87]",
         "hi_data[112]", "hi_data[113]", "hi_data[114]", "hi_data[115]", "hi_data[116]", "hi_data[117]", "hi_data[118]", "hi_data[119]",
         "hi_data[254]", "hi_data[255]"]
reason = "host frames: D_ID (23:0), CS_CTL (63:56), F_CTL bit 23 (87), DF_CTL (119:112) and the zero bits 255:254 of an FCP_CMND are not read; frames are told apart by R_CTL, TYPE, OX_ID and RX_ID, and the block answers every host frame on its own port"

[[allow]]
what = "unread_input"
names = ["ti_data[0]", "ti_data[1]", "ti_data[2]", "ti_data[3]", "ti_data[4]", "ti_data[5]", "ti_data[6]", "ti_data[7]",
         "ti_data[8]", "ti_data[9]", "ti_data[10]", "ti_data[11]", "ti_data[12]", "ti_data[13]", "ti_data[14]", "ti_data[15]",
         "ti_data[16]", "ti_data[17]", "ti_data[18]", "ti_data[19]", "ti_data[20]", "ti_data[21]", "ti_data[22]", "ti_data[23]",
         "ti_data[32]", "ti_data[33]", "ti_data[34]", "ti_data[35]", "ti_data[36]", "ti_data[37]", "ti_data[38]", "ti_data[39]",
         "ti_data[40]", "ti_data[41]", "ti_data[42]", "ti_data[43]", "ti_data[44]", "ti_data[45]", "ti_data[46]", "ti_data[47]",
         "ti_data[48]", "ti_data[49]", "ti_data[50]", "ti_data[51]", "ti_data[52]", "ti_data[53]", "ti_data[54]", "ti_data[55]",
         "ti_data[120]", "ti_data[121]", "ti_data[122]", "ti_data[123]", "ti_data[124]", "ti_data[125]", "ti_data[126]", "ti_data[127]",
         "ti_data[128]", "ti_data[129]", "ti_data[130]", "ti_data[131]", "ti_data[132]", "ti_data[133]", "ti_data[134]", "ti_data[135]",
         "ti_data[136]", "ti_data[137]", "ti_data[138]", "ti_data[139]", "ti_data[140]", "ti_data[141]", "ti_data[142]", "ti_data[143]"]
reason = "target frames: D_ID (23:0), S_ID (55:32), SEQ_ID (127:120) and RX_ID (143:128) are not read; a target frame is matched to its child by OX_ID alone, the block keeps no target RX_ID, and read data leave for the host with the child's slot as SEQ_ID"

[[allow]]
what = "constant_output"
names = ["ho_data[27]", "ho_data[28]", "ho_data[29]", "ho_data[30]", "ho_data[31]",
         "ho_data[88]", "ho_data[89]", "ho_data[90]", "ho_data[92]", "ho_data[93]", "ho_data[94]", "ho_data[95]",
         "ho_data[122]", "ho_data[123]", "ho_data[124]", "ho_data[125]", "ho_data[126]", "ho_data[127]"]
reason = "host frames: R_CTL is 01h, 05h or 07h (bits 31:27 zero), TYPE is 08h (bits 95:88 but 91 zero), and SEQ_ID is zero or a child's slot below 4 (bits 127:122 zero)"

[[allow]]
what = "constant_output"
names = ["to_data[27]", "to_data[28]", "to_data[29]", "to_data[30]", "to_data[31]",
         "to_data[56]", "to_data[57]", "to_data[58]", "to_data[59]", "to_data[60]", "to_data[61]", "to_data[62]", "to_data[63]",
         "to_data[87]", "to_data[88]", "to_data[89]", "to_data[90]", "to_data[92]", "to_data[93]", "to_data[94]", "to_data[95]",
         "to_data[112]", "to_data[113]", "to_data[114]", "to_data[115]", "to_data[116]", "to_data[117]", "to_data[118]", "to_data[119]",
         "to_data[216]", "to_data[217]", "to_data[254]", "to_data[255]"]
reason = "target frames: R_CTL is 01h or 06h (bits 31:27 zero), CS_CTL (63:56) and DF_CTL (119:112) are zero, F_CTL bit 23 (87) is clear on every target frame (290000h on a command, the host's F_CTL with bit 23 cleared on data), TYPE is 08h (bits 95:88 but 91 zero), bits 255:254 of an FCP_CMND are zero, and a child's transfer length is at most 2,048 blocks, so the synthesized netlist ties the top two bits of its 16-bit field (217:216) to zero"
