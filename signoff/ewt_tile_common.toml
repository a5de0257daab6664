[vars]
results = "build/ewt_tile/results"

[files]
synth = "build/ewt_tile/synth/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_reg_port.ack_toggle"]
reason = "request and acknowledge toggles of the register port handshake"

[[crossing]]
scheme = "reset"
from = ["u_reset.stage2_n", "u_reg_reset.stage2_n"]
reason = "each domain's synchronized reset, seen by the other domain through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["u_reg_port.cfg_we", "u_reg_port.cfg_addr", "u_reg_port.cfg_wdata"]
reason = "request words held until the synchronized request toggle loads them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_data"]
to = ["u_reg_port.rdata_q"]
reason = "response word held until the synchronized acknowledge toggle loads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the reg_clk flops to the clk flops"

[power]
# bumps at 43.2 um for each rail, fed over the M9 strap under each 16 um pad
sources.VDD = [
  ["M9", 18.36, 13.60], ["M9", 18.36, 17.60], ["M9", 18.36, 21.60], ["M9", 18.36, 25.60], ["M9", 18.36, 29.60],
  ["M9", 18.36, 56.80], ["M9", 18.36, 60.80], ["M9", 18.36, 64.80], ["M9", 18.36, 68.80], ["M9", 18.36, 72.80],
  ["M9", 18.36, 100.00], ["M9", 18.36, 104.00], ["M9", 18.36, 108.00], ["M9", 18.36, 112.00], ["M9", 18.36, 116.00],
  ["M9", 18.36, 143.20], ["M9", 18.36, 147.20], ["M9", 18.36, 151.20], ["M9", 18.36, 155.20], ["M9", 18.36, 159.20],
  ["M9", 18.36, 186.40], ["M9", 18.36, 190.40], ["M9", 18.36, 194.40], ["M9", 18.36, 198.40], ["M9", 18.36, 202.40],
  ["M9", 18.36, 229.60], ["M9", 18.36, 233.60], ["M9", 18.36, 237.60], ["M9", 18.36, 241.60], ["M9", 18.36, 245.60],
  ["M9", 18.36, 272.80], ["M9", 18.36, 276.80], ["M9", 18.36, 280.80], ["M9", 18.36, 284.80], ["M9", 18.36, 288.80],
  ["M9", 61.56, 13.60], ["M9", 61.56, 17.60], ["M9", 61.56, 21.60], ["M9", 61.56, 25.60], ["M9", 61.56, 29.60],
  ["M9", 61.56, 56.80], ["M9", 61.56, 60.80], ["M9", 61.56, 64.80], ["M9", 61.56, 68.80], ["M9", 61.56, 72.80],
  ["M9", 61.56, 100.00], ["M9", 61.56, 104.00], ["M9", 61.56, 108.00], ["M9", 61.56, 112.00], ["M9", 61.56, 116.00],
  ["M9", 61.56, 143.20], ["M9", 61.56, 147.20], ["M9", 61.56, 151.20], ["M9", 61.56, 155.20], ["M9", 61.56, 159.20],
  ["M9", 61.56, 186.40], ["M9", 61.56, 190.40], ["M9", 61.56, 194.40], ["M9", 61.56, 198.40], ["M9", 61.56, 202.40],
  ["M9", 61.56, 229.60], ["M9", 61.56, 233.60], ["M9", 61.56, 237.60], ["M9", 61.56, 241.60], ["M9", 61.56, 245.60],
  ["M9", 61.56, 272.80], ["M9", 61.56, 276.80], ["M9", 61.56, 280.80], ["M9", 61.56, 284.80], ["M9", 61.56, 288.80],
  ["M9", 104.76, 13.60], ["M9", 104.76, 17.60], ["M9", 104.76, 21.60], ["M9", 104.76, 25.60], ["M9", 104.76, 29.60],
  ["M9", 104.76, 56.80], ["M9", 104.76, 60.80], ["M9", 104.76, 64.80], ["M9", 104.76, 68.80], ["M9", 104.76, 72.80],
  ["M9", 104.76, 100.00], ["M9", 104.76, 104.00], ["M9", 104.76, 108.00], ["M9", 104.76, 112.00], ["M9", 104.76, 116.00],
  ["M9", 104.76, 143.20], ["M9", 104.76, 147.20], ["M9", 104.76, 151.20], ["M9", 104.76, 155.20], ["M9", 104.76, 159.20],
  ["M9", 104.76, 186.40], ["M9", 104.76, 190.40], ["M9", 104.76, 194.40], ["M9", 104.76, 198.40], ["M9", 104.76, 202.40],
  ["M9", 104.76, 229.60], ["M9", 104.76, 233.60], ["M9", 104.76, 237.60], ["M9", 104.76, 241.60], ["M9", 104.76, 245.60],
  ["M9", 104.76, 272.80], ["M9", 104.76, 276.80], ["M9", 104.76, 280.80], ["M9", 104.76, 284.80], ["M9", 104.76, 288.80],
  ["M9", 147.96, 13.60], ["M9", 147.96, 17.60], ["M9", 147.96, 21.60], ["M9", 147.96, 25.60], ["M9", 147.96, 29.60],
  ["M9", 147.96, 56.80], ["M9", 147.96, 60.80], ["M9", 147.96, 64.80], ["M9", 147.96, 68.80], ["M9", 147.96, 72.80],
  ["M9", 147.96, 100.00], ["M9", 147.96, 104.00], ["M9", 147.96, 108.00], ["M9", 147.96, 112.00], ["M9", 147.96, 116.00],
  ["M9", 191.16, 13.60], ["M9", 191.16, 17.60], ["M9", 191.16, 21.60], ["M9", 191.16, 25.60], ["M9", 191.16, 29.60],
  ["M9", 191.16, 56.80], ["M9", 191.16, 60.80], ["M9", 191.16, 64.80], ["M9", 191.16, 68.80], ["M9", 191.16, 72.80],
  ["M9", 191.16, 100.00], ["M9", 191.16, 104.00], ["M9", 191.16, 108.00], ["M9", 191.16, 112.00], ["M9", 191.16, 116.00],
  ["M9", 234.36, 13.60], ["M9", 234.36, 17.60], ["M9", 234.36, 21.60], ["M9", 234.36, 25.60], ["M9", 234.36, 29.60],
  ["M9", 234.36, 56.80], ["M9", 234.36, 60.80], ["M9", 234.36, 64.80], ["M9", 234.36, 68.80], ["M9", 234.36, 72.80],
  ["M9", 234.36, 100.00], ["M9", 234.36, 104.00], ["M9", 234.36, 108.00], ["M9", 234.36, 112.00], ["M9", 234.36, 116.00],
  ["M9", 277.56, 13.60], ["M9", 277.56, 17.60], ["M9", 277.56, 21.60], ["M9", 277.56, 25.60], ["M9", 277.56, 29.60],
  ["M9", 277.56, 56.80], ["M9", 277.56, 60.80], ["M9", 277.56, 64.80], ["M9", 277.56, 68.80], ["M9", 277.56, 72.80],
  ["M9", 277.56, 100.00], ["M9", 277.56, 104.00], ["M9", 277.56, 108.00], ["M9", 277.56, 112.00], ["M9", 277.56, 116.00],
]
sources.VSS = [
  ["M9", 7.56, 35.20], ["M9", 7.56, 39.20], ["M9", 7.56, 43.20], ["M9", 7.56, 47.20], ["M9", 7.56, 51.20],
  ["M9", 7.56, 78.40], ["M9", 7.56, 82.40], ["M9", 7.56, 86.40], ["M9", 7.56, 90.40], ["M9", 7.56, 94.40],
  ["M9", 7.56, 121.60], ["M9", 7.56, 125.60], ["M9", 7.56, 129.60], ["M9", 7.56, 133.60], ["M9", 7.56, 137.60],
  ["M9", 7.56, 164.80], ["M9", 7.56, 168.80], ["M9", 7.56, 172.80], ["M9", 7.56, 176.80], ["M9", 7.56, 180.80],
  ["M9", 7.56, 208.00], ["M9", 7.56, 212.00], ["M9", 7.56, 216.00], ["M9", 7.56, 220.00], ["M9", 7.56, 224.00],
  ["M9", 7.56, 251.20], ["M9", 7.56, 255.20], ["M9", 7.56, 259.20], ["M9", 7.56, 263.20], ["M9", 7.56, 267.20],
  ["M9", 50.76, 35.20], ["M9", 50.76, 39.20], ["M9", 50.76, 43.20], ["M9", 50.76, 47.20], ["M9", 50.76, 51.20],
  ["M9", 50.76, 78.40], ["M9", 50.76, 82.40], ["M9", 50.76, 86.40], ["M9", 50.76, 90.40], ["M9", 50.76, 94.40],
  ["M9", 50.76, 121.60], ["M9", 50.76, 125.60], ["M9", 50.76, 129.60], ["M9", 50.76, 133.60], ["M9", 50.76, 137.60],
  ["M9", 50.76, 164.80], ["M9", 50.76, 168.80], ["M9", 50.76, 172.80], ["M9", 50.76, 176.80], ["M9", 50.76, 180.80],
  ["M9", 50.76, 208.00], ["M9", 50.76, 212.00], ["M9", 50.76, 216.00], ["M9", 50.76, 220.00], ["M9", 50.76, 224.00],
  ["M9", 50.76, 251.20], ["M9", 50.76, 255.20], ["M9", 50.76, 259.20], ["M9", 50.76, 263.20], ["M9", 50.76, 267.20],
  ["M9", 93.96, 35.20], ["M9", 93.96, 39.20], ["M9", 93.96, 43.20], ["M9", 93.96, 47.20], ["M9", 93.96, 51.20],
  ["M9", 93.96, 78.40], ["M9", 93.96, 82.40], ["M9", 93.96, 86.40], ["M9", 93.96, 90.40], ["M9", 93.96, 94.40],
  ["M9", 93.96, 121.60], ["M9", 93.96, 125.60], ["M9", 93.96, 129.60], ["M9", 93.96, 133.60], ["M9", 93.96, 137.60],
  ["M9", 93.96, 164.80], ["M9", 93.96, 168.80], ["M9", 93.96, 172.80], ["M9", 93.96, 176.80], ["M9", 93.96, 180.80],
  ["M9", 93.96, 208.00], ["M9", 93.96, 212.00], ["M9", 93.96, 216.00], ["M9", 93.96, 220.00], ["M9", 93.96, 224.00],
  ["M9", 93.96, 251.20], ["M9", 93.96, 255.20], ["M9", 93.96, 259.20], ["M9", 93.96, 263.20], ["M9", 93.96, 267.20],
  ["M9", 137.16, 35.20], ["M9", 137.16, 39.20], ["M9", 137.16, 43.20], ["M9", 137.16, 47.20], ["M9", 137.16, 51.20],
  ["M9", 137.16, 78.40], ["M9", 137.16, 82.40], ["M9", 137.16, 86.40], ["M9", 137.16, 90.40], ["M9", 137.16, 94.40],
  ["M9", 137.16, 121.60], ["M9", 137.16, 125.60], ["M9", 137.16, 129.60], ["M9", 137.16, 133.60], ["M9", 137.16, 137.60],
  ["M9", 137.16, 164.80], ["M9", 137.16, 168.80], ["M9", 137.16, 172.80], ["M9", 137.16, 176.80], ["M9", 137.16, 180.80],
  ["M9", 137.16, 208.00], ["M9", 137.16, 212.00], ["M9", 137.16, 216.00], ["M9", 137.16, 220.00], ["M9", 137.16, 224.00],
  ["M9", 137.16, 251.20], ["M9", 137.16, 255.20], ["M9", 137.16, 259.20], ["M9", 137.16, 263.20], ["M9", 137.16, 267.20],
  ["M9", 180.36, 35.20], ["M9", 180.36, 39.20], ["M9", 180.36, 43.20], ["M9", 180.36, 47.20], ["M9", 180.36, 51.20],
  ["M9", 180.36, 78.40], ["M9", 180.36, 82.40], ["M9", 180.36, 86.40], ["M9", 180.36, 90.40], ["M9", 180.36, 94.40],
  ["M9", 180.36, 121.60], ["M9", 180.36, 125.60], ["M9", 180.36, 129.60], ["M9", 180.36, 133.60], ["M9", 180.36, 137.60],
  ["M9", 223.56, 35.20], ["M9", 223.56, 39.20], ["M9", 223.56, 43.20], ["M9", 223.56, 47.20], ["M9", 223.56, 51.20],
  ["M9", 223.56, 78.40], ["M9", 223.56, 82.40], ["M9", 223.56, 86.40], ["M9", 223.56, 90.40], ["M9", 223.56, 94.40],
  ["M9", 223.56, 121.60], ["M9", 223.56, 125.60], ["M9", 223.56, 129.60], ["M9", 223.56, 133.60], ["M9", 223.56, 137.60],
  ["M9", 266.76, 35.20], ["M9", 266.76, 39.20], ["M9", 266.76, 43.20], ["M9", 266.76, 47.20], ["M9", 266.76, 51.20],
  ["M9", 266.76, 78.40], ["M9", 266.76, 82.40], ["M9", 266.76, 86.40], ["M9", 266.76, 90.40], ["M9", 266.76, 94.40],
  ["M9", 266.76, 121.60], ["M9", 266.76, 125.60], ["M9", 266.76, 129.60], ["M9", 266.76, 133.60], ["M9", 266.76, 137.60],
]
