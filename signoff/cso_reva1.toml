include = ["signoff/cso_reva1.limits.toml", "signoff/cso_reva1.frozen.toml"]
design = "build/eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/cso_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cso_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.v"]

# Tunnels in an outer TCP packet, which the main bench never builds
[[extra_bench]]
top = "cso_tcp_tunnel_tb"
files = ["build/eco/src/tb/cso_model_pkg.sv", "build/eco/src/tb/cso_tcp_tunnel_tb.sv"]
plusargs = ["+test=tcp_tunnels", "+test=tcp_tunnels +seed=2", "+test=tcp_tunnels +seed=3"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The Tx synchronizer's output asserts at once through its clear, by design: it drops
# the port gates and feeds the synchronous resets and the clock-gate enables that load
# them. The reset scheme can't take that, so this entry rests on its reason.
[[crossing]]
scheme = "other"
from = ["tx_rst_n"]
modes = ["func"]
reason = "asserted at once through the clear of u_tx_reset_sync and held for at least two tx_clk edges, so a register that samples the change unsettled is reset again at the next edge; the release comes through both synchronizer stages"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "asynchronous pin, asserted at once and released through u_rx_reset_sync"

[[crossing]]
scheme = "other"
from = ["tx_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "scan_mode takes both synchronizers out, so the tester drives the resets as timed inputs"

# Static drop, fed where the chip's bumps meet the M9 straps. Each rail has
# bumps at a 50 um pitch, VSS staggered from VDD by 25 um in x and in y, on
# an array centred on the die, and each bump is a 16 um pad. A pad feeds every
# M9 strap of its net that lies wholly under it, with a point every 1.6 um
# along the strap. signoff/feed_points.tcl writes the lists below from the
# floorplan DEF (15 VDD and 12 VSS bumps).
[power]
sources.VDD = [
  ["M9", 15.930, 5.900], ["M9", 15.930, 7.500], ["M9", 15.930, 9.100], ["M9", 15.930, 10.700],
  ["M9", 15.930, 12.300], ["M9", 15.930, 13.900], ["M9", 15.930, 15.500], ["M9", 15.930, 17.100],
  ["M9", 15.930, 18.700], ["M9", 15.930, 20.300], ["M9", 10.530, 5.900], ["M9", 10.530, 7.500],
  ["M9", 10.530, 9.100], ["M9", 10.530, 10.700], ["M9", 10.530, 12.300], ["M9", 10.530, 13.900],
  ["M9", 10.530, 15.500], ["M9", 10.530, 17.100], ["M9", 10.530, 18.700], ["M9", 10.530, 20.300],
  ["M9", 15.930, 55.900], ["M9", 15.930, 57.500], ["M9", 15.930, 59.100], ["M9", 15.930, 60.700],
  ["M9", 15.930, 62.300], ["M9", 15.930, 63.900], ["M9", 15.930, 65.500], ["M9", 15.930, 67.100],
  ["M9", 15.930, 68.700], ["M9", 15.930, 70.300], ["M9", 10.530, 55.900], ["M9", 10.530, 57.500],
  ["M9", 10.530, 59.100], ["M9", 10.530, 60.700], ["M9", 10.530, 62.300], ["M9", 10.530, 63.900],
  ["M9", 10.530, 65.500], ["M9", 10.530, 67.100], ["M9", 10.530, 68.700], ["M9", 10.530, 70.300],
  ["M9", 15.930, 105.900], ["M9", 15.930, 107.500], ["M9", 15.930, 109.100], ["M9", 15.930, 110.700],
  ["M9", 15.930, 112.300], ["M9", 15.930, 113.900], ["M9", 15.930, 115.500], ["M9", 15.930, 117.100],
  ["M9", 15.930, 118.700], ["M9", 15.930, 120.300], ["M9", 10.530, 105.900], ["M9", 10.530, 107.500],
  ["M9", 10.530, 109.100], ["M9", 10.530, 110.700], ["M9", 10.530, 112.300], ["M9", 10.530, 113.900],
  ["M9", 10.530, 115.500], ["M9", 10.530, 117.100], ["M9", 10.530, 118.700], ["M9", 10.530, 120.300],
  ["M9", 64.530, 5.900], ["M9", 64.530, 7.500], ["M9", 64.530, 9.100], ["M9", 64.530, 10.700],
  ["M9", 64.530, 12.300], ["M9", 64.530, 13.900], ["M9", 64.530, 15.500], ["M9", 64.530, 17.100],
  ["M9", 64.530, 18.700], ["M9", 64.530, 20.300], ["M9", 59.130, 5.900], ["M9", 59.130, 7.500],
  ["M9", 59.130, 9.100], ["M9", 59.130, 10.700], ["M9", 59.130, 12.300], ["M9", 59.130, 13.900],
  ["M9", 59.130, 15.500], ["M9", 59.130, 17.100], ["M9", 59.130, 18.700], ["M9", 59.130, 20.300],
  ["M9", 64.530, 55.900], ["M9", 64.530, 57.500], ["M9", 64.530, 59.100], ["M9", 64.530, 60.700],
  ["M9", 64.530, 62.300], ["M9", 64.530, 63.900], ["M9", 64.530, 65.500], ["M9", 64.530, 67.100],
  ["M9", 64.530, 68.700], ["M9", 64.530, 70.300], ["M9", 59.130, 55.900], ["M9", 59.130, 57.500],
  ["M9", 59.130, 59.100], ["M9", 59.130, 60.700], ["M9", 59.130, 62.300], ["M9", 59.130, 63.900],
  ["M9", 59.130, 65.500], ["M9", 59.130, 67.100], ["M9", 59.130, 68.700], ["M9", 59.130, 70.300],
  ["M9", 64.530, 105.900], ["M9", 64.530, 107.500], ["M9", 64.530, 109.100], ["M9", 64.530, 110.700],
  ["M9", 64.530, 112.300], ["M9", 64.530, 113.900], ["M9", 64.530, 115.500], ["M9", 64.530, 117.100],
  ["M9", 64.530, 118.700], ["M9", 64.530, 120.300], ["M9", 59.130, 105.900], ["M9", 59.130, 107.500],
  ["M9", 59.130, 109.100], ["M9", 59.130, 110.700], ["M9", 59.130, 112.300], ["M9", 59.130, 113.900],
  ["M9", 59.130, 115.500], ["M9", 59.130, 117.100], ["M9", 59.130, 118.700], ["M9", 59.130, 120.300],
  ["M9", 118.530, 5.900], ["M9", 118.530, 7.500], ["M9", 118.530, 9.100], ["M9", 118.530, 10.700],
  ["M9", 118.530, 12.300], ["M9", 118.530, 13.900], ["M9", 118.530, 15.500], ["M9", 118.530, 17.100],
  ["M9", 118.530, 18.700], ["M9", 118.530, 20.300], ["M9", 113.130, 5.900], ["M9", 113.130, 7.500],
  ["M9", 113.130, 9.100], ["M9", 113.130, 10.700], ["M9", 113.130, 12.300], ["M9", 113.130, 13.900],
  ["M9", 113.130, 15.500], ["M9", 113.130, 17.100], ["M9", 113.130, 18.700], ["M9", 113.130, 20.300],
  ["M9", 107.730, 5.900], ["M9", 107.730, 7.500], ["M9", 107.730, 9.100], ["M9", 107.730, 10.700],
  ["M9", 107.730, 12.300], ["M9", 107.730, 13.900], ["M9", 107.730, 15.500], ["M9", 107.730, 17.100],
  ["M9", 107.730, 18.700], ["M9", 107.730, 20.300], ["M9", 118.530, 55.900], ["M9", 118.530, 57.500],
  ["M9", 118.530, 59.100], ["M9", 118.530, 60.700], ["M9", 118.530, 62.300], ["M9", 118.530, 63.900],
  ["M9", 118.530, 65.500], ["M9", 118.530, 67.100], ["M9", 118.530, 68.700], ["M9", 118.530, 70.300],
  ["M9", 113.130, 55.900], ["M9", 113.130, 57.500], ["M9", 113.130, 59.100], ["M9", 113.130, 60.700],
  ["M9", 113.130, 62.300], ["M9", 113.130, 63.900], ["M9", 113.130, 65.500], ["M9", 113.130, 67.100],
  ["M9", 113.130, 68.700], ["M9", 113.130, 70.300], ["M9", 107.730, 55.900], ["M9", 107.730, 57.500],
  ["M9", 107.730, 59.100], ["M9", 107.730, 60.700], ["M9", 107.730, 62.300], ["M9", 107.730, 63.900],
  ["M9", 107.730, 65.500], ["M9", 107.730, 67.100], ["M9", 107.730, 68.700], ["M9", 107.730, 70.300],
  ["M9", 118.530, 105.900], ["M9", 118.530, 107.500], ["M9", 118.530, 109.100], ["M9", 118.530, 110.700],
  ["M9", 118.530, 112.300], ["M9", 118.530, 113.900], ["M9", 118.530, 115.500], ["M9", 118.530, 117.100],
  ["M9", 118.530, 118.700], ["M9", 118.530, 120.300], ["M9", 113.130, 105.900], ["M9", 113.130, 107.500],
  ["M9", 113.130, 109.100], ["M9", 113.130, 110.700], ["M9", 113.130, 112.300], ["M9", 113.130, 113.900],
  ["M9", 113.130, 115.500], ["M9", 113.130, 117.100], ["M9", 113.130, 118.700], ["M9", 113.130, 120.300],
  ["M9", 107.730, 105.900], ["M9", 107.730, 107.500], ["M9", 107.730, 109.100], ["M9", 107.730, 110.700],
  ["M9", 107.730, 112.300], ["M9", 107.730, 113.900], ["M9", 107.730, 115.500], ["M9", 107.730, 117.100],
  ["M9", 107.730, 118.700], ["M9", 107.730, 120.300], ["M9", 167.130, 5.900], ["M9", 167.130, 7.500],
  ["M9", 167.130, 9.100], ["M9", 167.130, 10.700], ["M9", 167.130, 12.300], ["M9", 167.130, 13.900],
  ["M9", 167.130, 15.500], ["M9", 167.130, 17.100], ["M9", 167.130, 18.700], ["M9", 167.130, 20.300],
  ["M9", 161.730, 5.900], ["M9", 161.730, 7.500], ["M9", 161.730, 9.100], ["M9", 161.730, 10.700],
  ["M9", 161.730, 12.300], ["M9", 161.730, 13.900], ["M9", 161.730, 15.500], ["M9", 161.730, 17.100],
  ["M9", 161.730, 18.700], ["M9", 161.730, 20.300], ["M9", 156.330, 5.900], ["M9", 156.330, 7.500],
  ["M9", 156.330, 9.100], ["M9", 156.330, 10.700], ["M9", 156.330, 12.300], ["M9", 156.330, 13.900],
  ["M9", 156.330, 15.500], ["M9", 156.330, 17.100], ["M9", 156.330, 18.700], ["M9", 156.330, 20.300],
  ["M9", 167.130, 55.900], ["M9", 167.130, 57.500], ["M9", 167.130, 59.100], ["M9", 167.130, 60.700],
  ["M9", 167.130, 62.300], ["M9", 167.130, 63.900], ["M9", 167.130, 65.500], ["M9", 167.130, 67.100],
  ["M9", 167.130, 68.700], ["M9", 167.130, 70.300], ["M9", 161.730, 55.900], ["M9", 161.730, 57.500],
  ["M9", 161.730, 59.100], ["M9", 161.730, 60.700], ["M9", 161.730, 62.300], ["M9", 161.730, 63.900],
  ["M9", 161.730, 65.500], ["M9", 161.730, 67.100], ["M9", 161.730, 68.700], ["M9", 161.730, 70.300],
  ["M9", 156.330, 55.900], ["M9", 156.330, 57.500], ["M9", 156.330, 59.100], ["M9", 156.330, 60.700],
  ["M9", 156.330, 62.300], ["M9", 156.330, 63.900], ["M9", 156.330, 65.500], ["M9", 156.330, 67.100],
  ["M9", 156.330, 68.700], ["M9", 156.330, 70.300], ["M9", 167.130, 105.900], ["M9", 167.130, 107.500],
  ["M9", 167.130, 109.100], ["M9", 167.130, 110.700], ["M9", 167.130, 112.300], ["M9", 167.130, 113.900],
  ["M9", 167.130, 115.500], ["M9", 167.130, 117.100], ["M9", 167.130, 118.700], ["M9", 167.130, 120.300],
  ["M9", 161.730, 105.900], ["M9", 161.730, 107.500], ["M9", 161.730, 109.100], ["M9", 161.730, 110.700],
  ["M9", 161.730, 112.300], ["M9", 161.730, 113.900], ["M9", 161.730, 115.500], ["M9", 161.730, 117.100],
  ["M9", 161.730, 118.700], ["M9", 161.730, 120.300], ["M9", 156.330, 105.900], ["M9", 156.330, 107.500],
  ["M9", 156.330, 109.100], ["M9", 156.330, 110.700], ["M9", 156.330, 112.300], ["M9", 156.330, 113.900],
  ["M9", 156.330, 115.500], ["M9", 156.330, 117.100], ["M9", 156.330, 118.700], ["M9", 156.330, 120.300],
  ["M9", 215.730, 5.900], ["M9", 215.730, 7.500], ["M9", 215.730, 9.100], ["M9", 215.730, 10.700],
  ["M9", 215.730, 12.300], ["M9", 215.730, 13.900], ["M9", 215.730, 15.500], ["M9", 215.730, 17.100],
  ["M9", 215.730, 18.700], ["M9", 215.730, 20.300], ["M9", 210.330, 5.900], ["M9", 210.330, 7.500],
  ["M9", 210.330, 9.100], ["M9", 210.330, 10.700], ["M9", 210.330, 12.300], ["M9", 210.330, 13.900],
  ["M9", 210.330, 15.500], ["M9", 210.330, 17.100], ["M9", 210.330, 18.700], ["M9", 210.330, 20.300],
  ["M9", 215.730, 55.900], ["M9", 215.730, 57.500], ["M9", 215.730, 59.100], ["M9", 215.730, 60.700],
  ["M9", 215.730, 62.300], ["M9", 215.730, 63.900], ["M9", 215.730, 65.500], ["M9", 215.730, 67.100],
  ["M9", 215.730, 68.700], ["M9", 215.730, 70.300], ["M9", 210.330, 55.900], ["M9", 210.330, 57.500],
  ["M9", 210.330, 59.100], ["M9", 210.330, 60.700], ["M9", 210.330, 62.300], ["M9", 210.330, 63.900],
  ["M9", 210.330, 65.500], ["M9", 210.330, 67.100], ["M9", 210.330, 68.700], ["M9", 210.330, 70.300],
  ["M9", 215.730, 105.900], ["M9", 215.730, 107.500], ["M9", 215.730, 109.100], ["M9", 215.730, 110.700],
  ["M9", 215.730, 112.300], ["M9", 215.730, 113.900], ["M9", 215.730, 115.500], ["M9", 215.730, 117.100],
  ["M9", 215.730, 118.700], ["M9", 215.730, 120.300], ["M9", 210.330, 105.900], ["M9", 210.330, 107.500],
  ["M9", 210.330, 109.100], ["M9", 210.330, 110.700], ["M9", 210.330, 112.300], ["M9", 210.330, 113.900],
  ["M9", 210.330, 115.500], ["M9", 210.330, 117.100], ["M9", 210.330, 118.700], ["M9", 210.330, 120.300],
]
sources.VSS = [
  ["M9", 40.230, 30.900], ["M9", 40.230, 32.500], ["M9", 40.230, 34.100], ["M9", 40.230, 35.700],
  ["M9", 40.230, 37.300], ["M9", 40.230, 38.900], ["M9", 40.230, 40.500], ["M9", 40.230, 42.100],
  ["M9", 40.230, 43.700], ["M9", 40.230, 45.300], ["M9", 34.830, 30.900], ["M9", 34.830, 32.500],
  ["M9", 34.830, 34.100], ["M9", 34.830, 35.700], ["M9", 34.830, 37.300], ["M9", 34.830, 38.900],
  ["M9", 34.830, 40.500], ["M9", 34.830, 42.100], ["M9", 34.830, 43.700], ["M9", 34.830, 45.300],
  ["M9", 40.230, 80.900], ["M9", 40.230, 82.500], ["M9", 40.230, 84.100], ["M9", 40.230, 85.700],
  ["M9", 40.230, 87.300], ["M9", 40.230, 88.900], ["M9", 40.230, 90.500], ["M9", 40.230, 92.100],
  ["M9", 40.230, 93.700], ["M9", 40.230, 95.300], ["M9", 34.830, 80.900], ["M9", 34.830, 82.500],
  ["M9", 34.830, 84.100], ["M9", 34.830, 85.700], ["M9", 34.830, 87.300], ["M9", 34.830, 88.900],
  ["M9", 34.830, 90.500], ["M9", 34.830, 92.100], ["M9", 34.830, 93.700], ["M9", 34.830, 95.300],
  ["M9", 40.230, 130.900], ["M9", 40.230, 132.500], ["M9", 40.230, 134.100], ["M9", 40.230, 135.700],
  ["M9", 40.230, 137.300], ["M9", 40.230, 138.900], ["M9", 40.230, 140.500], ["M9", 40.230, 142.100],
  ["M9", 40.230, 143.700], ["M9", 40.230, 145.300], ["M9", 34.830, 130.900], ["M9", 34.830, 132.500],
  ["M9", 34.830, 134.100], ["M9", 34.830, 135.700], ["M9", 34.830, 137.300], ["M9", 34.830, 138.900],
  ["M9", 34.830, 140.500], ["M9", 34.830, 142.100], ["M9", 34.830, 143.700], ["M9", 34.830, 145.300],
  ["M9", 94.230, 30.900], ["M9", 94.230, 32.500], ["M9", 94.230, 34.100], ["M9", 94.230, 35.700],
  ["M9", 94.230, 37.300], ["M9", 94.230, 38.900], ["M9", 94.230, 40.500], ["M9", 94.230, 42.100],
  ["M9", 94.230, 43.700], ["M9", 94.230, 45.300], ["M9", 88.830, 30.900], ["M9", 88.830, 32.500],
  ["M9", 88.830, 34.100], ["M9", 88.830, 35.700], ["M9", 88.830, 37.300], ["M9", 88.830, 38.900],
  ["M9", 88.830, 40.500], ["M9", 88.830, 42.100], ["M9", 88.830, 43.700], ["M9", 88.830, 45.300],
  ["M9", 83.430, 30.900], ["M9", 83.430, 32.500], ["M9", 83.430, 34.100], ["M9", 83.430, 35.700],
  ["M9", 83.430, 37.300], ["M9", 83.430, 38.900], ["M9", 83.430, 40.500], ["M9", 83.430, 42.100],
  ["M9", 83.430, 43.700], ["M9", 83.430, 45.300], ["M9", 94.230, 80.900], ["M9", 94.230, 82.500],
  ["M9", 94.230, 84.100], ["M9", 94.230, 85.700], ["M9", 94.230, 87.300], ["M9", 94.230, 88.900],
  ["M9", 94.230, 90.500], ["M9", 94.230, 92.100], ["M9", 94.230, 93.700], ["M9", 94.230, 95.300],
  ["M9", 88.830, 80.900], ["M9", 88.830, 82.500], ["M9", 88.830, 84.100], ["M9", 88.830, 85.700],
  ["M9", 88.830, 87.300], ["M9", 88.830, 88.900], ["M9", 88.830, 90.500], ["M9", 88.830, 92.100],
  ["M9", 88.830, 93.700], ["M9", 88.830, 95.300], ["M9", 83.430, 80.900], ["M9", 83.430, 82.500],
  ["M9", 83.430, 84.100], ["M9", 83.430, 85.700], ["M9", 83.430, 87.300], ["M9", 83.430, 88.900],
  ["M9", 83.430, 90.500], ["M9", 83.430, 92.100], ["M9", 83.430, 93.700], ["M9", 83.430, 95.300],
  ["M9", 94.230, 130.900], ["M9", 94.230, 132.500], ["M9", 94.230, 134.100], ["M9", 94.230, 135.700],
  ["M9", 94.230, 137.300], ["M9", 94.230, 138.900], ["M9", 94.230, 140.500], ["M9", 94.230, 142.100],
  ["M9", 94.230, 143.700], ["M9", 94.230, 145.300], ["M9", 88.830, 130.900], ["M9", 88.830, 132.500],
  ["M9", 88.830, 134.100], ["M9", 88.830, 135.700], ["M9", 88.830, 137.300], ["M9", 88.830, 138.900],
  ["M9", 88.830, 140.500], ["M9", 88.830, 142.100], ["M9", 88.830, 143.700], ["M9", 88.830, 145.300],
  ["M9", 83.430, 130.900], ["M9", 83.430, 132.500], ["M9", 83.430, 134.100], ["M9", 83.430, 135.700],
  ["M9", 83.430, 137.300], ["M9", 83.430, 138.900], ["M9", 83.430, 140.500], ["M9", 83.430, 142.100],
  ["M9", 83.430, 143.700], ["M9", 83.430, 145.300], ["M9", 142.830, 30.900], ["M9", 142.830, 32.500],
  ["M9", 142.830, 34.100], ["M9", 142.830, 35.700], ["M9", 142.830, 37.300], ["M9", 142.830, 38.900],
  ["M9", 142.830, 40.500], ["M9", 142.830, 42.100], ["M9", 142.830, 43.700], ["M9", 142.830, 45.300],
  ["M9", 137.430, 30.900], ["M9", 137.430, 32.500], ["M9", 137.430, 34.100], ["M9", 137.430, 35.700],
  ["M9", 137.430, 37.300], ["M9", 137.430, 38.900], ["M9", 137.430, 40.500], ["M9", 137.430, 42.100],
  ["M9", 137.430, 43.700], ["M9", 137.430, 45.300], ["M9", 132.030, 30.900], ["M9", 132.030, 32.500],
  ["M9", 132.030, 34.100], ["M9", 132.030, 35.700], ["M9", 132.030, 37.300], ["M9", 132.030, 38.900],
  ["M9", 132.030, 40.500], ["M9", 132.030, 42.100], ["M9", 132.030, 43.700], ["M9", 132.030, 45.300],
  ["M9", 142.830, 80.900], ["M9", 142.830, 82.500], ["M9", 142.830, 84.100], ["M9", 142.830, 85.700],
  ["M9", 142.830, 87.300], ["M9", 142.830, 88.900], ["M9", 142.830, 90.500], ["M9", 142.830, 92.100],
  ["M9", 142.830, 93.700], ["M9", 142.830, 95.300], ["M9", 137.430, 80.900], ["M9", 137.430, 82.500],
  ["M9", 137.430, 84.100], ["M9", 137.430, 85.700], ["M9", 137.430, 87.300], ["M9", 137.430, 88.900],
  ["M9", 137.430, 90.500], ["M9", 137.430, 92.100], ["M9", 137.430, 93.700], ["M9", 137.430, 95.300],
  ["M9", 132.030, 80.900], ["M9", 132.030, 82.500], ["M9", 132.030, 84.100], ["M9", 132.030, 85.700],
  ["M9", 132.030, 87.300], ["M9", 132.030, 88.900], ["M9", 132.030, 90.500], ["M9", 132.030, 92.100],
  ["M9", 132.030, 93.700], ["M9", 132.030, 95.300], ["M9", 142.830, 130.900], ["M9", 142.830, 132.500],
  ["M9", 142.830, 134.100], ["M9", 142.830, 135.700], ["M9", 142.830, 137.300], ["M9", 142.830, 138.900],
  ["M9", 142.830, 140.500], ["M9", 142.830, 142.100], ["M9", 142.830, 143.700], ["M9", 142.830, 145.300],
  ["M9", 137.430, 130.900], ["M9", 137.430, 132.500], ["M9", 137.430, 134.100], ["M9", 137.430, 135.700],
  ["M9", 137.430, 137.300], ["M9", 137.430, 138.900], ["M9", 137.430, 140.500], ["M9", 137.430, 142.100],
  ["M9", 137.430, 143.700], ["M9", 137.430, 145.300], ["M9", 132.030, 130.900], ["M9", 132.030, 132.500],
  ["M9", 132.030, 134.100], ["M9", 132.030, 135.700], ["M9", 132.030, 137.300], ["M9", 132.030, 138.900],
  ["M9", 132.030, 140.500], ["M9", 132.030, 142.100], ["M9", 132.030, 143.700], ["M9", 132.030, 145.300],
  ["M9", 191.430, 30.900], ["M9", 191.430, 32.500], ["M9", 191.430, 34.100], ["M9", 191.430, 35.700],
  ["M9", 191.430, 37.300], ["M9", 191.430, 38.900], ["M9", 191.430, 40.500], ["M9", 191.430, 42.100],
  ["M9", 191.430, 43.700], ["M9", 191.430, 45.300], ["M9", 186.030, 30.900], ["M9", 186.030, 32.500],
  ["M9", 186.030, 34.100], ["M9", 186.030, 35.700], ["M9", 186.030, 37.300], ["M9", 186.030, 38.900],
  ["M9", 186.030, 40.500], ["M9", 186.030, 42.100], ["M9", 186.030, 43.700], ["M9", 186.030, 45.300],
  ["M9", 180.630, 30.900], ["M9", 180.630, 32.500], ["M9", 180.630, 34.100], ["M9", 180.630, 35.700],
  ["M9", 180.630, 37.300], ["M9", 180.630, 38.900], ["M9", 180.630, 40.500], ["M9", 180.630, 42.100],
  ["M9", 180.630, 43.700], ["M9", 180.630, 45.300], ["M9", 191.430, 80.900], ["M9", 191.430, 82.500],
  ["M9", 191.430, 84.100], ["M9", 191.430, 85.700], ["M9", 191.430, 87.300], ["M9", 191.430, 88.900],
  ["M9", 191.430, 90.500], ["M9", 191.430, 92.100], ["M9", 191.430, 93.700], ["M9", 191.430, 95.300],
  ["M9", 186.030, 80.900], ["M9", 186.030, 82.500], ["M9", 186.030, 84.100], ["M9", 186.030, 85.700],
  ["M9", 186.030, 87.300], ["M9", 186.030, 88.900], ["M9", 186.030, 90.500], ["M9", 186.030, 92.100],
  ["M9", 186.030, 93.700], ["M9", 186.030, 95.300], ["M9", 180.630, 80.900], ["M9", 180.630, 82.500],
  ["M9", 180.630, 84.100], ["M9", 180.630, 85.700], ["M9", 180.630, 87.300], ["M9", 180.630, 88.900],
  ["M9", 180.630, 90.500], ["M9", 180.630, 92.100], ["M9", 180.630, 93.700], ["M9", 180.630, 95.300],
  ["M9", 191.430, 130.900], ["M9", 191.430, 132.500], ["M9", 191.430, 134.100], ["M9", 191.430, 135.700],
  ["M9", 191.430, 137.300], ["M9", 191.430, 138.900], ["M9", 191.430, 140.500], ["M9", 191.430, 142.100],
  ["M9", 191.430, 143.700], ["M9", 191.430, 145.300], ["M9", 186.030, 130.900], ["M9", 186.030, 132.500],
  ["M9", 186.030, 134.100], ["M9", 186.030, 135.700], ["M9", 186.030, 137.300], ["M9", 186.030, 138.900],
  ["M9", 186.030, 140.500], ["M9", 186.030, 142.100], ["M9", 186.030, 143.700], ["M9", 186.030, 145.300],
  ["M9", 180.630, 130.900], ["M9", 180.630, 132.500], ["M9", 180.630, 134.100], ["M9", 180.630, 135.700],
  ["M9", 180.630, 137.300], ["M9", 180.630, 138.900], ["M9", 180.630, 140.500], ["M9", 180.630, 142.100],
  ["M9", 180.630, 143.700], ["M9", 180.630, 145.300],
]

# The descriptors' reserved bits are ignored, as the interface specifies
[[allow]]
what = "unread_input"
names = [
  "tx_in_desc[5]", "tx_in_desc[6]", "tx_in_desc[7]", "tx_in_desc[40]", "tx_in_desc[41]", "tx_in_desc[42]",
  "tx_in_desc[43]", "tx_in_desc[44]", "tx_in_desc[45]", "tx_in_desc[46]", "tx_in_desc[47]", "tx_in_desc[48]",
  "tx_in_desc[49]", "tx_in_desc[50]", "tx_in_desc[51]", "tx_in_desc[52]", "tx_in_desc[53]", "tx_in_desc[54]",
  "tx_in_desc[55]", "tx_in_desc[56]", "tx_in_desc[57]", "tx_in_desc[58]", "tx_in_desc[59]", "tx_in_desc[60]",
  "tx_in_desc[61]", "tx_in_desc[62]", "tx_in_desc[63]", "tx_in_desc[69]", "tx_in_desc[70]", "tx_in_desc[71]",
  "tx_in_desc[104]", "tx_in_desc[105]", "tx_in_desc[106]", "tx_in_desc[107]", "tx_in_desc[108]", "tx_in_desc[109]",
  "tx_in_desc[110]", "tx_in_desc[111]", "tx_in_desc[112]", "tx_in_desc[113]", "tx_in_desc[114]", "tx_in_desc[115]",
  "tx_in_desc[116]", "tx_in_desc[117]", "tx_in_desc[118]", "tx_in_desc[119]", "tx_in_desc[120]", "tx_in_desc[121]",
  "tx_in_desc[122]", "tx_in_desc[123]", "tx_in_desc[124]", "tx_in_desc[125]", "tx_in_desc[126]", "tx_in_desc[127]",
]
reason = "reserved descriptor bits [7:5] and [63:40] of each packet's descriptor, which the interface says are ignored"

[files]
synth = "build/eco/1_synth.v"
def = "build/cso_reva1/6_final.def"
gds = "build/cso_reva1/6_final.gds"
