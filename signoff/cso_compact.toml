include = "signoff/cso_compact.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/cso_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cso_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Tunnels in an outer TCP packet, which the main bench never builds
[[extra_bench]]
top = "cso_tcp_tunnel_tb"
files = ["tb/cso_model_pkg.sv", "tb/cso_tcp_tunnel_tb.sv"]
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

# Static drop, fed where the chip's bumps meet the M9 straps, as in
# revision A: each rail's bumps at a 50 um pitch, VSS staggered from VDD by
# 25 um in x and in y, on an array centred on the die, each a 16 um pad.
# signoff/feed_points.tcl writes the lists below from the derivative's own
# floorplan DEF (15 VDD and 12 VSS bumps).
[power]
sources.VDD = [
  ["M9", 10.530, 2.640], ["M9", 10.530, 4.240], ["M9", 10.530, 5.840], ["M9", 10.530, 7.440],
  ["M9", 10.530, 9.040], ["M9", 10.530, 10.640], ["M9", 10.530, 12.240], ["M9", 10.530, 13.840],
  ["M9", 10.530, 15.440], ["M9", 5.130, 2.640], ["M9", 5.130, 4.240], ["M9", 5.130, 5.840],
  ["M9", 5.130, 7.440], ["M9", 5.130, 9.040], ["M9", 5.130, 10.640], ["M9", 5.130, 12.240],
  ["M9", 5.130, 13.840], ["M9", 5.130, 15.440], ["M9", 10.530, 51.040], ["M9", 10.530, 52.640],
  ["M9", 10.530, 54.240], ["M9", 10.530, 55.840], ["M9", 10.530, 57.440], ["M9", 10.530, 59.040],
  ["M9", 10.530, 60.640], ["M9", 10.530, 62.240], ["M9", 10.530, 63.840], ["M9", 10.530, 65.440],
  ["M9", 5.130, 51.040], ["M9", 5.130, 52.640], ["M9", 5.130, 54.240], ["M9", 5.130, 55.840],
  ["M9", 5.130, 57.440], ["M9", 5.130, 59.040], ["M9", 5.130, 60.640], ["M9", 5.130, 62.240],
  ["M9", 5.130, 63.840], ["M9", 5.130, 65.440], ["M9", 10.530, 101.040], ["M9", 10.530, 102.640],
  ["M9", 10.530, 104.240], ["M9", 10.530, 105.840], ["M9", 10.530, 107.440], ["M9", 10.530, 109.040],
  ["M9", 10.530, 110.640], ["M9", 10.530, 112.240], ["M9", 10.530, 113.840], ["M9", 10.530, 115.440],
  ["M9", 5.130, 101.040], ["M9", 5.130, 102.640], ["M9", 5.130, 104.240], ["M9", 5.130, 105.840],
  ["M9", 5.130, 107.440], ["M9", 5.130, 109.040], ["M9", 5.130, 110.640], ["M9", 5.130, 112.240],
  ["M9", 5.130, 113.840], ["M9", 5.130, 115.440], ["M9", 64.530, 2.640], ["M9", 64.530, 4.240],
  ["M9", 64.530, 5.840], ["M9", 64.530, 7.440], ["M9", 64.530, 9.040], ["M9", 64.530, 10.640],
  ["M9", 64.530, 12.240], ["M9", 64.530, 13.840], ["M9", 64.530, 15.440], ["M9", 59.130, 2.640],
  ["M9", 59.130, 4.240], ["M9", 59.130, 5.840], ["M9", 59.130, 7.440], ["M9", 59.130, 9.040],
  ["M9", 59.130, 10.640], ["M9", 59.130, 12.240], ["M9", 59.130, 13.840], ["M9", 59.130, 15.440],
  ["M9", 53.730, 2.640], ["M9", 53.730, 4.240], ["M9", 53.730, 5.840], ["M9", 53.730, 7.440],
  ["M9", 53.730, 9.040], ["M9", 53.730, 10.640], ["M9", 53.730, 12.240], ["M9", 53.730, 13.840],
  ["M9", 53.730, 15.440], ["M9", 64.530, 51.040], ["M9", 64.530, 52.640], ["M9", 64.530, 54.240],
  ["M9", 64.530, 55.840], ["M9", 64.530, 57.440], ["M9", 64.530, 59.040], ["M9", 64.530, 60.640],
  ["M9", 64.530, 62.240], ["M9", 64.530, 63.840], ["M9", 64.530, 65.440], ["M9", 59.130, 51.040],
  ["M9", 59.130, 52.640], ["M9", 59.130, 54.240], ["M9", 59.130, 55.840], ["M9", 59.130, 57.440],
  ["M9", 59.130, 59.040], ["M9", 59.130, 60.640], ["M9", 59.130, 62.240], ["M9", 59.130, 63.840],
  ["M9", 59.130, 65.440], ["M9", 53.730, 51.040], ["M9", 53.730, 52.640], ["M9", 53.730, 54.240],
  ["M9", 53.730, 55.840], ["M9", 53.730, 57.440], ["M9", 53.730, 59.040], ["M9", 53.730, 60.640],
  ["M9", 53.730, 62.240], ["M9", 53.730, 63.840], ["M9", 53.730, 65.440], ["M9", 64.530, 101.040],
  ["M9", 64.530, 102.640], ["M9", 64.530, 104.240], ["M9", 64.530, 105.840], ["M9", 64.530, 107.440],
  ["M9", 64.530, 109.040], ["M9", 64.530, 110.640], ["M9", 64.530, 112.240], ["M9", 64.530, 113.840],
  ["M9", 64.530, 115.440], ["M9", 59.130, 101.040], ["M9", 59.130, 102.640], ["M9", 59.130, 104.240],
  ["M9", 59.130, 105.840], ["M9", 59.130, 107.440], ["M9", 59.130, 109.040], ["M9", 59.130, 110.640],
  ["M9", 59.130, 112.240], ["M9", 59.130, 113.840], ["M9", 59.130, 115.440], ["M9", 53.730, 101.040],
  ["M9", 53.730, 102.640], ["M9", 53.730, 104.240], ["M9", 53.730, 105.840], ["M9", 53.730, 107.440],
  ["M9", 53.730, 109.040], ["M9", 53.730, 110.640], ["M9", 53.730, 112.240], ["M9", 53.730, 113.840],
  ["M9", 53.730, 115.440], ["M9", 113.130, 2.640], ["M9", 113.130, 4.240], ["M9", 113.130, 5.840],
  ["M9", 113.130, 7.440], ["M9", 113.130, 9.040], ["M9", 113.130, 10.640], ["M9", 113.130, 12.240],
  ["M9", 113.130, 13.840], ["M9", 113.130, 15.440], ["M9", 107.730, 2.640], ["M9", 107.730, 4.240],
  ["M9", 107.730, 5.840], ["M9", 107.730, 7.440], ["M9", 107.730, 9.040], ["M9", 107.730, 10.640],
  ["M9", 107.730, 12.240], ["M9", 107.730, 13.840], ["M9", 107.730, 15.440], ["M9", 102.330, 2.640],
  ["M9", 102.330, 4.240], ["M9", 102.330, 5.840], ["M9", 102.330, 7.440], ["M9", 102.330, 9.040],
  ["M9", 102.330, 10.640], ["M9", 102.330, 12.240], ["M9", 102.330, 13.840], ["M9", 102.330, 15.440],
  ["M9", 113.130, 51.040], ["M9", 113.130, 52.640], ["M9", 113.130, 54.240], ["M9", 113.130, 55.840],
  ["M9", 113.130, 57.440], ["M9", 113.130, 59.040], ["M9", 113.130, 60.640], ["M9", 113.130, 62.240],
  ["M9", 113.130, 63.840], ["M9", 113.130, 65.440], ["M9", 107.730, 51.040], ["M9", 107.730, 52.640],
  ["M9", 107.730, 54.240], ["M9", 107.730, 55.840], ["M9", 107.730, 57.440], ["M9", 107.730, 59.040],
  ["M9", 107.730, 60.640], ["M9", 107.730, 62.240], ["M9", 107.730, 63.840], ["M9", 107.730, 65.440],
  ["M9", 102.330, 51.040], ["M9", 102.330, 52.640], ["M9", 102.330, 54.240], ["M9", 102.330, 55.840],
  ["M9", 102.330, 57.440], ["M9", 102.330, 59.040], ["M9", 102.330, 60.640], ["M9", 102.330, 62.240],
  ["M9", 102.330, 63.840], ["M9", 102.330, 65.440], ["M9", 113.130, 101.040], ["M9", 113.130, 102.640],
  ["M9", 113.130, 104.240], ["M9", 113.130, 105.840], ["M9", 113.130, 107.440], ["M9", 113.130, 109.040],
  ["M9", 113.130, 110.640], ["M9", 113.130, 112.240], ["M9", 113.130, 113.840], ["M9", 113.130, 115.440],
  ["M9", 107.730, 101.040], ["M9", 107.730, 102.640], ["M9", 107.730, 104.240], ["M9", 107.730, 105.840],
  ["M9", 107.730, 107.440], ["M9", 107.730, 109.040], ["M9", 107.730, 110.640], ["M9", 107.730, 112.240],
  ["M9", 107.730, 113.840], ["M9", 107.730, 115.440], ["M9", 102.330, 101.040], ["M9", 102.330, 102.640],
  ["M9", 102.330, 104.240], ["M9", 102.330, 105.840], ["M9", 102.330, 107.440], ["M9", 102.330, 109.040],
  ["M9", 102.330, 110.640], ["M9", 102.330, 112.240], ["M9", 102.330, 113.840], ["M9", 102.330, 115.440],
  ["M9", 161.730, 2.640], ["M9", 161.730, 4.240], ["M9", 161.730, 5.840], ["M9", 161.730, 7.440],
  ["M9", 161.730, 9.040], ["M9", 161.730, 10.640], ["M9", 161.730, 12.240], ["M9", 161.730, 13.840],
  ["M9", 161.730, 15.440], ["M9", 156.330, 2.640], ["M9", 156.330, 4.240], ["M9", 156.330, 5.840],
  ["M9", 156.330, 7.440], ["M9", 156.330, 9.040], ["M9", 156.330, 10.640], ["M9", 156.330, 12.240],
  ["M9", 156.330, 13.840], ["M9", 156.330, 15.440], ["M9", 161.730, 51.040], ["M9", 161.730, 52.640],
  ["M9", 161.730, 54.240], ["M9", 161.730, 55.840], ["M9", 161.730, 57.440], ["M9", 161.730, 59.040],
  ["M9", 161.730, 60.640], ["M9", 161.730, 62.240], ["M9", 161.730, 63.840], ["M9", 161.730, 65.440],
  ["M9", 156.330, 51.040], ["M9", 156.330, 52.640], ["M9", 156.330, 54.240], ["M9", 156.330, 55.840],
  ["M9", 156.330, 57.440], ["M9", 156.330, 59.040], ["M9", 156.330, 60.640], ["M9", 156.330, 62.240],
  ["M9", 156.330, 63.840], ["M9", 156.330, 65.440], ["M9", 161.730, 101.040], ["M9", 161.730, 102.640],
  ["M9", 161.730, 104.240], ["M9", 161.730, 105.840], ["M9", 161.730, 107.440], ["M9", 161.730, 109.040],
  ["M9", 161.730, 110.640], ["M9", 161.730, 112.240], ["M9", 161.730, 113.840], ["M9", 161.730, 115.440],
  ["M9", 156.330, 101.040], ["M9", 156.330, 102.640], ["M9", 156.330, 104.240], ["M9", 156.330, 105.840],
  ["M9", 156.330, 107.440], ["M9", 156.330, 109.040], ["M9", 156.330, 110.640], ["M9", 156.330, 112.240],
  ["M9", 156.330, 113.840], ["M9", 156.330, 115.440], ["M9", 210.330, 2.640], ["M9", 210.330, 4.240],
  ["M9", 210.330, 5.840], ["M9", 210.330, 7.440], ["M9", 210.330, 9.040], ["M9", 210.330, 10.640],
  ["M9", 210.330, 12.240], ["M9", 210.330, 13.840], ["M9", 210.330, 15.440], ["M9", 204.930, 2.640],
  ["M9", 204.930, 4.240], ["M9", 204.930, 5.840], ["M9", 204.930, 7.440], ["M9", 204.930, 9.040],
  ["M9", 204.930, 10.640], ["M9", 204.930, 12.240], ["M9", 204.930, 13.840], ["M9", 204.930, 15.440],
  ["M9", 210.330, 51.040], ["M9", 210.330, 52.640], ["M9", 210.330, 54.240], ["M9", 210.330, 55.840],
  ["M9", 210.330, 57.440], ["M9", 210.330, 59.040], ["M9", 210.330, 60.640], ["M9", 210.330, 62.240],
  ["M9", 210.330, 63.840], ["M9", 210.330, 65.440], ["M9", 204.930, 51.040], ["M9", 204.930, 52.640],
  ["M9", 204.930, 54.240], ["M9", 204.930, 55.840], ["M9", 204.930, 57.440], ["M9", 204.930, 59.040],
  ["M9", 204.930, 60.640], ["M9", 204.930, 62.240], ["M9", 204.930, 63.840], ["M9", 204.930, 65.440],
  ["M9", 210.330, 101.040], ["M9", 210.330, 102.640], ["M9", 210.330, 104.240], ["M9", 210.330, 105.840],
  ["M9", 210.330, 107.440], ["M9", 210.330, 109.040], ["M9", 210.330, 110.640], ["M9", 210.330, 112.240],
  ["M9", 210.330, 113.840], ["M9", 210.330, 115.440], ["M9", 204.930, 101.040], ["M9", 204.930, 102.640],
  ["M9", 204.930, 104.240], ["M9", 204.930, 105.840], ["M9", 204.930, 107.440], ["M9", 204.930, 109.040],
  ["M9", 204.930, 110.640], ["M9", 204.930, 112.240], ["M9", 204.930, 113.840], ["M9", 204.930, 115.440],
]
sources.VSS = [
  ["M9", 40.230, 26.040], ["M9", 40.230, 27.640], ["M9", 40.230, 29.240], ["M9", 40.230, 30.840],
  ["M9", 40.230, 32.440], ["M9", 40.230, 34.040], ["M9", 40.230, 35.640], ["M9", 40.230, 37.240],
  ["M9", 40.230, 38.840], ["M9", 40.230, 40.440], ["M9", 34.830, 26.040], ["M9", 34.830, 27.640],
  ["M9", 34.830, 29.240], ["M9", 34.830, 30.840], ["M9", 34.830, 32.440], ["M9", 34.830, 34.040],
  ["M9", 34.830, 35.640], ["M9", 34.830, 37.240], ["M9", 34.830, 38.840], ["M9", 34.830, 40.440],
  ["M9", 29.430, 26.040], ["M9", 29.430, 27.640], ["M9", 29.430, 29.240], ["M9", 29.430, 30.840],
  ["M9", 29.430, 32.440], ["M9", 29.430, 34.040], ["M9", 29.430, 35.640], ["M9", 29.430, 37.240],
  ["M9", 29.430, 38.840], ["M9", 29.430, 40.440], ["M9", 40.230, 76.040], ["M9", 40.230, 77.640],
  ["M9", 40.230, 79.240], ["M9", 40.230, 80.840], ["M9", 40.230, 82.440], ["M9", 40.230, 84.040],
  ["M9", 40.230, 85.640], ["M9", 40.230, 87.240], ["M9", 40.230, 88.840], ["M9", 40.230, 90.440],
  ["M9", 34.830, 76.040], ["M9", 34.830, 77.640], ["M9", 34.830, 79.240], ["M9", 34.830, 80.840],
  ["M9", 34.830, 82.440], ["M9", 34.830, 84.040], ["M9", 34.830, 85.640], ["M9", 34.830, 87.240],
  ["M9", 34.830, 88.840], ["M9", 34.830, 90.440], ["M9", 29.430, 76.040], ["M9", 29.430, 77.640],
  ["M9", 29.430, 79.240], ["M9", 29.430, 80.840], ["M9", 29.430, 82.440], ["M9", 29.430, 84.040],
  ["M9", 29.430, 85.640], ["M9", 29.430, 87.240], ["M9", 29.430, 88.840], ["M9", 29.430, 90.440],
  ["M9", 40.230, 126.040], ["M9", 40.230, 127.640], ["M9", 40.230, 129.240], ["M9", 40.230, 130.840],
  ["M9", 40.230, 132.440], ["M9", 40.230, 134.040], ["M9", 40.230, 135.640], ["M9", 40.230, 137.240],
  ["M9", 40.230, 138.840], ["M9", 34.830, 126.040], ["M9", 34.830, 127.640], ["M9", 34.830, 129.240],
  ["M9", 34.830, 130.840], ["M9", 34.830, 132.440], ["M9", 34.830, 134.040], ["M9", 34.830, 135.640],
  ["M9", 34.830, 137.240], ["M9", 34.830, 138.840], ["M9", 29.430, 126.040], ["M9", 29.430, 127.640],
  ["M9", 29.430, 129.240], ["M9", 29.430, 130.840], ["M9", 29.430, 132.440], ["M9", 29.430, 134.040],
  ["M9", 29.430, 135.640], ["M9", 29.430, 137.240], ["M9", 29.430, 138.840], ["M9", 88.830, 26.040],
  ["M9", 88.830, 27.640], ["M9", 88.830, 29.240], ["M9", 88.830, 30.840], ["M9", 88.830, 32.440],
  ["M9", 88.830, 34.040], ["M9", 88.830, 35.640], ["M9", 88.830, 37.240], ["M9", 88.830, 38.840],
  ["M9", 88.830, 40.440], ["M9", 83.430, 26.040], ["M9", 83.430, 27.640], ["M9", 83.430, 29.240],
  ["M9", 83.430, 30.840], ["M9", 83.430, 32.440], ["M9", 83.430, 34.040], ["M9", 83.430, 35.640],
  ["M9", 83.430, 37.240], ["M9", 83.430, 38.840], ["M9", 83.430, 40.440], ["M9", 78.030, 26.040],
  ["M9", 78.030, 27.640], ["M9", 78.030, 29.240], ["M9", 78.030, 30.840], ["M9", 78.030, 32.440],
  ["M9", 78.030, 34.040], ["M9", 78.030, 35.640], ["M9", 78.030, 37.240], ["M9", 78.030, 38.840],
  ["M9", 78.030, 40.440], ["M9", 88.830, 76.040], ["M9", 88.830, 77.640], ["M9", 88.830, 79.240],
  ["M9", 88.830, 80.840], ["M9", 88.830, 82.440], ["M9", 88.830, 84.040], ["M9", 88.830, 85.640],
  ["M9", 88.830, 87.240], ["M9", 88.830, 88.840], ["M9", 88.830, 90.440], ["M9", 83.430, 76.040],
  ["M9", 83.430, 77.640], ["M9", 83.430, 79.240], ["M9", 83.430, 80.840], ["M9", 83.430, 82.440],
  ["M9", 83.430, 84.040], ["M9", 83.430, 85.640], ["M9", 83.430, 87.240], ["M9", 83.430, 88.840],
  ["M9", 83.430, 90.440], ["M9", 78.030, 76.040], ["M9", 78.030, 77.640], ["M9", 78.030, 79.240],
  ["M9", 78.030, 80.840], ["M9", 78.030, 82.440], ["M9", 78.030, 84.040], ["M9", 78.030, 85.640],
  ["M9", 78.030, 87.240], ["M9", 78.030, 88.840], ["M9", 78.030, 90.440], ["M9", 88.830, 126.040],
  ["M9", 88.830, 127.640], ["M9", 88.830, 129.240], ["M9", 88.830, 130.840], ["M9", 88.830, 132.440],
  ["M9", 88.830, 134.040], ["M9", 88.830, 135.640], ["M9", 88.830, 137.240], ["M9", 88.830, 138.840],
  ["M9", 83.430, 126.040], ["M9", 83.430, 127.640], ["M9", 83.430, 129.240], ["M9", 83.430, 130.840],
  ["M9", 83.430, 132.440], ["M9", 83.430, 134.040], ["M9", 83.430, 135.640], ["M9", 83.430, 137.240],
  ["M9", 83.430, 138.840], ["M9", 78.030, 126.040], ["M9", 78.030, 127.640], ["M9", 78.030, 129.240],
  ["M9", 78.030, 130.840], ["M9", 78.030, 132.440], ["M9", 78.030, 134.040], ["M9", 78.030, 135.640],
  ["M9", 78.030, 137.240], ["M9", 78.030, 138.840], ["M9", 137.430, 26.040], ["M9", 137.430, 27.640],
  ["M9", 137.430, 29.240], ["M9", 137.430, 30.840], ["M9", 137.430, 32.440], ["M9", 137.430, 34.040],
  ["M9", 137.430, 35.640], ["M9", 137.430, 37.240], ["M9", 137.430, 38.840], ["M9", 137.430, 40.440],
  ["M9", 132.030, 26.040], ["M9", 132.030, 27.640], ["M9", 132.030, 29.240], ["M9", 132.030, 30.840],
  ["M9", 132.030, 32.440], ["M9", 132.030, 34.040], ["M9", 132.030, 35.640], ["M9", 132.030, 37.240],
  ["M9", 132.030, 38.840], ["M9", 132.030, 40.440], ["M9", 126.630, 26.040], ["M9", 126.630, 27.640],
  ["M9", 126.630, 29.240], ["M9", 126.630, 30.840], ["M9", 126.630, 32.440], ["M9", 126.630, 34.040],
  ["M9", 126.630, 35.640], ["M9", 126.630, 37.240], ["M9", 126.630, 38.840], ["M9", 126.630, 40.440],
  ["M9", 137.430, 76.040], ["M9", 137.430, 77.640], ["M9", 137.430, 79.240], ["M9", 137.430, 80.840],
  ["M9", 137.430, 82.440], ["M9", 137.430, 84.040], ["M9", 137.430, 85.640], ["M9", 137.430, 87.240],
  ["M9", 137.430, 88.840], ["M9", 137.430, 90.440], ["M9", 132.030, 76.040], ["M9", 132.030, 77.640],
  ["M9", 132.030, 79.240], ["M9", 132.030, 80.840], ["M9", 132.030, 82.440], ["M9", 132.030, 84.040],
  ["M9", 132.030, 85.640], ["M9", 132.030, 87.240], ["M9", 132.030, 88.840], ["M9", 132.030, 90.440],
  ["M9", 126.630, 76.040], ["M9", 126.630, 77.640], ["M9", 126.630, 79.240], ["M9", 126.630, 80.840],
  ["M9", 126.630, 82.440], ["M9", 126.630, 84.040], ["M9", 126.630, 85.640], ["M9", 126.630, 87.240],
  ["M9", 126.630, 88.840], ["M9", 126.630, 90.440], ["M9", 137.430, 126.040], ["M9", 137.430, 127.640],
  ["M9", 137.430, 129.240], ["M9", 137.430, 130.840], ["M9", 137.430, 132.440], ["M9", 137.430, 134.040],
  ["M9", 137.430, 135.640], ["M9", 137.430, 137.240], ["M9", 137.430, 138.840], ["M9", 132.030, 126.040],
  ["M9", 132.030, 127.640], ["M9", 132.030, 129.240], ["M9", 132.030, 130.840], ["M9", 132.030, 132.440],
  ["M9", 132.030, 134.040], ["M9", 132.030, 135.640], ["M9", 132.030, 137.240], ["M9", 132.030, 138.840],
  ["M9", 126.630, 126.040], ["M9", 126.630, 127.640], ["M9", 126.630, 129.240], ["M9", 126.630, 130.840],
  ["M9", 126.630, 132.440], ["M9", 126.630, 134.040], ["M9", 126.630, 135.640], ["M9", 126.630, 137.240],
  ["M9", 126.630, 138.840], ["M9", 186.030, 26.040], ["M9", 186.030, 27.640], ["M9", 186.030, 29.240],
  ["M9", 186.030, 30.840], ["M9", 186.030, 32.440], ["M9", 186.030, 34.040], ["M9", 186.030, 35.640],
  ["M9", 186.030, 37.240], ["M9", 186.030, 38.840], ["M9", 186.030, 40.440], ["M9", 180.630, 26.040],
  ["M9", 180.630, 27.640], ["M9", 180.630, 29.240], ["M9", 180.630, 30.840], ["M9", 180.630, 32.440],
  ["M9", 180.630, 34.040], ["M9", 180.630, 35.640], ["M9", 180.630, 37.240], ["M9", 180.630, 38.840],
  ["M9", 180.630, 40.440], ["M9", 186.030, 76.040], ["M9", 186.030, 77.640], ["M9", 186.030, 79.240],
  ["M9", 186.030, 80.840], ["M9", 186.030, 82.440], ["M9", 186.030, 84.040], ["M9", 186.030, 85.640],
  ["M9", 186.030, 87.240], ["M9", 186.030, 88.840], ["M9", 186.030, 90.440], ["M9", 180.630, 76.040],
  ["M9", 180.630, 77.640], ["M9", 180.630, 79.240], ["M9", 180.630, 80.840], ["M9", 180.630, 82.440],
  ["M9", 180.630, 84.040], ["M9", 180.630, 85.640], ["M9", 180.630, 87.240], ["M9", 180.630, 88.840],
  ["M9", 180.630, 90.440], ["M9", 186.030, 126.040], ["M9", 186.030, 127.640], ["M9", 186.030, 129.240],
  ["M9", 186.030, 130.840], ["M9", 186.030, 132.440], ["M9", 186.030, 134.040], ["M9", 186.030, 135.640],
  ["M9", 186.030, 137.240], ["M9", 186.030, 138.840], ["M9", 180.630, 126.040], ["M9", 180.630, 127.640],
  ["M9", 180.630, 129.240], ["M9", 180.630, 130.840], ["M9", 180.630, 132.440], ["M9", 180.630, 134.040],
  ["M9", 180.630, 135.640], ["M9", 180.630, 137.240], ["M9", 180.630, 138.840],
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
synth = "build/cso_compact/1_synth.v"
def = "build/cso_compact/6_final.def"
gds = "build/cso_compact/6_final.gds"
