include = "signoff/cdu_r16.limits.toml"
design = "gate/metal_design.json"

[files]
synth = "build/gate/metal_synth/cdu.v"
def = "build/gate/metal/final.def"
gds = "build/gate/metal/final.gds"

# The qualification changes metal alone: every cell and filler of release 1.6's base keeps its master and place.
[frozen]
start = "build/gate/base/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the qualification change is made on release 1.6's routed base by connections to spare cells and a revision bit's other tie cell, and routing of those nets alone"

[[mode]]
name = "func"
sdc = ["constraints/cdu_6400_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdu_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"


# register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack"]
reason = "request and acknowledge of the register handshake, each through its two-flop synchronizer (u_cdc.u_req_sync, u_cdc.u_ack_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_mesh.rst_out_n"]
to = ["u_cdc.u_mesh_reset_sync.stage"]
reason = "the fabric side sees the mesh reset through a synchronizer of its own, so that it can answer with an error while the mesh domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_*"]
reason = "held from the request until the handshake ends, and captured in the mesh domain only after req has passed u_cdc.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_*"]
reason = "written once before ack rises and held until the next request, and read in the fabric domain only after ack has passed u_cdc.u_ack_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_mesh_n"]
to = ["u_rst_mesh.stage"]
modes = ["func"]
reason = "asynchronous at the pin, sampled as data by the mesh reset synchronizer u_rst_mesh"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_rst_fabric.stage"]
modes = ["func"]
reason = "asynchronous at the pin, sampled as data by the fabric reset synchronizer u_rst_fabric"

# Each rail is fed at bump sites every 50 um along the centre line, every second M9 strap of its own. A site is taken as five points on the strap under its 16 um pad.
[power]
sources.VDD = [
    ["M9", 19.58, 17.38], ["M9", 19.58, 21.38], ["M9", 19.58, 25.38], ["M9", 19.58, 29.38], ["M9", 19.58, 33.38],
    ["M9", 69.58, 17.38], ["M9", 69.58, 21.38], ["M9", 69.58, 25.38], ["M9", 69.58, 29.38], ["M9", 69.58, 33.38],
    ["M9", 119.58, 17.38], ["M9", 119.58, 21.38], ["M9", 119.58, 25.38], ["M9", 119.58, 29.38], ["M9", 119.58, 33.38],
    ["M9", 169.58, 17.38], ["M9", 169.58, 21.38], ["M9", 169.58, 25.38], ["M9", 169.58, 29.38], ["M9", 169.58, 33.38],
    ["M9", 219.58, 17.38], ["M9", 219.58, 21.38], ["M9", 219.58, 25.38], ["M9", 219.58, 29.38], ["M9", 219.58, 33.38],
    ["M9", 269.58, 17.38], ["M9", 269.58, 21.38], ["M9", 269.58, 25.38], ["M9", 269.58, 29.38], ["M9", 269.58, 33.38],
    ["M9", 319.58, 17.38], ["M9", 319.58, 21.38], ["M9", 319.58, 25.38], ["M9", 319.58, 29.38], ["M9", 319.58, 33.38],
]
sources.VSS = [
    ["M9", 7.08, 17.38], ["M9", 7.08, 21.38], ["M9", 7.08, 25.38], ["M9", 7.08, 29.38], ["M9", 7.08, 33.38],
    ["M9", 57.08, 17.38], ["M9", 57.08, 21.38], ["M9", 57.08, 25.38], ["M9", 57.08, 29.38], ["M9", 57.08, 33.38],
    ["M9", 107.08, 17.38], ["M9", 107.08, 21.38], ["M9", 107.08, 25.38], ["M9", 107.08, 29.38], ["M9", 107.08, 33.38],
    ["M9", 157.08, 17.38], ["M9", 157.08, 21.38], ["M9", 157.08, 25.38], ["M9", 157.08, 29.38], ["M9", 157.08, 33.38],
    ["M9", 207.08, 17.38], ["M9", 207.08, 21.38], ["M9", 207.08, 25.38], ["M9", 207.08, 29.38], ["M9", 207.08, 33.38],
    ["M9", 257.08, 17.38], ["M9", 257.08, 21.38], ["M9", 257.08, 25.38], ["M9", 257.08, 29.38], ["M9", 257.08, 33.38],
    ["M9", 307.08, 17.38], ["M9", 307.08, 21.38], ["M9", 307.08, 25.38], ["M9", 307.08, 29.38], ["M9", 307.08, 33.38],
]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are handled alike, since the slave takes single word accesses only"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits that no register field holds are ignored, as the register map states"

[[allow]]
what = "unread_input"
names = ["l2_fill_data[47]", "l2_fill_data[48]", "l2_fill_data[49]", "l2_fill_data[50]", "l2_fill_data[51]", "l2_fill_data[52]", "l2_fill_data[53]", "l2_fill_data[54]", "l2_fill_data[55]", "l2_fill_data[56]", "l2_fill_data[57]", "l2_fill_data[58]", "l2_fill_data[59]", "l2_fill_data[60]", "l2_fill_data[61]", "l2_fill_data[62]", "l2_fill_data[63]", "l2_fill_data[64]", "l2_fill_data[65]", "l2_fill_data[66]", "l2_fill_data[67]", "l2_fill_data[68]", "l2_fill_data[69]", "l2_fill_data[70]", "l2_fill_data[71]", "l2_fill_data[72]", "l2_fill_data[73]", "l2_fill_data[74]", "l2_fill_data[75]", "l2_fill_data[76]", "l2_fill_data[77]", "l2_fill_data[78]", "l2_fill_data[79]", "l2_fill_data[80]", "l2_fill_data[81]", "l2_fill_data[82]", "l2_fill_data[83]", "l2_fill_data[84]", "l2_fill_data[85]", "l2_fill_data[86]", "l2_fill_data[87]", "l2_fill_data[88]", "l2_fill_data[89]", "l2_fill_data[90]", "l2_fill_data[91]", "l2_fill_data[92]", "l2_fill_data[93]", "l2_fill_data[94]", "l2_fill_data[95]"]
reason = "bits 95 to 47 of a fill message carry nothing for this block, as the fill format states"
