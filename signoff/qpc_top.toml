include = "signoff/qpc_top.limits.toml"
design = "design.json"

# the slice's views; an early run may point them at the interim views of the placed slice
[vars]
slice_lef = "build/qpc_slice/views/qpc_slice.lef"
slice_slow = "build/qpc_slice/views/qpc_slice_SS.lib"
slice_typical = "build/qpc_slice/views/qpc_slice_TT.lib"
slice_fast = "build/qpc_slice/views/qpc_slice_FF.lib"

[files]
synth = "build/qpc_top/synth/netlist.v"
def = "build/qpc_top/final.def"
gds = "build/qpc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_top.shift.sdc"]

# scan ports in the functional mode, where they carry nothing and scan_in feeds the first slice
# within that slice's own spine budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# every port in shift mode, held to the tightest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[macro]]
name = "qpc_slice"
lef = "$slice_lef"
gds = "build/qpc_slice/final.gds"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the register ring bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.bridge_request", "u_chain_master.bridge_acknowledge", "u_chain_master.bridge_busy", "u_chain_master.core_up"]
reason = "the bridge handshake and the core side's state, each through a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.bridge_target", "u_ring_stop.bridge_address", "u_ring_stop.bridge_write", "u_ring_stop.bridge_write_data", "u_ring_stop.bridge_epoch"]
reason = "request words that the ring side holds while its request is high, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_chain_master.bridge_read_data", "u_chain_master.bridge_error", "u_chain_master.epoch"]
reason = "response words that the core side holds while its acknowledgement is high, taken on the synchronized acknowledgement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "outside resets that assert at any time and are released through the reset synchronizers"

# fields that the interface manual fixes at zero or leaves unread
[[allow]]
what = "constant_output"
names = ["tr_cqe_data[32]", "tr_cqe_data[33]", "tr_cqe_data[34]", "tr_cqe_data[35]", "tr_cqe_data[36]",
         "tr_cqe_data[37]", "tr_cqe_data[38]", "tr_cqe_data[39]", "tr_cqe_data[40]", "tr_cqe_data[41]",
         "tr_cqe_data[42]", "tr_cqe_data[43]", "tr_cqe_data[44]", "tr_cqe_data[45]", "tr_cqe_data[46]",
         "tr_cqe_data[47]", "tr_cqe_data[48]", "tr_cqe_data[49]", "tr_cqe_data[50]", "tr_cqe_data[51]",
         "tr_cqe_data[52]", "tr_cqe_data[53]", "tr_cqe_data[54]", "tr_cqe_data[55]", "tr_cqe_data[56]",
         "tr_cqe_data[57]", "tr_cqe_data[58]", "tr_cqe_data[59]", "tr_cqe_data[60]", "tr_cqe_data[61]",
         "tr_cqe_data[62]", "tr_cqe_data[63]", "tr_cqe_data[94]", "tr_cqe_data[95]"]
reason = "reserved words of the completion queue entry and the zero extension of the queue ID, which the interface manual gives as zero"

[[allow]]
what = "constant_output"
names = ["be_cmd_data[12]", "be_cmd_data[13]", "be_cmd_data[14]", "be_cmd_data[15]", "be_cmd_data[30]",
         "be_cmd_data[31]"]
reason = "fields of the command that the interface manual gives as zero"

[[allow]]
what = "constant_output"
names = ["fab_req_data[99]", "fab_req_data[100]", "fab_req_data[101]", "fab_req_data[102]",
         "fab_req_data[103]", "fab_req_data[104]", "fab_req_data[105]", "fab_req_data[106]",
         "fab_req_data[107]", "fab_req_data[108]", "fab_req_data[109]", "fab_req_data[110]",
         "fab_req_data[111]", "fab_req_data[112]", "fab_req_data[113]", "fab_req_data[114]",
         "fab_req_data[115]", "fab_req_data[116]", "fab_req_data[117]", "fab_req_data[118]",
         "fab_req_data[119]", "fab_req_data[120]", "fab_req_data[121]", "fab_req_data[122]",
         "fab_req_data[123]", "fab_req_data[124]", "fab_req_data[125]", "fab_req_data[126]",
         "fab_req_data[127]"]
reason = "bits 111 to 83 of the context record, which the interface manual gives as zero"

[[allow]]
what = "constant_output"
names = ["adm_ack_data[24]", "adm_ack_data[25]", "adm_ack_data[26]", "adm_ack_data[27]", "adm_ack_data[28]",
         "adm_ack_data[29]", "adm_ack_data[30]", "adm_ack_data[31]", "adm_ack_data[32]", "adm_ack_data[33]",
         "adm_ack_data[34]", "adm_ack_data[35]", "adm_ack_data[36]", "adm_ack_data[37]", "adm_ack_data[38]",
         "adm_ack_data[39]", "adm_ack_data[40]", "adm_ack_data[41]", "adm_ack_data[42]", "adm_ack_data[43]",
         "adm_ack_data[44]", "adm_ack_data[45]", "adm_ack_data[46]", "adm_ack_data[47]"]
reason = "the field of the admin acknowledgement that the interface manual gives as zero"

[[allow]]
what = "unread_input"
names = ["be_cpl_data[64]", "be_cpl_data[65]", "be_cpl_data[66]", "be_cpl_data[67]", "be_cpl_data[68]",
         "be_cpl_data[69]", "be_cpl_data[70]", "be_cpl_data[71]", "be_cpl_data[72]", "be_cpl_data[73]",
         "be_cpl_data[74]", "be_cpl_data[75]", "be_cpl_data[76]", "be_cpl_data[77]", "be_cpl_data[78]",
         "be_cpl_data[79]", "be_cpl_data[80]", "be_cpl_data[81]", "be_cpl_data[82]", "be_cpl_data[83]",
         "be_cpl_data[84]", "be_cpl_data[85]", "be_cpl_data[86]", "be_cpl_data[87]", "be_cpl_data[88]",
         "be_cpl_data[89]", "be_cpl_data[90]", "be_cpl_data[91]", "be_cpl_data[92]", "be_cpl_data[93]",
         "be_cpl_data[94]", "be_cpl_data[95]", "be_cpl_data[96]", "be_cpl_data[97]", "be_cpl_data[98]",
         "be_cpl_data[99]", "be_cpl_data[100]", "be_cpl_data[101]", "be_cpl_data[102]", "be_cpl_data[103]",
         "be_cpl_data[104]", "be_cpl_data[105]", "be_cpl_data[106]", "be_cpl_data[107]", "be_cpl_data[108]",
         "be_cpl_data[109]", "be_cpl_data[110]", "be_cpl_data[111]", "be_cpl_data[112]", "be_cpl_data[113]",
         "be_cpl_data[114]", "be_cpl_data[115]", "be_cpl_data[116]", "be_cpl_data[117]", "be_cpl_data[118]",
         "be_cpl_data[119]", "be_cpl_data[120]", "be_cpl_data[121]", "be_cpl_data[122]", "be_cpl_data[123]",
         "be_cpl_data[124]", "be_cpl_data[125]", "be_cpl_data[126]", "be_cpl_data[127]"]
reason = "the reserved upper half of a backend completion, which the interface manual says is ignored"
