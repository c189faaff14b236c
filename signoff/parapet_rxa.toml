include = ["signoff/parapet_rxa.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/parapet_rxa/base/1_2_yosys.v"
def = "build/flow/results/asap7/parapet_rxa/base/6_final.def"
gds = "build/flow/results/asap7/parapet_rxa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the 16 chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ts_rst_n"]
modes = ["func"]
reason = "raw resets, each sampled by two-flop reset synchronizers in both clock domains, and core_rst_n also sets the two flops of the output clear, which release in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_timesync.acknowledge", "u_timesync.request"]
modes = ["func"]
reason = "toggle pair of the local time handshake, each toggle through a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_timesync.held_time"]
to = ["u_timesync.local_time"]
modes = ["func"]
reason = "the held time is stable from before the request toggle changes until the acknowledge returns; local time loads it only on a change of the synchronized request toggle"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ts_clk to core_clk registers"

[[allow]]
what = "unread_input"
names = [
  "hdr_data[0]", "hdr_data[1]", "hdr_data[2]", "hdr_data[3]", "hdr_data[4]", "hdr_data[5]", "hdr_data[6]", "hdr_data[7]",
  "hdr_data[8]", "hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[12]", "hdr_data[13]", "hdr_data[14]", "hdr_data[15]",
  "hdr_data[16]", "hdr_data[17]", "hdr_data[18]", "hdr_data[19]", "hdr_data[20]", "hdr_data[21]", "hdr_data[22]", "hdr_data[23]",
  "hdr_data[24]", "hdr_data[25]", "hdr_data[26]", "hdr_data[27]", "hdr_data[28]", "hdr_data[29]", "hdr_data[30]", "hdr_data[31]",
  "hdr_data[32]", "hdr_data[33]", "hdr_data[34]", "hdr_data[35]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]", "hdr_data[39]",
  "hdr_data[40]", "hdr_data[41]", "hdr_data[42]", "hdr_data[43]", "hdr_data[44]", "hdr_data[45]", "hdr_data[46]", "hdr_data[47]",
  "hdr_data[48]", "hdr_data[49]", "hdr_data[50]", "hdr_data[51]", "hdr_data[52]", "hdr_data[53]", "hdr_data[54]", "hdr_data[55]",
  "hdr_data[56]", "hdr_data[57]", "hdr_data[58]", "hdr_data[59]", "hdr_data[60]", "hdr_data[61]", "hdr_data[62]", "hdr_data[63]",
  "hdr_data[64]", "hdr_data[65]", "hdr_data[66]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]", "hdr_data[71]",
  "hdr_data[72]", "hdr_data[73]", "hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]",
  "hdr_data[80]", "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]", "hdr_data[85]", "hdr_data[86]", "hdr_data[87]",
  "hdr_data[88]", "hdr_data[89]", "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]",
  "hdr_data[96]", "hdr_data[97]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]",
  "hdr_data[104]", "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]",
  "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "ts_time[32]", "ts_time[33]",
  "ts_time[34]", "ts_time[35]", "ts_time[36]", "ts_time[37]", "ts_time[38]", "ts_time[39]", "ts_time[40]", "ts_time[41]",
  "ts_time[42]", "ts_time[43]", "ts_time[44]", "ts_time[45]", "ts_time[46]", "ts_time[47]", "ts_time[48]", "ts_time[49]",
  "ts_time[50]", "ts_time[51]", "ts_time[52]", "ts_time[53]", "ts_time[54]", "ts_time[55]", "ts_time[56]", "ts_time[57]",
  "ts_time[58]", "ts_time[59]", "ts_time[60]", "ts_time[61]", "ts_time[62]", "ts_time[63]",
]
reason = "no descriptor kind defines header bits 117 to 0, and deadlines and keys are taken modulo 2^32 of local time, so its upper half is not needed"

[[retimed]]
registers = ["u_admission.missing_digit*", "u_admission.h5_product*"]
reason = "synthesis recodes the radix-4 digits of the missing count (the netlist adds a fourth digit bit), so these registers and the product they feed differ register by register; the equivalence check proves the placed netlist equal to the RTL"
